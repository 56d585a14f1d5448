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

*Routed die of release 1.1 at `FB_TAPS` = 128 (release 1.0 with the 20 cells of
ECO 1 at x 1,105 to 1,190 um, y 1,372 to 1,489 um, beside the step control):
SRAMs in green, the empty notch in the northeast corner. The placed die and the
congestion map of release 1.0 are in `doc/placed.png` and `doc/congestion.png`.*

## Status: release 1.1 (release 1.0 plus ECO 1)

Release 1.1 is release 1.0 with one functional change, ECO 1: the die applies
no LMS step shift below 2, whichever register asks for it, because shifts 0
and 1 never converge (specification, sections Step sizes and ECO 1; interface,
`STEP_FIXED` and `STEP_TABLE`). The change was made as a scripted stage on
release 1.0's routed database, not by a new layout: 20 cells went into fill
beside their fan-in and fan-out, and no release cell moved, was removed or was
resized. Release 1.0 stays buildable and signed off.

Release 1.1 is **signed off**, and release 1.0 was signed off again in the
same run. A clean clone of commit `bbce1d3` with an empty `build/` ran `make
signoff-record`; its first ECO sign-off failed on the power workload's name,
so the clone was updated to commit `c544c39` (the workload's name, and a
`step_floor` stretch that catches two mutants that had survived) and the
target was run again. That run rebuilt release 1.0 to its GDS, built ECO 1 on
it, and gave:

- release 1.1, the whole `signoff run` of the ECO layout: **SIGNOFF PASS**,
  30 checks, the frozen check and the ECO's goals among them;
- every own check on the ECO layout, the power report after commit `c9bda01`
  mended how it finds the signed-off DEF (it had failed in the run);
- release 1.0, the whole `signoff run` of its final layout: **SIGNOFF PASS**,
  29 checks, with release 1.0's figures;
- `make release` on release 1.1 from the clone at `c9bda01`: **SIGNOFF PASS**, 31 checks, the record check among them, in 47 minutes.

`signoff/pending` is empty. The run is recorded in `runs/eco1-step-floor.rst`,
its figures in `runs/signoff.csv` and `runs/runs.csv` (rows eco1-01 to
release-1.1); the figures below come from that run. CI (`.ci/run` on a clean
clone of `67cb96f` with an empty home) passed 13 of 13 steps in 12.3 minutes.
`make release-1.0` and `make release-1.0-checks` still sign off and check
release 1.0, whose record is `runs/release-1.0.rst`.

