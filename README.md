# Moorcroft-DFE

Moorcroft-DFE is the decision-feedback equalizer die of an 8-VSB monitoring
receiver in IHP SG13G2. It takes the demodulator's complex baseband at two
samples per symbol, equalizes it with a 32-tap complex feedforward filter and a
128-tap feedback filter adapted by partial-update LMS, and returns soft symbols
and 3-bit decisions on the sample clock; a derivative with the planned 192-tap
feedback filter is in its first full pass (below). The core runs at 137 MHz with one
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
The kit's extra DRC rules, which sign-off's whole run and release bars leave
out at this size, fail it on two recommended rules at the supply bond pads
(see the open items). A clean clone of commit `bed47bb` with an empty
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
| The kit's extra DRC rules | no marker in the project's own layout | **fail**: 1,394 Pad.gR and 8,992 Pad.kR markers (recommended rules) from the grid's TopVia2 arrays under the 12 core supply bond pads; 837 Pad.fR markers where the kit's bond pad meets its I/O cell, which sign-off notes and does not count | `make extra-rules`, run extra-rules-03 |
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

### The mainline and the rebuilt releases

The mainline's RTL still gives release 1.2's 128-tap netlist byte for byte,
but its flow has changed since: the decap cells are kept under dont_touch and
counted by their centres, the lockup latches are clocked above the clock gates,
and `dfe_combine` has a band of its own below the notch. So `make signoff` at
128 taps no longer builds release 1.2's layout, and no 128-tap layout has been
built with these changes. Release 1.2 is rebuilt from the tree of commit
`bed47bb`, whose clean clone made its record run: `make release-1.2-rebuild`
extracts that tree into `build/release_1_2/` and builds it to its GDS at eight
threads. In this session's run (release-1.2-rebuild, 14 minutes) the final DEF
matched its recorded checksum `4e936a135dd9`.

### Releases 1.0 and 1.1

