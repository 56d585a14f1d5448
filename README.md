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

*Routed die of release 1.0 at `FB_TAPS` = 128: SRAMs in green, the empty notch
in the northeast corner. The placed die and the congestion map are in
`doc/placed.png` and `doc/congestion.png`.*

## Status: release 1.0

Release 1.0 is **signed off**. From a clean clone of commit `e873e8f` with an
empty `build/`, `make signoff-record` rebuilt every result from synthesis to
the GDS, the repair stage after routing included, and the whole `signoff run`
gave SIGNOFF PASS with 29 checks passing. Every own check, the hand-off views
with their read-back, the power report and the timing with fill passed on the
same layout. The make target itself ended with a failure line, because it
looked for the verdict alone on its line; commit `5a82cd2` mends that, and
the run was not repeated. `make release`, the `signoff run --release` on that layout, gave SIGNOFF PASS
with 30 checks passing, the record check among them.
`signoff/pending` is empty. The run is recorded in `runs/release-1.0.rst`,
its figures in `runs/signoff.csv` and `runs/runs.csv` (rows route-16 to
release-1.0). The RTL is unchanged since commit `443d80f`, and the outline
since RTL freeze.

| Target | Limit | Measured in release 1.0 | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; release bars SIGNOFF PASS, 30 checks | `make signoff-record`, `make release` |
| Core clock, setup and hold | 137 MHz, every mode at slow, typical and fast | slack passes 60 of 60 items; worst setup +0.452 ns (slow), worst hold +0.097 ns (fast) | sign-off |
| Timing with the metal fill | not specified | fill drawn in as grounded metal: setup +0.169 ns (+0.452 without), hold +0.099 ns, every check of the timing passes | `make fill-timing` |
| Core clock insertion | at most 3.5 ns from the pad | 2.341 ns to the latest sink, slow corner, extracted | `make clock-tree` |
| Core clock skew | at most 0.6 ns over every sink | 0.267 ns over 8,651 registers, lockup latch and SRAM pins (`make clock-tree`); 0.294 ns over the core clock's sinks in sign-off's timing | `make clock-tree`, sign-off |
| Core clock trunks | twice the minimum width and spacing | 0 of 8,773 trunk segments under twice the minimum width | `make clock-tree` |
| Throughput | at most 12.0 core cycles per symbol | 12.00 | bench `throughput` |
| Cell count | at most 64,000, twice the estimate of about 32,000 | 51,771 logic cells at `FB_TAPS` = 128, the corrected plan of the specification's area allowance (27,400 estimated at 128 taps) | sign-off `size` |
| Utilization over the L | 54% | 53.1% after the clock tree and repair (hub 56.8%, north-west 41.0%, south-east 61.5%) | `make check-routed` |
| Die | frozen outline, at most 7,581,700 um2 | 2,801.28 x 2,706.48 um (7,581,608 um2), L of 2,858,594 um2 | sign-off goals |
| Port budgets and constraints | the specification's, at the pads | sdc 31 of 31, constrained and exceptions pass | sign-off |
| Routing, antennas, grid, macros | no violation | pass, 0 router violations | sign-off |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 10 of 10 runs; 98.7% lines, 97.7% branches; 27 of 30 and 15 of 20 | sign-off |
| Equivalence and gate simulation | final netlist equal to the synthesized one; every run on both | pass; 20 of 20 | sign-off |
| Crossings | every crossing listed with its scheme | 12 of 12 | sign-off |
| Scan | four chains, balanced within 5% | 2,283 to 2,284 flops, full shift and one capture per clock pass on the final netlist | `make scan-sim` |
| Memory BIST | run time as specified; every SRAM tested | `bist_done` 2,577 `clk_core` cycles after `bist_mode`; a stuck bit in each of the 7 SRAMs sets exactly its `BIST_FAIL_MAP` bit | `make bist-netlist`, `make bist-mutants` |
| Four-state run | no unknown control output after reset | pass on RTL and final netlist | `make xcheck` |
| Power at the peak workload | -- | 144.3 mW, of which 72.8 mW in the core (see below) | sign-off `power` |
| IR drop | 2% at 1.25 times peak power | 1.07% on VDD and 0.78% on VSS at 1.25 times (0.86% and 0.62% at peak), fed at the supply pads | sign-off `ir` |
| Current density | 50% of the DC limits at 1.25 times peak | every supply wire and via within; worst Metal1 rail at 57.3% of that limit | `make current-density` |
| DRC and LVS | no marker | pass: DRC with density, LVS 26 of 26 (184,582 instances) | sign-off |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back, 13 of 13 | `make views`, `make views-check` |

The die is one flat level, so sign-off's timing is already flat timing.
Sign-off's power of 144.3 mW counts 65.9 mW of switching on the eight ADC
sites, which have no net, so the supply currents and the drop use the core's
72.8 mW; `doc/power_integrity.rst` explains the figures.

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
mutants on copies of the RTL, and the current-density script on its test grid.
Other targets:

| Command | What it does |
|---|---|
| `make signoff` | rebuilds the layout from synthesis to GDS and runs the whole sign-off into `build/signoff/`, then every own check, the worst paths, the hand-off views with their read-back, the power report and the timing with fill; `make signoff-record` also records the figures in `runs/signoff.csv` |
| `make release` | sign-off's release bars on the same layout, in `build/signoff_release/` |
| `make cases`, `make bench` | regenerate the stimulus and expected results from the model; build and run the bench in Verilator |
| `make synth`, `make place`, `make route`, `make gds` | the flow stage by stage in `build/synth/` and `build/flow/`; `route` includes the repair on sign-off's extraction |
| `make equivalence`, `make check-floorplan`, `make early` | the placed netlist against the RTL, the floorplan and scan targets, sign-off's early run |
| `make check-routed`, `make clock-tree`, `make clock-tree-test` | floorplan and corridor on the routed layout; core clock insertion, skew and trunk widths, and the same check on planted faults |
| `make xcheck`, `make bist-netlist`, `make bist-mutants`, `make scan-sim`, `make current-density` | the own checks outside sign-off |
| `make worst-paths`, `make fill-timing` | the five worst setup and hold paths on sign-off's extraction; sign-off's timing with the GDS fill drawn in |
| `make views`, `make views-check`, `make board-timing` | hand-off views in `build/views/`, their read-back, and `doc/board_timing.rst` |
| `make power-report` | the power-integrity figures and picture from a sign-off run |
| `make convergence` | the model's acquisition on the heavy-multipath channel (about six minutes) |
| `make picture`, `make picture-routed`, `make doc/pad_map.rst` | the layout pictures and the pad map |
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
- [Runs](runs/runs.csv) and their records in `runs/`

## Open items and known limits

- Sign-off's `clock_skew_ns` figure, the largest skew of any clock, reads
  0.663 ns. It comes from `smp_clk`, whose four lockup latches open on its
  falling edge, 0.58 ns behind the pad's rising edge like the core clock's
  latch. The specification sets no skew target for `smp_clk`, and the latch
  move of the tree stage is applied to the core clock only.
- The largest step that the registers allow (shift 0) diverges on the
  heavy-multipath channel, and shift 1 never settles. At the reset values the
  equalizer locks after about 44,000 symbols (specification, section
  Adaptation).
- The timing with fill treats the fill as grounded metal, an upper bound on
  floating fill; the Activ and GatPoly fill is not in the extraction.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`), and
  sign-off treats the SRAMs, pads and bond pads as black boxes in DRC.
- Sign-off's mutant check still counts the three SRAM wrapper mutants as
  survivors, because its bench cannot plant a fault in an SRAM; `make
  bist-mutants` catches them.