| Target | Limit | Measured in release 1.1 | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks (release 1.0 again: SIGNOFF PASS, 29 checks); release bars SIGNOFF PASS, 31 checks | `make signoff-record`, `make release` |
| Core clock, setup and hold | 137 MHz, every mode at slow, typical and fast | slack passes 60 of 60 items; worst setup +0.452 ns (slow), worst hold +0.097 ns (fast), as in release 1.0 | sign-off |
| Timing with the metal fill | not specified | fill drawn in as grounded metal: setup +0.169 ns (+0.452 without), hold +0.099 ns, every check of the timing passes | `make fill-timing` |
| Core clock insertion | at most 3.5 ns from the pad | 2.341 ns to the latest sink, slow corner, extracted | `make clock-tree` |
| Core clock skew | at most 0.6 ns over every sink | 0.267 ns over 8,651 registers, lockup latch and SRAM pins, as in release 1.0 | `make clock-tree` |
| Core clock trunks | twice the minimum width and spacing | 0 of 8,773 trunk segments under twice the minimum width; no trunk rerouted by ECO 1 | `make clock-tree` |
| Throughput | at most 12.0 core cycles per symbol | 12.00 | bench `throughput` |
| Cell count | at most 64,000, twice the estimate of about 32,000 | 51,727 logic cells in the patched RTL's synthesis at `FB_TAPS` = 128 (release 1.0: 51,771); the layout keeps release 1.0's cells and adds 20 | sign-off `size`, `frozen` |
| Utilization over the L | 54% | 53.1% after the clock tree and repair (hub 56.8%, north-west 41.0%, south-east 61.5%) | `make check-routed` |
| Die | frozen outline, at most 7,581,700 um2 | 2,801.28 x 2,706.48 um (7,581,608 um2), unchanged | sign-off goals, `frozen` |
| Port budgets and constraints | the specification's, at the pads | sdc 31 of 31, constrained and exceptions pass | sign-off |
| Routing, antennas, grid, macros | no violation | pass, 0 router violations | sign-off |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 11 of 11 runs, `step_floor` among them; 99.0% lines, 98.3% branches; 27 of 30 and 15 of 20 | sign-off |
| Equivalence and gate simulation | final netlist equal to the resynthesized patched netlist, and to the patched RTL; every run on both | pass; pass; 22 of 22 | sign-off `equiv`, `rtl`, `gatesim` |
| Crossings | every crossing listed with its scheme | 12 of 12 | sign-off |
| Scan | four chains, balanced within 5% | 2,283 to 2,284 flops, full shift and one capture per clock pass on the final netlist | `make scan-sim` |
| Memory BIST | run time as specified; every SRAM tested | `bist_done` 2,577 `clk_core` cycles after `bist_mode`; a stuck bit in each of the 7 SRAMs sets exactly its `BIST_FAIL_MAP` bit, on the final netlist | `make bist-netlist`; `make bist-mutants` on release 1.0 (the wrappers are unchanged) |
| Four-state run | no unknown control output after reset | pass on the patched RTL and the final netlist | `make xcheck` |
| Power at the peak workload | -- | 144.3 mW, of which 72.8 mW in the core (see below) | sign-off `power` |
| IR drop | 2% at 1.25 times peak power | 0.86% on VDD and 0.62% on VSS at peak power, fed at the supply pads | sign-off `ir` |
| Current density | 50% of the DC limits at 1.25 times peak | every supply wire and via within; worst Metal1 rail at 57.3% of that limit | `make current-density` |
| DRC and LVS | no marker | pass: DRC with density (591 rules), LVS 26 of 26 (184,608 instances, 65,982 nets) | sign-off |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back, 13 of 13 | `make views`, `make views-check` |

ECO 1 has targets of its own, set from the netlist comparison before the
first layout run (specification, ECO 1), on the figures of sign-off's frozen
check against release 1.0's final layout. Ports, pins, pin order, outline,
placement and clock tree are held with no exception:

| ECO 1 figure | Target | Measured | Derivation |
|---|---|---|---|
| Cells added | at most 20 | 20 | the 20 patch cells |
| Cells removed | 0 | 0 | no release cell loses its load |
| Cells resized | 0 | 0 | every release margin is met, so the repair changes nothing |
| Cells moved | 0 | 0 | no release cell moves |
| Nets rerouted | at most 92 | 57 (46 patch nets and 11 neighbours, one of them a leaf clock net; no clock trunk) | the 46 patch nets and one neighbour for each |

The die is one flat level, so sign-off's timing is already flat timing.
Sign-off's power counts 65.9 mW of switching on the eight ADC sites, which
have no net, so the supply currents and the drop use the core's share;
`doc/power_integrity.rst` explains the figures.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off and
the only source of a SIGNOFF PASS, and the tools listed in
[tools/README.rst](tools/README.rst) with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, sign-off's lock, design, bench, coverage and
mutant checks, the ECO configuration's lock, design and bench on the patched
copy with the check that the patched model changes no release case but the
`saturation` run's, synthesis and placement with their checks, the equivalence
check of the placed netlist, the floorplan and scan check, sign-off's early run
on the placed layout, and the project's own checks that need no routed layout:
the four-state run from reset on the RTL and the placed netlist, memory BIST on
the placed netlist with good SRAMs and a stuck bit in each SRAM, the wrapper
mutants on copies of the RTL, and the current-density script on its test grid.
Other targets:

