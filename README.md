# Moorcroft-DFE

Moorcroft-DFE is the decision-feedback equalizer die of an 8-VSB monitoring
receiver in IHP SG13G2. It takes the demodulator's complex baseband at two
samples per symbol, equalizes it with a 32-tap complex feedforward filter and a
128-tap feedback filter adapted by partial-update LMS, and returns soft symbols
and 3-bit decisions on the sample clock. The core runs at 137 MHz with one
symbol every 12 cycles (11.42 MBd against the 10.76 MBd line rate), and a 20 MHz
SPI slave gives access to the settings, the taps and a capture of 1,536 soft
symbols. The die has 77 pads around an L-shaped core whose northeast quarter is
kept free for the next revision's receive ADC.

<img src="doc/routed.png" alt="Routed die" width="360">

*Routed die of release 1.2 at `FB_TAPS` = 128, drawn by `make picture-routed`
from the final layout of the run release-1.2: logic in grey, decap in orange,
plain fill in dark grey, SRAMs in green, the pad ring in pink and the empty
notch in the northeast corner. The placed die and the congestion map of release
1.0 are in `doc/placed.png` and `doc/congestion.png`.*

## Status: release 1.2

Release 1.2 is a new layout of the same die. It has release 1.1's function,
with ECO 1's step floor now synthesized from the RTL, and the `ID` register
reads 0xDF12 so that the host can tell it from releases 1.0 and 1.1 (0xDF01).
The outline, pad ring and pin order are those of releases 1.0 and 1.1, so the
package and the board stay as they are. Placement and the clock tree are new,
and 55,147 decoupling cells (1.85 nF) stand in the rows, placed by region from
the decap budget of the power-integrity guide before detailed routing.

Release 1.2 is **signed off**: its whole sign-off and every own check pass.
The kit's extra DRC rules, which sign-off leaves out at this size, are not
judged yet (see the open items). A clean clone of commit `bed47bb` with an empty
`build/` (a link to an empty cache folder) ran `make signoff-record JOBS=12
THREADS=8` in 77 minutes. It rebuilt release 1.2 from synthesis to the GDS in
13 minutes and gave:

- the whole `signoff run`: **SIGNOFF PASS**, 30 checks, the frozen ring
  among them;
- all 17 of the project's own checks on the signed-off layout, the droop
  check, the ring check and the clock-tree test among them.

`make release` in the same clone gave **SIGNOFF PASS** on the release bars,
31 checks with the record check among them, in 42 minutes. `signoff/pending`
is empty. The run is recorded in `runs/release-1.2.rst`, its figures in
`runs/signoff.csv` and `runs/runs.csv` (run release-1.2), and the figures below
come from that run. CI (`.ci/run` on clean clones with an empty home) passed
12 of 12 steps on `bed47bb` in 12.6 minutes and on `94c2d48` in 11.6 minutes.

