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

*Routed die at `FB_TAPS` = 128 (run eco-03): SRAMs in green, the empty notch
in the northeast corner. The placed die and the congestion map are in
`doc/placed.png` and `doc/congestion.png`.*

## Status

The die is **signed off**: the whole `signoff run` on the final layout gives
SIGNOFF PASS (signoff-03). Two targets of the project that sign-off does not
judge are missed and stand in `signoff/pending`: the cell count and one
clock-trunk jog at minimum width. The RTL and the outline are frozen (see
below). The figures below come from the layout of commit
`c8c774e` (runs place-19, route-15, eco-03 and gds-04) and
the whole sign-off run on it, signoff-03; see `runs/runs.csv`,
`runs/route-12.rst` and `runs/signoff-03.rst`. Every miss stands in
`signoff/pending` with its figure and cause.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passing | signoff-03 |
| Core clock, setup and hold | 137 MHz, every mode and corner | sign-off slack passes 60 of 60 items in func, shift and bist at slow, typical and fast; worst setup +0.104 ns, worst hold +0.096 ns | signoff-03 |
| Core clock insertion | at most 3.5 ns from the pad | 2.306 ns to the registers and SRAM pins (2.680 ns to a falling-edge lockup latch), slow corner, extracted | `make clock-tree`, eco-03 |
| Core clock skew | at most 0.6 ns, SRAM pins included | 0.255 ns over 8,650 registers and SRAM pins; sign-off's `clock_skew_ns` reads 0.626 ns with the lockup latches' falling edge counted | `make clock-tree`, signoff-03 |
| Core clock trunk | twice minimum width and spacing | **missed**: one Metal5 jog of 0.33 um at minimum width beside a strap's via stack; the other 7,101 segments pass | `make clock-tree`, eco-03 |
| Throughput | at most 12.0 core cycles per symbol | 12.00 | bench `throughput`, signoff-03 goals |
| Cell count | about 32,000 planned | **missed**: 51,771 logic cells at `FB_TAPS` = 128 (62% over) | signoff-03 |
| Feedback taps | 128 to 224 accepted | 128, nearest the planned count | `runs/fb-taps.rst` |
| Utilization over the L | 54% | 52.9% after the clock tree and repair, 50.6% placed | eco-03, place-19 |
| Die | rectangular, L core with empty notch | 2,801.28 x 2,706.48 um (7,581,608 um2), L of 2,858,594 um2 | route-15 |
| Port budgets and constraints | the specification's, at the pads | sdc 31 of 31, constrained and exceptions pass | signoff-03 |
| Routing, antennas, grid, macros | no violation | pass | signoff-03 |
| Bench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 10 of 10; coverage and mutants pass | signoff-03 |
| Equivalence and gate simulation | final netlist equal to the synthesized one; every run on both netlists | pass; gatesim 20 of 20 | signoff-03 |
| Crossings | every crossing listed with its scheme | 12 of 12 | signoff-03 |
| Scan | four chains, balanced within 5% | 2,283 to 2,284 flops, shift and single-clock capture pass on the final netlist | `make scan-sim`, eco-03 |
| Memory BIST on the netlist | pass on good SRAMs, fault found | pass, stuck bit found in FB SRAM 1 | `make bist-netlist`, eco-03 |
| Four-state run | no unknown control output after reset | pass on RTL and final netlist | `make xcheck`, eco-03 |
| Power at the peak workload | -- | 144.2 mW, of which 71.5 mW in the pads | signoff-03 |
| IR drop | 1.6% at peak power | 0.86% on VDD, 0.62% on VSS, fed at the supply pads | signoff-03 |
| Current density | 50% of the DC limits at 1.25 times peak | pass: worst Metal1 rail at 57.6% of that, notch ring legs at 7.8% and 1.4%, corner via stacks at 2.7% at most | `make current-density`, signoff-03 |
| DRC and LVS | no marker | pass: DRC with density, LVS 26 of 26 (184,767 instances) | signoff-03 |

The die is one flat level, so sign-off's timing is already flat timing.

### RTL freeze and outline

RTL freeze is declared with this layout. No RTL file has changed since commit
`443d80f`, whose RTL every run since place-15 has used, and a later RTL change
needs a reason from a report, a review or a failing test. The outline is
frozen with it: die (0, 0) to (2,801.28, 2,706.48) um, 7,581,608 um2; core
(400.32, 400.68) to (2,400.96, 2,305.80) um, with the notch above (1,400.64,
1,353.24) um kept empty; an L of 2,858,594 um2 at 52.9% utilization after the
clock tree and repair, as `scripts/check_floorplan.py` measures it. The
specification, section Outline, gives the same figures and the pad map.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off and
the only source of a SIGNOFF PASS, and the tools listed in
[tools/README.rst](tools/README.rst) with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, sign-off's lock, design, bench, coverage and mutant checks,
synthesis and placement with their checks, the equivalence check of the placed
netlist, the floorplan and scan check, sign-off's early run on the placed
layout, and the project's own checks that run without a routed layout: the
four-state run from reset on the RTL and the placed netlist, memory BIST on the
placed netlist with good and faulty SRAMs, and the current-density script on
its test grid. Other targets:

| Command | What it does |
|---|---|
| `make cases` | regenerates the stimulus and expected results in `tests/cases` from the model |
| `make bench` | builds the bench in Verilator and runs every run (logs in `build/bench/`) |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, in `build/synth/` and `build/flow/` |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | sign-off's early run on the placed DEF |
| `make scan`, `make cts`, `make route`, `make gds` | the back end: chains, clock tree, routing, GDS with seal ring and fill |
| `make picture`, `make picture-routed` | draw `doc/placed.png` and `doc/routed.png` |
| `make check-routed` | the floorplan check with utilization by region, and the nets through the north-west corridor, on the routed layout |
| `make doc/pad_map.rst` | writes the pad map of the routed layout |
| `make xcheck`, `make bist-netlist`, `make scan-sim`, `make current-density` | the project's own checks outside sign-off (`current-density` reads the current files of `make signoff`) |
| `make clock-tree`, `make clock-tree-test` | core clock insertion, skew and trunk widths on the extracted layout, and the same check on planted faults |
| `make signoff` | the whole sign-off on the routed layout and its GDS, in `build/signoff/` (`make signoff-record` also records its figures in `runs/signoff.csv`) |
| `make -k results` | rebuilds every result above from the committed files |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, slot schedule,
  resets, floorplan and budgets
- [Interface](doc/interface.rst): ports, SPI frame, registers and the outcome
  where requests meet
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Test plan](doc/test_plan.rst)
- [Runs](runs/runs.csv) and their records in `runs/`

## Open items

- Cell count 62% over the planned 32,000 at the smallest accepted feedback
  length; the plan's per-slice estimates were low (`signoff/pending`,
  `cell_count`).
- One Metal5 jog of a clock trunk at minimum width, where the router passes
  a supply strap's via stack (`signoff/pending`, `clock_trunk_width`).
- One surviving mutant without a test: the BIST guard count only delays
  `bist_done` by four core cycles, and no document fixes the BIST duration.
- Timing does not count the metal fill, which sign-off's extraction of the
  DEF leaves out; the fill stays 0.8 um from drawn metal.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`), and
  sign-off treats the SRAMs, pads and bond pads as black boxes in DRC.
