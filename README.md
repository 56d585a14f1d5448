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

<img src="doc/placed.png" alt="Placed die" width="360">

*Placed die at `FB_TAPS` = 128 (run place-12): SRAMs in green, the notch in the
northeast corner.*

## Status

The die is **not signed off**. It is at its trial-netlist milestone: the full
RTL passes its bench, and the design is placed on its floorplan with setup
timing met at the slow corner. The clock tree, routing, GDS and the full
sign-off run are not done yet. The figures below come from commit
`2acd3d7` and the runs named beside them (see `runs/runs.csv`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 137 MHz (7.299 ns) | placed WNS +1.088 ns, func and bist, slow corner, 5% OCV | place-12 |
| Throughput | at most 12.0 core cycles per symbol | 12.00 | bench `throughput` |
| Cell count | about 32,000 planned | 51,706 logic cells at `FB_TAPS` = 128 (65% over), 63,722 at 192 | synth-07, place-13 |
| Feedback taps | 128 to 224 accepted | 128, nearest the planned count | `runs/fb-taps.rst` |
| Utilization over the L | 54% | 51.9% after placement (before clock tree and hold repair) | place-12 |
| Die | rectangular, L core with empty notch | 2,801.28 x 2,661.12 um, L box 2,000.64 x 1,859.76 um | place-12 |
| Bench | every run passes, every output compared with the model | 10 of 10 runs pass | `make bench` |
| Coverage | 90% of lines and branches | 98.3% lines, 97.0% branches | sign-off coverage |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 15 of 20 | sign-off mutants |
| Equivalence | placed netlist equal to the RTL | proved | eq-03 |
| Core clock insertion and skew | 3.5 ns and 0.6 ns | not measured (no clock tree yet) | -- |
| Hold, routing, DRC, LVS, IR drop, current density | sign-off limits | not run yet | -- |

The die is one flat level, so sign-off's timing is already flat timing.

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
| `make eqcheck` | proves the placed netlist equal to the RTL |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | sign-off's early run on the placed DEF |
| `make picture` | draws `doc/placed.png` |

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

- Cell count 65% over the planned 32,000 at the smallest accepted feedback
  length; the plan's per-slice estimates were low.
- Clock tree, hold repair, routing, GDS with seal ring and fill, and the full
  sign-off run in all three modes.
- Scan chains are swapped but not stitched, so the scan shift simulation has
  not run.
- The project's scripts for clock insertion, skew, trunk width and current
  density, the final-netlist BIST simulation and the four-state simulation.
- One surviving mutant without a test: the BIST guard count only delays
  `bist_done`, and no document fixes the BIST duration.
