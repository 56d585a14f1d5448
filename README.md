# Moorcroft-DFE

Moorcroft-DFE is the decision-feedback equalizer die of an 8-VSB monitoring
receiver in IHP SG13G2. It takes the demodulator's complex baseband at two
samples per symbol, equalizes it with a 32-tap complex feedforward filter and a
192-tap feedback filter adapted by partial-update LMS, and returns soft symbols
and 3-bit decisions on the sample clock. The core runs at 137 MHz with one
symbol every 12 cycles (11.42 MBd against the 10.76 MBd line rate), and a 20 MHz
SPI slave gives access to the settings, the taps and a capture of 1,536 soft
symbols. The die has 77 pads around an L-shaped core whose northeast quarter is
kept free for the next revision's receive ADC. Release 2.0 is the die at the
planned feedback length, `moorcroft_dfe_192` with nine SRAMs; releases 1.0 to
1.2 are the 128-tap die `moorcroft_dfe` with seven.

<img src="doc/routed_192.png" alt="Routed die of release 2.0" width="360">

*Routed die of release 2.0 at `FB_TAPS` = 192, drawn by `make FB_TAPS=192
picture-routed` from the final layout of run release-2.0: logic in grey, decap
in orange, plain fill in dark grey, SRAMs in green, the pad ring in pink and the
empty notch in the northeast corner. The placed die and the congestion map are
in `doc/placed_192.png` and `doc/congestion_192.png`.*

## Status: release 2.0

Release 2.0 is the derivative `moorcroft_dfe_192` closed after its first full
pass: the same RTL at 192 feedback taps, six FB slices and nine SRAMs, with
the `ID` register reading 0xDF20. Its closure moved the capture SRAM and its
unit into the north-west arm beside FB 2's SRAM, so that the area sets the
core's height again, delayed the sample and SPI clocks to the core clock's
latency, tightened the tree builder's skew bound, kept the metal fill off the
clock wires, kept a margin of the capacitance limit for the fill, drew the
decap needs from the derivative's own placement, and took the grid's TopVia2
arrays out from under the supply bond pads. The outline was frozen again at
the closure (die 2,801.28 x 3,114.72 um, 77 pads on the same sides in the same
order). `runs/release-2.0.rst` gives each finding with its cause, fix and
figures, and what failed or went unchecked.

Release 2.0 is **not yet signed off as a whole**. Every check of sign-off and
of the project passed on its layout, but not in one run: in the clean-clone
run below the clock-tree test failed on its own planted faults, which were
sized for the 128-tap limit, and it passed on the same layout once they were
resized. One more clean-checkout `make signoff-record` at the current commit is
needed to sign it off.

A clean clone of commit `8717748` with an empty `build/` ran `make
signoff-record THREADS=6 JOBS=12` (run release-2.0). It built both levels'
layouts side by side and gave:

- `moorcroft_dfe_192` (release 2.0): **SIGNOFF PASS**, 29 checks, the frozen
  ring and the die goals among them, and 16 of its 17 own checks: the
  clock-tree test, whose planted faults were sized for the 0.6 ns limit,
  failed in this run, and passed on the same layout once its plants were
  resized (run clock-tree-test-192b);
- `moorcroft_dfe` at 128 taps with the current flow: **SIGNOFF PASS**, 29
  checks, and all 17 own checks.

`make FB_TAPS=192 release` in the same clone then gave **SIGNOFF PASS** on
sign-off's release bars, 30 checks with the record check among them, in 69
minutes beside the own checks (run release-2.0-bars). The figures below come
from run release-2.0. Sign-off's lock check reads the lock from outside the
repository and had nothing to compare in the clone; in the working tree it
passes.

