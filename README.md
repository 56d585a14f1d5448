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

*Routed die at `FB_TAPS` = 128 (run route-10): SRAMs in green, the empty notch
in the northeast corner. The placed die and the congestion map are in
`doc/placed.png` and `doc/congestion.png`.*

## Status

The die is **not signed off**. The full RTL passes its bench, and the die has
been taken through scan stitching, clock tree, routing and a GDS with seal
ring and metal fill. One whole `signoff run` on that layout gave SIGNOFF FAIL;
its misses stand in `signoff/pending` with their causes. RTL freeze is not
declared. The figures below come from the layout of commit `443d80f` (runs
place-15, scan-04, cts-04, route-10 and gds-02) and the sign-off run on it,
signoff-01; see `runs/runs.csv` and `runs/signoff-01.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup and hold | 137 MHz, every mode and corner | sign-off slack passes in func, shift and bist at slow and fast (60 of 60 items); routed func WNS +0.535 ns, hold +0.095 ns | signoff-01, route-10 |
| Core clock insertion | at most 3.5 ns from the pad | 2.19 ns, slow corner, extracted | route-10 |
| Core clock skew | at most 0.6 ns, SRAM pins included | 0.245 ns over registers and SRAM pins; sign-off's `clock_skew_ns` reads 0.641 ns with the lockup latches' falling edge counted | route-10, signoff-01 |
| Throughput | at most 12.0 core cycles per symbol | 12.00 | bench `throughput` |
| Cell count | about 32,000 planned | 51,771 logic cells at `FB_TAPS` = 128 (62% over) | place-15 |
| Feedback taps | 128 to 224 accepted | 128, nearest the planned count | `runs/fb-taps.rst` |
| Utilization over the L | 54% | 53.9% after the clock tree and repair (51.9% placed) | route-10, place-12 |
| Die | rectangular, L core with empty notch | 2,801.28 x 2,661.12 um, L box 2,000.64 x 1,859.76 um | place-12 |
| Port budgets | the specification's, at the pads | fail: the constraints count them from the mean clock arrival, sign-off from the pin | signoff-01 |
| Routing, antennas, grid, macros | no violation | pass | signoff-01 |
| Bench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 10 of 10; 98.3% lines, 97.0% branches; pass | signoff-01 |
| Equivalence | final netlist equal to the synthesized one | pass | signoff-01 |
| Scan | four chains, balanced within 5% | 2,283 to 2,284 flops, shift and single-clock capture pass | scan-04, checks-02 |
| Memory BIST on the netlist | pass on good SRAMs, fault found | pass, stuck bit found in FB SRAM 1 | checks-01 |
| Four-state run | no unknown control output after reset | pass on RTL and netlists | checks-01 |
| IR drop and current density | 1.6% at peak power; 50% of the DC limits | not measured: sign-off's activity run did not build | signoff-01 |
| DRC and LVS | no marker | LVS passes; DRC fails on fill density (no Activ and GatPoly fill, low metal coverage over the SRAMs) and one NW.b1 marker | signoff-01 |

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
| `make scan`, `make cts`, `make route`, `make gds` | the back end: chains, clock tree, routing, GDS with seal ring and fill |
| `make picture`, `make picture-routed` | draw `doc/placed.png` and `doc/routed.png` |
| `make xcheck`, `make bist-netlist`, `make scan-sim`, `make current-density` | the project's own checks outside sign-off |
| `signoff run signoff/moorcroft_dfe.toml` | the whole sign-off on the routed layout |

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
  length; the plan's per-slice estimates were low.
- The misses of the sign-off run, each in `signoff/pending`: port budgets
  counted from the mean clock arrival instead of the pad pin, unlisted
  clock-domain crossings, a loop through the unconnected ADC pads that stops
  gate simulation, power and IR drop, fill density and one well-spacing
  marker in DRC, and the record of the run's figures.
- IR drop and current density at the peak workload, which wait for the power
  run.
- RTL freeze, with the outline and pad map stated.
- One surviving mutant without a test: the BIST guard count only delays
  `bist_done`, and no document fixes the BIST duration.