Releases 1.0 and 1.1 are rebuilt from the tree of commit `89c4b82`, which
signed off release 1.1 and holds ECO 1's patches and patch stage. `make
release-1.0-rebuild` extracts that tree into `build/releases_1_0_1_1/` and
builds release 1.0 to its GDS, and `make release-1.1-rebuild` also builds ECO 1
on it and signs off release 1.1 there. Both hold the final DEFs to the
checksums of release 1.1's record. In this session's run both DEFs matched
(release 1.0 `7152a02b7d31`, release 1.1 `c93ff542d493`, first 12 digits of
sha256), and release 1.1 gave SIGNOFF PASS with 30 checks, in 69 minutes.

## Derivative at 192 taps: first full pass

The derivative `moorcroft_dfe_192` is the same RTL at `FB_TAPS` = 192, the
feedback length that the requirements plan, with six FB slices and nine SRAMs,
built by `make FB_TAPS=192 ...` into `build/192/` and signed off as a level of
its own (`signoff/moorcroft_dfe_192.toml`). Its `ID` register reads 0xDF20. It
has been through a first full pass from synthesis to a routed, sealed and
filled GDS, its RTL and outline are frozen (specification, section RTL freeze
and frozen outline), and its closure and release (release 2.0) are the next
work. Its plan and both reviews of it are in the specification and the design
review (sections Derivative at 192 feedback taps), and its runs in
`runs/derivative-192.rst`.

Two changes came out of the pass. The model's acquisition study showed that a
step shift of 2 no longer settles on the heavy-multipath channel at 192 taps,
so the die applies a floor of 3 there; the 128-tap netlist is unchanged byte
for byte against release 1.2's. And `dfe_combine` got a band of its own between
the south-east SRAMs and the notch, after the global router dropped the clock
trunks' rule where the unit had spread (route-192b).

The figures below come from run signoff-192-01: the whole `signoff run` of
route-192d, in the working tree of commit `a8233fe`, started directly with the
command (as `make FB_TAPS=192 signoff-record` runs it), and then `make
FB_TAPS=192 signoff-checks` on the same layout. The run gave **SIGNOFF PASS**
with 30 checks. Of the 17 own checks, 15 passed. The clock-tree test's pad
plant could not be written on this layout, and the test passed once the plant
was mended (`make FB_TAPS=192 clock-tree-test`). The timing with the metal fill
drawn in fails by 6 ps. The derivative is therefore not signed off as a whole:
its three misses stand in `signoff/pending`. A second whole run on the same
layout (signoff-192-02) gave SIGNOFF PASS with 31 checks, its record check
holding the figures of signoff-192-01.

| Target | Limit | Measured on route-192d | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks (the frozen ring and the die goal among them) | signoff-192-01 |
| Core clock, setup and hold | 137 MHz, every mode at slow, typical and fast | slack passes 60 of 60 items; setup +0.285 ns (slow), hold +0.099 ns (fast) | signoff-192-01 |
| Core clock insertion and skew | at most 3.5 ns and 0.6 ns | 2.844 ns; 0.451 ns over 10,531 registers, the lockup latch and 18 SRAM pins (latch at 2.544 ns inside the registers' 2.490 to 2.844 ns) | `make FB_TAPS=192 clock-tree` |
| Core clock trunks | twice the minimum width | 0 of 12,155 trunk segments under it | `make FB_TAPS=192 clock-tree` |
| Throughput | at most 12.0 core cycles per symbol | 12.0 | signoff-192-01 bench |
| Cell count | at most 130,000 | 63,935 logic cells | signoff-192-01 `size` |
| Utilization over the L | 54% | **52.6%** after the clock tree and repair (50.1% placed); the south-east stack with `dfe_combine`'s band sets the core's height | `make FB_TAPS=192 check-routed` |
| Die | frozen at RTL freeze | 2,801.28 x 3,175.20 um (8,894,625 um2), ring with 77 pads on the same sides in the same order as release 1.2 | signoff-192-01 `frozen`, `goals`; `make FB_TAPS=192 ring-check` |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 11 of 11 runs; 98.98% lines, 98.27% branches; 26 of 30 and 15 of 20 | signoff-192-01 |
| Equivalence, gate simulation, crossings | pass | pass; 22 of 22; 12 of 12 | signoff-192-01 |
| Scan | four chains within 5% | 2,753, 2,753, 2,753 and 2,752 flops, shift and capture pass on the final netlist | `make FB_TAPS=192 scan-sim` |
| Memory BIST | every SRAM tested | 2,577 `clk_core` cycles; a stuck bit in each of the 9 SRAMs sets exactly its `BIST_FAIL_MAP` bit on the final netlist | `make FB_TAPS=192 bist-netlist` |
| Four-state run | no unknown control output after reset | pass on the RTL and the final netlist | `make FB_TAPS=192 xcheck` |
| Power at the peak workload | -- | 163.2 mW (71.5 mW in the pads) | signoff-192-01 `power` |
| IR drop | 1.6% at peak (2% at 1.25 times) | 1.16% on VDD, 0.75% on VSS at peak | signoff-192-01 `ir` |
| Current density | 50% of the DC limits at 1.25 times peak | every supply wire and via within; worst Metal1 rail at 68.5% of the allowed, ring along the notch 6.3%, inner-corner via stacks 1.5% | `make FB_TAPS=192 current-density` |
| First-order droop | 60 mV per region, and a tenth of headroom over each need | hub 52.9, north-west 52.9, south-east 54.0, strips 58.2 mV; decap 1.18, 1.17, 1.15 and **1.04** times each need | `make FB_TAPS=192 droop` |
| DRC and LVS | no marker | pass (Pad.fR noted, not counted); LVS 26 of 26 | signoff-192-01 |
| Timing with the metal fill | not specified | **fails**: setup -0.006 ns at slow in func and bist with the fill drawn in (+0.285 ns without); hold +0.101 ns | `make FB_TAPS=192 fill-timing` |

### What is open for the derivative

- With the GDS fill drawn in as grounded metal, setup is -0.006 ns at the slow
  corner. The repair after routing keeps 0.3 ns for the fill, but reached 0.254
  ns on the paths from the output FIFO's handshake through the sequencer to the
  input FIFO, which also carry hold cells.
- The SRAM strips hold 1.426 nF of decap against their need of 1.369 nF on
  route-192d, 1.04 times, short of the tenth of headroom that the plan asks
  for on the final layout. The rows within 120 um of the SRAMs are full beside
  the band kept for the repair.
- The utilization over the L is 52.6%, not 54%, because the south-east stack
  with `dfe_combine`'s band sets the core's height. The outline is frozen as it
  stands.
- The core clock's skew is 0.451 ns: inside the 0.6 ns limit, but with less
  margin than releases 1.0 and 1.1 (0.308 ns in release 1.1). The lockup latch
  is no longer the latest sink; the capture SRAM's BIST clock pin (earliest)
  and a capture read register (latest) set the skew.
- The grid's TopVia2 arrays under the supply bond pads, which fail the kit's
  extra rules Pad.gR and Pad.kR on release 1.2, are drawn by the same script in
  the derivative's ring. The extra rules were not run on the derivative.
- Sign-off's `clock_skew_ns`, the largest skew of any clock, reads 0.685 ns.
- The rtl check rests 836 of 35,262 compare points on random cycles.
- The step floor of 3 follows the rule of more than six regions at 160 and
  224 taps too; the model's figures there are in the specification, and no
  cases or layout exist at those lengths.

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
It then runs the derivative's steps at 192 taps: the model self-test,
sign-off's lock, design, bench, coverage and mutant checks, synthesis and
placement, the floorplan check, the equivalence check and the early run. On
clean clones it passed 18 of 18 steps on `7b3278d` in 24.7 minutes and on
`d827990` in 22.8 minutes.
Other targets:

| Command | What it does |
|---|---|
| `make signoff` | builds release 1.2 from synthesis to GDS, runs its whole sign-off into `build/signoff/`, and then the own checks on the signed-off layout: floorplan and corridor, ring, clock tree and its test on sign-off's extraction, droop and its test, scan, BIST, BIST mutants, four-state run, current density, worst paths, hand-off views with their read-back, power report and timing with fill; `make signoff-record` also records the run's figures in `runs/signoff.csv` |
| `make signoff-checks` | the own checks alone, on the layout as it stands |
| `make release` | sign-off's release bars on release 1.2, in `build/signoff_release/` |
| `make release-1.0-rebuild`, `make release-1.1-rebuild` | releases 1.0 and 1.1 from commit `89c4b82`'s tree, with their DEF checksums, and the sign-off of release 1.1 |
| `make release-1.2-rebuild` | release 1.2 from commit `bed47bb`'s tree to its GDS, with its DEF checksum |
| `make FB_TAPS=192 TARGET` | any target above for the derivative at 192 taps, in `build/192/`, with its own configuration, design file and cases (`tests/cases_192`) |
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
| `make -k results` | rebuilds every result above from the committed files, the rebuilds of releases 1.0, 1.1 and 1.2 and the derivative's layout, sign-off, own checks, decap budget and power figures included |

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
- One of the 55,148 decap cells that release 1.2's routing stage placed
  (`decap_14319`) is missing from its routed layout: the detailed router's
  antenna repair removed it to put a diode on its site, without a message. The
  flow now keeps wired decap under dont_touch and fails the routing stage when
  a decap cell is lost; release 1.2 itself keeps the loss. The droop figures
  count the cells of the final layout.
- Sign-off's `clock_skew_ns` figure, the largest skew of any clock, reads
  0.707 ns. It comes from `smp_clk`, whose lockup latches open on its falling
  edge. The specification sets no skew target for `smp_clk`.
- In release 1.2 the core clock's latest sink is the lockup latch
  `scan_lockup_3_1`, 0.2 ns behind the latest register: it was clocked below a
  clock gate of the capture unit, where the tree stage could not lift it. The
  skew is 0.523 ns against 0.6 ns. The flow now clocks the latches above the
  gates; in the derivative the latch sits inside the registers' range.
- The `step_shift` registers still reset to 0, below the floor; they load the
  floored shift at the first slot start, before any update reads them.
- The timing with fill treats the fill as grounded metal, an upper bound on
  floating fill; the Activ and GatPoly fill is not in the extraction.
- Sign-off treats the SRAMs, pads and bond pads as black boxes in DRC and
  LVS.
- The kit's extra DRC rules fail release 1.2 (run extra-rules-03, `make
  extra-rules`, 98 minutes with the deck in six parts): 1,394 markers of the
  recommended rule Pad.gR and 8,992 of Pad.kR, from the power grid's 70 by 70
  um TopVia2 arrays under the 12 core supply bond pads. Sign-off notes the 837
  Pad.fR markers, where the kit's bond pad meets its I/O cell inside black
  boxes, and does not count them, as its help on decks states. The mend keeps
  the grid's TopMetal1 to TopMetal2 connection out of the bond pads and changes
  the frozen ring, so it is left for the next layout of the ring
  (`runs/release-1.2.rst`). Sign-off's whole run and its release bars leave the
  extra rules out on a die of this size.
- Sign-off's mutant check still counts the three SRAM wrapper mutants as
  survivors, because its bench cannot plant a fault in an SRAM; `make
  bist-mutants` catches them.
- Sign-off's rtl check rests 658 of 29,144 compare points on random cycles
  rather than a proof.