| Target | Limit | Measured in run release-2.0 | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; release bars SIGNOFF PASS, 30 checks | `make signoff-record`, `make FB_TAPS=192 release` |
| Core clock, setup and hold | 137 MHz, every mode at slow, typical and fast | slack passes 60 of 60 items; setup +0.376 ns (slow), hold +0.084 ns (fast) | sign-off |
| Timing with the metal fill | setup and hold in every mode at every corner | setup +0.189 ns (slow) and hold +0.079 ns (fast) with the fill drawn in as grounded metal (+0.376 ns and +0.084 ns without); every item of the timing passes in every mode and corner, electrical included | `make FB_TAPS=192 fill-timing` |
| Core clock insertion | at most 3.5 ns from the pad | 2.982 ns to the latest sink, slow corner, on sign-off's extraction | `make FB_TAPS=192 clock-tree` |
| Core clock skew | at most 0.6 ns; 0.35 ns for the derivative's closure | 0.283 ns over 10,531 registers, the lockup latch and 18 SRAM pins (release 2.0's first pass: 0.451 ns) | `make FB_TAPS=192 clock-tree` |
| Core clock trunks | twice the minimum width and spacing | 0 of 11,668 trunk segments under twice the minimum width | `make FB_TAPS=192 clock-tree` |
| Throughput | at most 12.0 core cycles per symbol | 12.0 | bench `throughput` |
| Cell count | at most 130,000, twice the estimate at 192 taps | 63,935 logic cells | sign-off `size` |
| Utilization over the L | 54%, the derivative within half a point | **54.1%** after the clock tree and repair, decap and fill left out (hub 49.3%, north-west arm 60.8%, south-east arm 52.2%) | `make FB_TAPS=192 check-routed` |
| Die | frozen outline, at most 8,894,700 um2 (locked) and 8,725,300 um2 (the closure's) | 2,801.28 x 3,114.72 um (8,725,203 um2); ports, pins, pin order and outline as frozen | sign-off `frozen`, `goals` |
| Port budgets and constraints | the specification's, at the pads | sdc 31 of 31, constrained and exceptions pass | sign-off |
| Routing, antennas, grid, macros | no violation | pass, 0 router violations | sign-off |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 11 of 11 runs; 98.98% lines, 98.27% branches; 26 of 30 and 15 of 20 | sign-off |
| Equivalence and gate simulation | final netlist equal to synthesis and to the RTL; every run on both | pass; pass; 22 of 22 | sign-off `equiv`, `rtl`, `gatesim` |
| Crossings | every crossing listed with its scheme | 12 of 12 | sign-off |
| Scan | four chains, balanced within 5% | 2,753, 2,753, 2,753 and 2,752 flops; full shift and one capture per clock pass on the final netlist | `make FB_TAPS=192 scan-sim` |
| Memory BIST | every SRAM tested | `bist_done` 2,577 `clk_core` cycles (18.81 us) after `bist_mode`; a stuck bit in each of the 9 SRAMs sets exactly its `BIST_FAIL_MAP` bit, on the final netlist | `make FB_TAPS=192 bist-netlist`, `bist-mutants` |
| Four-state run | no unknown control output after reset | pass on the RTL and the final netlist | `make FB_TAPS=192 xcheck` |
| Power at the peak workload | -- | 164.5 mW, of which 71.5 mW in the pads | sign-off `power` |
| IR drop | 2% at 1.25 times peak power (1.6% at peak) | 0.94% on VDD and 0.69% on VSS at peak, fed at the supply pads | sign-off `ir` |
| Current density | 50% of the DC limits at 1.25 times peak | every supply wire and via within; worst a Metal1 rail at 84.0% of that limit; ring along the notch 3.8%, inner-corner via stacks 1.7%, supply pad connections 7.5% | `make FB_TAPS=192 current-density` |
| First-order droop and decap | 60 mV per region, and a tenth of decap over each region's need | hub 51.8, north-west 52.2, south-east 52.2, strips 54.3 mV; decap 1.20, 1.20, 1.20 and 1.13 times each need | `make FB_TAPS=192 droop` |
| DRC and LVS | no marker | pass (837 Pad.fR markers where the kit's bond pad meets its I/O cell, noted and not counted); LVS 26 of 26 | sign-off |
| The kit's extra DRC rules | no marker in the project's own layout | pass: no marker in the project's own layout, no Pad.gR or Pad.kR marker; 837 Pad.fR markers where the kit's bond pad meets its I/O cell, which sign-off notes and does not count (extra-rules-05, 139 minutes) | `make FB_TAPS=192 extra-rules` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back, 13 of 13 | `make FB_TAPS=192 views`, `views-check` |

The die is one flat level, so sign-off's timing is already flat timing.
Sign-off's power counts the switching of the ADC sites' pads, which have no net,
so the supply currents and the drop use the core's share;
`doc/power_integrity.rst` explains the figures.

### What is closed and what is open

The five findings of the derivative's first full pass are closed at their
cause: the utilization over the L is 54.1%, the timing passes with the metal
fill drawn in (setup +0.189 ns, +0.376 ns without), every region holds at least
a tenth of decap over its need, the core clock's skew is 0.283 ns, and the grid
draws no TopVia2 under the supply bond pads. `signoff/pending` is empty. Open:

- Release 2.0 needs one clean-checkout `make signoff-record` in which every
  own check passes. In run release-2.0 the clock-tree test failed on its plants
  (mended since); the release bars passed.
- The worst current density is a VSS Metal1 rail in the hub's bottom row at
  84.0% of the allowed at 1.25 times peak (57.4% at 128 taps).
- The droop is a first-order estimate (charge over the region's own
  capacitance), resting on a charge model of the cells by class and on an
  intrinsic capacitance that counts net capacitance only; no transient
  solution of the grid was run. The board must hold VDD within 3% at the pads
  (integration notes, Supplies), which no check of this project can judge.
- The timing with fill treats the fill as grounded metal, an upper bound on
  floating fill; the Activ and GatPoly fill is not in the extraction. The worst
  path with fill runs from a collar's BIST pattern register through a long
  buffer chain to its SRAM's 64 `A_BIST_DIN` pins.
- Sign-off's `clock_skew_ns` figure reads 0.700 ns, against the 0.283 ns that
  the project's clock-tree check measures over the core clock's sinks; which
  clock and sinks set sign-off's figure was not traced in this job (in release
  1.2 it came from `smp_clk`'s lockup latches).
- Sign-off's rtl check rests 836 of 35,262 compare points (669 of 29,144 at 128
  taps) on random cycles rather than a proof, and its mutant check counts the
  SRAM wrapper mutants as survivors, because its bench cannot plant a fault in
  an SRAM; `make bist-mutants` catches them.
- Sign-off treats the SRAMs, pads and bond pads as black boxes in DRC and LVS.
- The step floor of 3 follows the rule of more than six regions at 160 and 224
  taps too; the model's figures there are in the specification, and no cases
  or layout exist at those lengths.
- The 128-tap level keeps release 1.0's frozen outline at 52.7% over the L, and
  release 1.2 keeps its ring with the TopVia2 arrays under its supply bond pads.

## The 128-tap die

### Release 1.2

Release 1.2 (`ID` 0xDF12) is the 128-tap die with release 1.1's function, ECO
1's step floor synthesized from the RTL and 55,147 decap cells. It was signed
off on a clean clone of commit `bed47bb` (`make signoff-record` and `make
release`: SIGNOFF PASS with 30 and 31 checks, all 17 own checks, `signoff/pending`
empty), and is recorded in `runs/release-1.2.rst` (run release-1.2). Its main
figures:

| Target | Limit | Release 1.2 |
|---|---|---|
| Setup and hold | every mode at slow, typical and fast | +0.535 ns (slow), +0.097 ns (fast); with fill +0.169 ns |
| Core clock insertion and skew | 3.5 ns and 0.6 ns | 2.609 ns and 0.523 ns |
| Utilization over the L | 54% | 53.0% |
| Die | frozen, at most 7,581,700 um2 | 2,801.28 x 2,706.48 um |
| IR drop at 1.25 times peak | 2% | 1.10% on VDD, 0.78% on VSS |
| Current density | 50% of the DC limits | worst Metal1 rail at 61.4% of that |
| The kit's extra DRC rules | no marker in the project's layout | **fail**: 1,394 Pad.gR and 8,992 Pad.kR markers from the grid's TopVia2 arrays under the 12 core supply bond pads (extra-rules-03); release 1.2 keeps its ring |

### The 128-tap level with the current flow

`make signoff` also builds and signs off `moorcroft_dfe` with the current flow:
the same netlist as release 1.2, byte for byte, in release 1.0's frozen outline,
with the clock trees, the repair's margin for the fill, the fill's band around
the clock wires and the supply bond pads of release 2.0. In run release-2.0 it
gave **SIGNOFF PASS** with 29 checks, and all 17 own checks passed:

| Target | Limit | Measured in run release-2.0 |
|---|---|---|
| Setup and hold | every mode at slow, typical and fast | +0.447 ns (slow), +0.093 ns (fast) |
| Timing with the metal fill | setup and hold in every mode and corner | +0.093 ns setup (slow), +0.084 ns hold (fast) |
| Core clock insertion and skew | 3.5 ns and 0.6 ns | 2.264 ns; 0.331 ns over 8,651 registers, latch and SRAM pins |
| Utilization over the L | 54% | 52.7% (release 1.0's frozen outline) |
| Power, IR drop | 2% at 1.25 times peak | 143.8 mW; 0.93% on VDD and 0.60% on VSS at peak |
| Current density | 50% of the DC limits | every supply wire and via within; worst Metal1 rail at 57.4% of that |
| First-order droop | 60 mV per region | hub 53.4, north-west 53.1, south-east 46.0, strips 56.4 mV |
| DRC and LVS | no marker | pass; LVS 26 of 26 |

### Releases 1.0, 1.1 and 1.2 rebuilt

`make release-1.0-rebuild` and `make release-1.1-rebuild` rebuild releases 1.0
and 1.1 from the tree of commit `89c4b82` in `build/releases_1_0_1_1/`, and
`make release-1.2-rebuild` rebuilds release 1.2 from the tree of commit
`bed47bb` in `build/release_1_2/`. In this job's runs every final DEF matched
its recorded checksum (release 1.0 `7152a02b7d31`, release 1.1 `c93ff542d493`,
release 1.2 `4e936a135dd9`, first 12 digits of sha256), and release 1.1 gave
SIGNOFF PASS with 30 checks.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off and
the only source of a SIGNOFF PASS, and the tools listed in
[tools/README.rst](tools/README.rst) with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the steps of both levels side by side. At 128 taps: the model
self-test, sign-off's lock, design, bench, coverage and mutant checks,
synthesis and placement with their checks, the equivalence check of the placed
netlist, the floorplan and scan check, sign-off's early run on the placed
layout, and the project's own checks that need no routed layout (the four-state
run from reset, memory BIST on the placed netlist with good SRAMs and a stuck
bit in each SRAM, the wrapper mutants, the current-density script on its test
grid, and the decap cells' capacitance from the kit's models). At 192 taps: the
model self-test, sign-off's lock, design, bench, coverage and mutant checks,
synthesis and placement, the floorplan check, the equivalence check and the
early run. On a clean clone of `a422501` it passed 12 of 12 and 6 of 6 steps in
15.4 minutes, and on `8717748` in 19.3 minutes while the release run's layouts
took the same cores.

Other targets:

| Command | What it does |
|---|---|
| `make signoff` | builds both levels' layouts side by side, then runs each level's whole sign-off in turn into `build/signoff/` and `build/192/signoff/`, and each level's own checks on its signed-off layout: floorplan and corridor, ring, clock tree and its test on sign-off's extraction, droop and its test, scan, BIST, BIST mutants, four-state run, current density, worst paths, hand-off views with their read-back, power report and timing with fill; `make signoff-record` also records the runs' figures in `runs/signoff.csv` |
| `make signoff-level`, `make signoff-checks` | one level (`FB_TAPS` selects it) from synthesis to its sign-off and own checks; the own checks alone, on the layout as it stands |
| `make FB_TAPS=192 release` | sign-off's release bars on release 2.0, in `build/192/signoff_release/` |
| `make release-1.0-rebuild`, `make release-1.1-rebuild`, `make release-1.2-rebuild` | releases 1.0 and 1.1 from commit `89c4b82`'s tree with the sign-off of release 1.1, and release 1.2 from commit `bed47bb`'s tree, each with its DEF checksum |
| `make FB_TAPS=192 TARGET` | any level target for the derivative at 192 taps, in `build/192/`, with its own configuration, design file and cases (`tests/cases_192`) |
| `make FB_TAPS=192 extra-rules` | sign-off's DRC alone with the kit's extra rules, in `build/192/signoff_extra_rules/`; with `EXTRA_RULES_PATIENCE=5 JOBS=4` the deck runs in six parts |
| `make decap-cells`, `make FB_TAPS=192 decap-budget` | the decap cells' capacitance and leakage from the kit's models; a level's decap budget from a sign-off run (`DECAP_BUDGET_RUN`), written to `doc/decap_budget_192.rst` |
| `make droop`, `make droop-test`, `make ring-check`, `make ring-check-test` | the first-order droop of each region on the signed-off layout, and the same layout without decap and with a cell removed; the ring cells' places or sides and order, and a layout with a pad moved or two pads swapped |
| `make cases`, `make bench` | regenerate the stimulus and expected results from the model; build and run the bench in Verilator |
| `make synth`, `make place`, `make route`, `make gds` | the flow stage by stage in `build/synth/` and `build/flow/` (`build/192/...` at 192 taps); `route` places the decap and includes the repair on sign-off's extraction |
| `make equivalence`, `make check-floorplan`, `make early` | the placed netlist against the RTL, the floorplan and scan targets, sign-off's early run |
| `make check-routed`, `make clock-tree`, `make clock-tree-test` | floorplan, utilization and corridor on the routed layout; core clock insertion, skew and trunk widths, and the same check on planted faults (`CLOCK_TREE_SPEF` names sign-off's extraction) |
| `make xcheck`, `make bist-netlist`, `make bist-mutants`, `make scan-sim`, `make current-density` | the own checks outside sign-off |
| `make worst-paths`, `make fill-timing` | the five worst setup and hold paths on sign-off's extraction; sign-off's timing with the GDS fill drawn in |
| `make views`, `make views-check`, `make board-timing` | hand-off views in `build/views/` (`build/192/views/`), their read-back, and the board timing table |
| `make power-report` | the power-integrity figures, current-density report and IR picture from a sign-off run |
| `make convergence` | the model's acquisition on the heavy-multipath channel (about six minutes) |
| `make picture`, `make picture-routed`, `make doc/pad_map.rst` | the placed and routed pictures and the pad map (`doc/pad_map_192.rst` at 192 taps) |
| `make -k results` | rebuilds every result above from the committed files, the rebuilds of releases 1.0, 1.1 and 1.2 and the derivative's layout, sign-off, own checks, decap budget and power figures included |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, adaptation and
  acquisition, slot schedule, resets, BIST, floorplan and budgets, and the
  derivative's plan and closure
- [Interface](doc/interface.rst): ports, SPI frame, registers and the outcome
  where requests meet, at both sizes
- [Integration notes](doc/integration.rst): pads, supplies, clocks, board
  timing, bring-up and the tester procedure, for both dies
- [Power integrity](doc/power_integrity.rst)
- [Design review](doc/design_review.rst)
- [Test plan](doc/test_plan.rst)
- [Runs](runs/runs.csv) and their records in `runs/`: release 2.0 in
  [runs/release-2.0.rst](runs/release-2.0.rst), the derivative's first full
  pass in [runs/derivative-192.rst](runs/derivative-192.rst), release 1.2 in
  [runs/release-1.2.rst](runs/release-1.2.rst), release 1.1 in
  [runs/eco1-step-floor.rst](runs/eco1-step-floor.rst) and release 1.0 in
  [runs/release-1.0.rst](runs/release-1.0.rst)