| Command | What it does |
|---|---|
| `make signoff` | rebuilds release 1.0 from synthesis to GDS, builds ECO 1 on it, runs the whole sign-off of release 1.1 into `build/signoff_step_floor/`, the own checks, worst paths, hand-off views with their read-back, power report and timing with fill on the ECO layout, and then the whole sign-off of release 1.0 into `build/signoff/`; `make signoff-record` also records both runs' figures in `runs/signoff.csv` |
| `make release` | sign-off's release bars on release 1.1, in `build/signoff_step_floor_release/` |
| `make release-1.0`, `make release-1.0-checks` | sign-off's release bars on release 1.0, in `build/signoff_release/`; the own checks on the release 1.0 layout |
| `make step-floor-layout`, `make step-floor-gds` | ECO 1 in `build/step_floor/`: the patched copy of the sources, its synthesis, the netlist difference and patch table, the patch stage on release 1.0's final layout, the repair on sign-off's extraction, and the GDS |
| `make step-floor-ci`, `make step-floor-cases`, `make step-floor-checks` | the ECO configuration's lock, design and bench; the patched model writes the patched cases and leaves the release cases as they are; the own checks on the ECO layout |
| `make step-floor-convergence`, `make step-floor-picture` | the acquisition study with the patched model (release 1.1 rows); `doc/routed.png` from the ECO layout |
| `make cases`, `make bench` | regenerate the stimulus and expected results from the model; build and run the bench in Verilator |
| `make synth`, `make place`, `make route`, `make gds` | the flow stage by stage in `build/synth/` and `build/flow/`; `route` includes the repair on sign-off's extraction |
| `make equivalence`, `make check-floorplan`, `make early` | the placed netlist against the RTL, the floorplan and scan targets, sign-off's early run |
| `make check-routed`, `make clock-tree`, `make clock-tree-test` | floorplan and corridor on the routed layout; core clock insertion, skew and trunk widths, and the same check on planted faults |
| `make xcheck`, `make bist-netlist`, `make bist-mutants`, `make scan-sim`, `make current-density` | the own checks outside sign-off |
| `make worst-paths`, `make fill-timing` | the five worst setup and hold paths on sign-off's extraction; sign-off's timing with the GDS fill drawn in |
| `make views`, `make views-check`, `make board-timing` | hand-off views in `build/views/`, their read-back, and `doc/board_timing.rst` |
| `make power-report` | the power-integrity figures and picture from a sign-off run |
| `make convergence` | the model's acquisition on the heavy-multipath channel (about six minutes) |
| `make picture`, `make picture-routed`, `make doc/pad_map.rst` | the layout pictures of release 1.0 and the pad map |
| `make -k results` | rebuilds every result above from the committed files |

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
- [Runs](runs/runs.csv) and their records in `runs/`, release 1.1 in
  [runs/eco1-step-floor.rst](runs/eco1-step-floor.rst) and release 1.0 in
  [runs/release-1.0.rst](runs/release-1.0.rst)

## Open items and known limits

- Sign-off's `clock_skew_ns` figure, the largest skew of any clock, reads
  0.663 ns. It comes from `smp_clk`, whose four lockup latches open on its
  falling edge, 0.58 ns behind the pad's rising edge like the core clock's
  latch. The specification sets no skew target for `smp_clk`, and the latch
  move of the tree stage is applied to the core clock only.
- In release 1.0 the largest step that the registers allow (shift 0)
  diverges on the heavy-multipath channel, and shift 1 never settles. Release
  1.1 applies them as shift 2, which locks at symbol 30,728 there. At the reset
  values the equalizer locks after about 44,000 symbols in both releases
  (specification, sections Adaptation and Step sizes).
- The ID register reads 0xDF01 in both releases, so the host cannot tell them
  apart by reading it (design review, ECO-R5).
- ECO 1 rerouted one leaf clock net (`clknet_leaf_100__022_`) beside the patch
  cells; no trunk changed, and its delay is in sign-off's timing of release
  1.1.
- The `step_shift` registers still reset to 0, below the floor; they load the
  floored shift at the first slot start, before any update reads them.
- `make signoff` does not rerun the own checks on the release 1.0 layout
  (`make release-1.0-checks` does), and `make bist-mutants` runs on the
  release 1.0 RTL only, since ECO 1 leaves the SRAM wrappers and the BIST
  controller unchanged.
- On the release 1.1 layout, the baseline of `make clock-tree-test` reads
  2.469 ns insertion and 0.327 ns skew, while `make clock-tree` reads 2.341 ns
  and 0.267 ns. Both are within the limits; why the two differ was not looked
  into.
- The timing with fill treats the fill as grounded metal, an upper bound on
  floating fill; the Activ and GatPoly fill is not in the extraction.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`), and
  sign-off treats the SRAMs, pads and bond pads as black boxes in DRC.
- Sign-off's mutant check still counts the three SRAM wrapper mutants as
  survivors, because its bench cannot plant a fault in an SRAM; `make
  bist-mutants` catches them.