| Target | Limit | Measured in release 1.2 | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks; release bars SIGNOFF PASS, 31 checks | `make signoff-record`, `make release` |
| Core clock, setup and hold | 137 MHz, every mode at slow, typical and fast | slack passes 60 of 60 items; worst setup +0.535 ns (slow), worst hold +0.097 ns (fast) | sign-off |
| Timing with the metal fill | not specified | fill drawn in as grounded metal: setup +0.169 ns (+0.535 without), hold +0.098 ns, every check of the timing passes | `make fill-timing` |
| Core clock insertion | at most 3.5 ns from the pad | 2.609 ns to the latest sink (a lockup latch), slow corner, on sign-off's extraction | `make clock-tree` |
| Core clock skew | at most 0.6 ns over every sink | 0.523 ns over 8,651 registers, lockup latch and SRAM pins, on sign-off's extraction | `make clock-tree` |
| Core clock trunks | twice the minimum width and spacing | 0 of 8,779 trunk segments under twice the minimum width | `make clock-tree` |
| Throughput | at most 12.0 core cycles per symbol | 12.00 | bench `throughput` |
| Cell count | at most 64,000, twice the estimate of about 32,000 | 51,616 logic cells at `FB_TAPS` = 128 | sign-off `size` |
| Utilization over the L | 54% | 53.0% after the clock tree and repair, decap and fill left out; decap takes another 23.3% of the L (666,489 um2) | `make check-routed` |
| Die | frozen outline, at most 7,581,700 um2 | 2,801.28 x 2,706.48 um (7,581,608 um2); ports, pins, pin order and outline 0 changes against release 1.1, 422 ring cells in place | sign-off `frozen`, `make ring-check` |
| Port budgets and constraints | the specification's, at the pads | sdc 31 of 31, constrained and exceptions pass | sign-off |
| Routing, antennas, grid, macros | no violation | pass, 0 router violations | sign-off |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 11 of 11 runs; 99.0% lines, 98.3% branches; 27 of 30 and 15 of 20 | sign-off |
| Equivalence and gate simulation | final netlist equal to synthesis and to the RTL; every run on both | pass; pass; 22 of 22 | sign-off `equiv`, `rtl`, `gatesim` |
| Crossings | every crossing listed with its scheme | 12 of 12 | sign-off |
| Scan | four chains, balanced within 5% | 2,283 to 2,284 flops, full shift and one capture per clock pass on the final netlist | `make scan-sim` |
| Memory BIST | run time as specified; every SRAM tested | `bist_done` 2,576 `clk_core` cycles after `bist_mode`; a stuck bit in each of the 7 SRAMs sets exactly its `BIST_FAIL_MAP` bit, on the final netlist | `make bist-netlist`, `make bist-mutants` |
| Four-state run | no unknown control output after reset | pass on the RTL and the final netlist | `make xcheck` |
| Power at the peak workload | -- | 144.1 mW, of which 72.6 mW in the core and 0.056 mW leakage (see below) | sign-off `power` |
| IR drop | 2% at 1.25 times peak power | 1.10% on VDD and 0.78% on VSS at 1.25 times peak (0.88% and 0.62% at peak), fed at the supply pads | sign-off `ir` |
| Current density | 50% of the DC limits at 1.25 times peak | every supply wire and via within; worst Metal1 rail at 61.4% of that limit | `make current-density` |
| First-order droop (the project's budget) | at most 60 mV in each region; static drop of both rails together at most 2% | hub 59.2 mV, north-west arm 50.2 mV, south-east arm 56.4 mV, SRAM strips 55.3 mV; static 1.50% | `make droop` |
| DRC and LVS | no marker | pass: DRC with density (591 rules), LVS 26 of 26 (203,024 instances, 65,665 nets) | sign-off |
| The kit's extra DRC rules | no marker in the project's own layout | **not judged**: the run on release 1.2's GDS failed when the full deck had not finished in sign-off's 180 minutes; the decks that finished show 837 markers of the recommended rule Pad.fR (pad metal exit length) at the 69 bond pads, in the ring that release 1.2 keeps; a second run with more patience was running at this commit | `make extra-rules` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back, 13 of 13 | `make views`, `make views-check` |

The die is one flat level, so sign-off's timing is already flat timing.
Sign-off's power counts 65.9 mW of switching on the eight ADC sites, which
have no net, so the supply currents and the drop use the core's share;
`doc/power_integrity.rst` explains the figures.

### Decap against release 1.1

The decap budget was drawn from release 1.1's sign-off run before the first
layout run of release 1.2, and the plan was reviewed before that run (design
review, section Release 1.2). The droop figures of release 1.1 are the same
first-order estimate on its layout, which has no decap.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Decap cells | 0 | 55,147 (1.847 nF by cell centre) |
| Decap in the hub, north-west arm, south-east arm, SRAM strips | 0 | 0.300, 0.247, 0.143, 1.157 nF |
| First-order droop, same regions (target 60 mV) | 269.4, 288.4, 163.4, 260.8 mV | 59.2, 50.2, 56.4, 55.3 mV |
| Leakage, total power | 0.015 mW, 144.3 mW | 0.056 mW, 144.1 mW |
| Static drop at peak, VDD and VSS | 0.86%, 0.62% | 0.88%, 0.62% |
| Worst current density (Metal1 rail) | 57.3% of the allowed | 61.4% of the allowed |
| Setup, hold | +0.452 ns, +0.097 ns | +0.535 ns, +0.097 ns |
| Wire length | 3,977,845 um | 3,993,622 um |
| Router violations | 0 | 0 |

### Releases 1.0 and 1.1

Releases 1.0 and 1.1 are rebuilt from the tree of commit `89c4b82`, which
signed off release 1.1 and holds ECO 1's patches and patch stage. `make
release-1.0-rebuild` extracts that tree into `build/releases_1_0_1_1/` and
builds release 1.0 to its GDS, and `make release-1.1-rebuild` also builds ECO 1
on it and signs off release 1.1 there. Both hold the final DEFs to the
checksums of release 1.1's record. In this session's run both DEFs matched
(release 1.0 `7152a02b7d31`, release 1.1 `c93ff542d493`, first 12 digits of
sha256), and release 1.1 gave SIGNOFF PASS with 30 checks, in 69 minutes.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off and
the only source of a SIGNOFF PASS, and the tools listed in
[tools/README.rst](tools/README.rst) with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, sign-off's lock, design, bench, coverage and
mutant checks, synthesis and placement with their checks, the equivalence
check of the placed netlist, the floorplan and scan check, sign-off's early run
on the placed layout, and the project's own checks that need no routed layout:
the four-state run from reset on the RTL and the placed netlist, memory BIST on
the placed netlist with good SRAMs and a stuck bit in each SRAM, the wrapper
mutants on copies of the RTL, the current-density script on its test grid, and
the decap cells' capacitance from the kit's models against the flow's settings.
Other targets:

| Command | What it does |
|---|---|
| `make signoff` | builds release 1.2 from synthesis to GDS, runs its whole sign-off into `build/signoff/`, and then the own checks on the signed-off layout: floorplan and corridor, ring, clock tree and its test on sign-off's extraction, droop and its test, scan, BIST, BIST mutants, four-state run, current density, worst paths, hand-off views with their read-back, power report and timing with fill; `make signoff-record` also records the run's figures in `runs/signoff.csv` |
| `make signoff-checks` | the own checks alone, on the layout as it stands |
| `make release` | sign-off's release bars on release 1.2, in `build/signoff_release/` |
| `make release-1.0-rebuild`, `make release-1.1-rebuild` | releases 1.0 and 1.1 from commit `89c4b82`'s tree, with their DEF checksums, and the sign-off of release 1.1 |
| `make extra-rules` | sign-off's DRC alone with the kit's extra rules, in `build/signoff_extra_rules/`; the full deck runs on one core for over three hours on this die |
| `make decap-cells`, `make decap-budget` | the decap cells' capacitance and leakage from the kit's models; the decap budget from release 1.1's rebuilt sign-off run, written to `doc/decap_budget.rst` |
| `make droop`, `make droop-test`, `make ring-check`, `make ring-check-test` | the first-order droop of each region on the signed-off layout, and the same layout without decap and with a cell removed; the ring cells' places, and a layout with a pad moved |
| `make cases`, `make bench` | regenerate the stimulus and expected results from the model; build and run the bench in Verilator |
| `make synth`, `make place`, `make route`, `make gds` | the flow stage by stage in `build/synth/` and `build/flow/`; `route` places the decap and includes the repair on sign-off's extraction |
| `make equivalence`, `make check-floorplan`, `make early` | the placed netlist against the RTL, the floorplan and scan targets, sign-off's early run |
| `make check-routed`, `make clock-tree`, `make clock-tree-test` | floorplan and corridor on the routed layout; core clock insertion, skew and trunk widths, and the same check on planted faults (`CLOCK_TREE_SPEF` names sign-off's extraction) |
| `make xcheck`, `make bist-netlist`, `make bist-mutants`, `make scan-sim`, `make current-density` | the own checks outside sign-off |
| `make worst-paths`, `make fill-timing` | the five worst setup and hold paths on sign-off's extraction; sign-off's timing with the GDS fill drawn in |
| `make views`, `make views-check`, `make board-timing` | hand-off views in `build/views/`, their read-back, and `doc/board_timing.rst` |
| `make power-report` | the power-integrity figures and picture from a sign-off run |
| `make convergence` | the model's acquisition on the heavy-multipath channel (about six minutes) |
| `make picture`, `make picture-routed`, `make doc/pad_map.rst` | the placed and routed pictures and the pad map |
| `make -k results` | rebuilds every result above from the committed files, the rebuild of releases 1.0 and 1.1 included |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, adaptation and
  acquisition, slot schedule, resets, BIST, floorplan and budgets
- [Interface](doc/interface.rst): ports, SPI frame, registers and the outcome
  where requests meet
- [Integration notes](doc/integration.rst): pads, supplies, clocks, board
  timing, bring-up and the tester procedure
- [Power integrity](doc/power_integrity.rst)
- [Design review](doc/design_review.rst)
- [Test plan](doc/test_plan.rst)
- [Runs](runs/runs.csv) and their records in `runs/`: release 1.2 in
  [runs/release-1.2.rst](runs/release-1.2.rst), release 1.1 in
  [runs/eco1-step-floor.rst](runs/eco1-step-floor.rst) and release 1.0 in
  [runs/release-1.0.rst](runs/release-1.0.rst)

## Open items and known limits

- The droop target is met with little room in the hub: 59.2 mV against 60 mV.
  The hub is the densest region, and its decap that fits after the band of
  free sites is about 0.37 nF against its need of 0.295 nF.
- The droop is a first-order estimate (charge over the region's own
  capacitance). It rests on a charge model of the cells by class and on an
  intrinsic capacitance that counts net capacitance only, and no transient
  solution of the grid was run. The plan's review showed that the intrinsic
  figure can also be too large: coupling between two quiet nets counts in
  both, and a net held at VSS adds nothing from its ground part. In release
  1.1's budget the SRAM strips held their target only if at least 73% of
  their intrinsic figure is real; the cells' wells and diffusion, which it
  leaves out, work the other way. The board must hold VDD within 3% at the pads
  (integration notes, Supplies), which no check of this project can judge.
- One of the 55,148 decap cells that the routing stage placed
  (`decap_14319`) is missing from the routed layout; the router's log does
  not say why. The droop figures count the cells of the final layout.
- Sign-off's `clock_skew_ns` figure, the largest skew of any clock, reads
  0.707 ns. It comes from `smp_clk`, whose lockup latches open on its falling
  edge. The specification sets no skew target for `smp_clk`.
- The core clock's latest sink is the lockup latch `scan_lockup_3_1`, 0.2 ns
  behind the latest register: the tree of release 1.2 mixes buffers and
  inverters, and the tree stage found no branch of the latch's polarity
  nearer the middle of the registers. The skew is 0.523 ns against 0.6 ns.
- The `step_shift` registers still reset to 0, below the floor; they load the
  floored shift at the first slot start, before any update reads them.
- The timing with fill treats the fill as grounded metal, an upper bound on
  floating fill; the Activ and GatPoly fill is not in the extraction.
- Sign-off treats the SRAMs, pads and bond pads as black boxes in DRC and
  LVS. The kit's extra DRC rules are not judged: their first run timed out
  after 180 minutes, and a second one with more patience had not finished at
  this commit. The recommended pad-exit rule Pad.fR marks every bond pad's
  junction with its I/O cell, which a ring change would mend
  (`runs/release-1.2.rst`).
- Sign-off's mutant check still counts the three SRAM wrapper mutants as
  survivors, because its bench cannot plant a fault in an SRAM; `make
  bist-mutants` catches them.
- Sign-off's rtl check rests 658 of 29,144 compare points on random cycles
  rather than a proof.
