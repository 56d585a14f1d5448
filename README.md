# Moorcroft-DFE

Moorcroft-DFE is a decision-feedback equalizer die for an 8-VSB monitoring
receiver, built in IHP SG13G2 with its core at 137 MHz. It takes the
demodulator's complex baseband at two samples per symbol, equalizes it with a
32-tap feedforward filter and a feedback filter adapted by partial-update LMS,
and returns soft symbols and 3-bit decisions, one symbol every 12 core cycles.
A 20 MHz SPI slave gives access to the settings, the taps and a capture of
1,536 soft symbols. The mainline `moorcroft_dfe` has 128 feedback taps and
seven SRAMs (releases 1.0 to 1.2). The derivative `moorcroft_dfe_192` has 192
taps and nine SRAMs (release 2.0). Both dies have 77 pads around an L-shaped
core whose northeast quarter is kept free for a receive ADC. The tree holds
both levels with five RTL repairs since releases 1.2 and 2.0, laid out again
in their frozen outlines, with a power grid that leaves the VDD pads' own
TopVia2 joins to the pads.

<img src="doc/routed_192.png" alt="Routed die at 192 taps" width="360">

*The 192-tap level routed, from the final layout of run record-47b0902 (`make
FB_TAPS=192 picture-routed`). SRAMs are green, decap orange and the pad ring
pink.*

## Targets

The figures come from run record-47b0902 (192 taps) and record-47b0902-128
(128 taps), one `make signoff-record THREADS=6 JOBS=12` in a clean clone of
commit 47b0902 with an empty `build/`, unless a cell names another run. The
records are [runs/vdd-pad-vias.rst](runs/vdd-pad-vias.rst),
[runs/trunk-width-128.rst](runs/trunk-width-128.rst),
[runs/rtl-repairs.rst](runs/rtl-repairs.rst) and
[runs/runs.csv](runs/runs.csv).

| Target | Limit | 192 taps | 128 taps |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks |
| Project checks | every one | 20 of 20 | 20 of 20 |
| Setup, hold | every mode and corner | +0.821 ns (slow), +0.067 ns (fast) | +0.890 ns, +0.096 ns |
| Setup, hold with metal fill | every mode and corner | +0.707 ns, +0.077 ns | +0.699 ns, +0.099 ns |
| Core clock insertion | 3.5 ns | 2.670 ns | 2.460 ns |
| Core clock skew | 0.6 ns, 0.35 ns at 192 taps | 0.279 ns | 0.327 ns |
| Clock trunks under twice minimum width | none | 0 of 11,409 segments | 0 of 9,503 |
| Throughput | 12.0 cycles per symbol | 12.0 | 12.0 |
| Logic cells | 130,000 | 64,196 | 51,787 |
| Utilization over the L | 54% | 53.8% | 53.2% |
| Die area | frozen outline | 8,725,203 um2 (2,801.28 x 3,114.72 um) | 7,581,600 um2, release 1.0's outline |
| Constraints (sdc) | 31 of 31 | 31 of 31 | 31 of 31 |
| Routing, antennas, grid | no violation | pass | pass |
| Coverage, lines and branches | 90% | 99.00%, 98.28% | 99.00%, 98.28% |
| Mutants | 85% and 70% | 26 of 30, 15 of 20 | 27 of 30, 15 of 20 |
| Equivalence, gate simulation | equal to the RTL, every run | pass, 24 of 24 | pass, 24 of 24 |
| Crossings | each listed with its scheme | 12 of 12 | 12 of 12 |
| Memory BIST | every SRAM | done in 2,577 cycles, stuck bit found in each SRAM | the same |
| Power at peak, SRAM accesses counted | -- | 177.9 mW, 71.4 mW of it in the pads | 156.5 mW, 71.5 mW in the pads |
| IR drop at peak, VDD and VSS | 1.6% | 1.11%, 0.77% | 1.12%, 0.70% |
| Current density at 1.25 times peak | 50% of the DC limit | 82.0% of that | 64.0% of that |
| Droop per region | 60 mV | 46.3 to 58.3 mV | 45.9 to 56.7 mV |
| Decap against each region's need | 1.1 times | **1.03** (SRAM strips) to 1.38 times | **1.07** (SRAM strips), 1.12 (hub and north-west arm) to 1.51 times |
| DRC, LVS | no marker | pass | pass |
| DRC where our shapes enter the kit's cells (`make blackbox-drc`, back end only) | no marker | pass | pass |

## What is closed and what is open

Both levels are signed off: one clean run of commit 47b0902 gave SIGNOFF PASS
at each level, and every project check passed at both, with the five RTL
repairs. Each repair has a section of the bench's `edge_cases` run that fails
on the RTL without it; the bench variants and their failures are in
[runs/rtl-repairs.rst](runs/rtl-repairs.rst):

- The training reference is the PN511 of ATSC A/53 Part 2, section Data Field
  Sync, in the sequencer, the model and the specification.
- `bist_done` and `bist_fail` stay 0 from the start of a second BIST run until
  it ends.
- Every field of one `CTRL` write takes effect in the same slot, since the
  step settings are sampled where the sequencer samples the other fields.
- A run whose first pair meets the end of the initialization pass starts with
  a clear delay line in every FF slice.
- `CAPT_COUNT` reads 0 from a capture start request, with or without input.

The layouts needed six changes for the repaired netlist: the gap between two
SRAM pairs of a stack is kept clear of logic, the outline keeps its frozen core
height at both levels, no clock's run of a scan chain ends on a synchronizer's
first stage, each SRAM's BIST pattern register sits at the middle of its pin
edge, the clock trunks keep twice the minimum width with each layer's own
spacing, and the 128-tap decap follows the new netlist's needs. The run records
give the failure that led to each.

The grid draws no TopVia2 array over the kit's VDD pads, which join their
TopMetal1 rail to their TopMetal2 pin with arrays of their own; a second array
there would merge with the pads' cuts and break the kit's TopVia2 width and
spacing rules (TV2.a, TV2.b). Sign-off's DRC takes the kit's pads as black
boxes. The project check `make blackbox-drc` runs the kit's main and maximal
decks where our shapes enter the kit's cells: it passes at both levels in
record-47b0902, and it reports the TV2.a and TV2.b markers of all six VDD pads
on layouts with the grid's arrays there
([runs/vdd-pad-vias.rst](runs/vdd-pad-vias.rst)).

Open:

- **Decap headroom of the SRAM strips.** The strips hold 1.07 times their
  need at 128 taps and 1.03 times at 192, against the plan's 1.1, because
  their rows are full. Every region's droop passes 60 mV. Both are listed in
  `tb/pending`.
- **DRC inside the kit's cells.** Sign-off's DRC takes the I/O cells, pad
  fillers, corners, bond pads and SRAMs as black boxes and does not judge our
  shapes against what lies inside them. `tb/pending` lists that as a `tool:`
  row, and `make blackbox-drc` stands in. It checks the back-end layers
  (Metal1 and above) only, since every shape of ours inside those cells lies
  there; our front-end shapes within 10 um outside their outlines (140,737 at
  128 taps, 170,830 at 192, most of them standard cells beside the SRAMs, the
  rest front-end fill) are not checked against the cells' front end by
  either.
- The release bars (`make FB_TAPS=192 release`) were not run on this tree.
- The repaired dies read the `ID` of releases 1.2 and 2.0 (0xDF12 and 0xDF20),
  so a host cannot tell them from the dies without the repairs.

Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits' trees (`make
release-1.0-rebuild` and the same for 1.1 and 1.2). Release 1.1's ECO 1 patch
stage stands in the tree of commit 89c4b82, which `make release-1.1-rebuild`
extracts and runs; the present layouts need no ECO patch.

### SRAM access power

Sign-off's power engine weighs the SRAMs' per-access energies by their enable
pins' separate duty cycles, and so gives each 64x64 SRAM about 2.43 mW on the
workload where its counted reads and writes take 4.25 mW. `make
sram-access-power` counts every SRAM clock edge of the workload by its enable
state, prices it at the Liberty's typical energies, and checks that sign-off's
configuration adds the difference per SRAM master (`macro_mw`, 1.834 mW on
each 64x64 at 128 taps and 1.841 mW at 192, 0.024 mW on the capture SRAM).
The method and the known-answer test are in the [power-integrity
guide](doc/power_integrity.rst), section SRAM access power.

### Sign-off's clock skew figure

Sign-off's `clock_skew_ns` is the largest spread of any clock's sink latencies
in any mode and corner: 0.677 ns at 192 taps and 0.675 ns at 128 in
record-47b0902. Its source was traced in run signoff-192-sram, where it was
`smp_clk`, the sample clock, up to the four scan lockup latches where the
chains pass from one clock to another; without them the sample clock's
registers spread over 0.113 ns. The specification's bound holds the core clock
only, which the clock-tree check measures over its sinks on sign-off's
extraction (0.279 and 0.327 ns above). The sample clock's output registers are
judged by sign-off's port skew (at most 0.047 ns at 192 taps and 0.032 ns at
128 on the sample clock), and the lockup latches' half cycle by its hold and
setup checks in shift, which pass.

### Known weaknesses

- The clock trunks keep each layer's own spacing (0.21 um on Metal2 to Metal4)
  rather than twice that, so that they can jog at full width beside the grid's
  via stacks. Sign-off does not judge crosstalk, and no crosstalk analysis was
  run.
- At 192 taps a fixed step shift of 3, the floor, does not settle on the
  acquisition study's stream with the standard's PN511 (11.0 dB), while the
  `workload` setting settles at the same shift; shift 3 stands at the edge of
  stability there (specification, Step floor). The floor was not changed.
- At 192 taps the reset values lock at symbol 117,768 of 119,808 with the
  study's seed 11, and at 64,520 and 72,712 with seeds 12 and 13.
- The SRAM access count prices the clock pins' energies only; the data and
  address pins' internal power is left to the engine's figure.
- The droop is a first-order estimate, and no transient solution of the grid
  was run. The board must hold VDD within 3% at the pads (integration notes,
  Supplies).
- The timing with fill treats the fill as grounded metal, and the Activ and
  GatPoly fill is not extracted. The worst path with fill runs from a BIST
  pattern register to its SRAM's 64 `A_BIST_DIN` pins.
- The rtl check rests 826 of 35,484 compare points on random cycles rather
  than a proof.
- The mutant check counts the SRAM wrapper mutants as survivors, because its
  bench cannot fault an SRAM. `make bist-mutants` catches them.
- The bench follows candidate epochs where the model cannot tell which slot a
  request reaches, and at their ends it does not check how many symbols each
  candidate was presented.
- Sign-off treats the SRAMs, pads and bond pads as black boxes in DRC and LVS.
  `make blackbox-drc` covers their back end in DRC; nothing checks LVS inside
  them.
- No cases or layout exist at 160 or 224 taps.

## Building and signing off

You need the IHP SG13G2 kit in `$PDK_ROOT`, GNU make, Python 3 with numpy,
Verilator and the tools for synthesis, the router, the simulator and the
equivalence checker. [tools/README.rst](tools/README.rst) lists those four tools
with their versions and the steps each one runs. The project's sign-off tool is
the installed `signoff` command, and a die is signed off only on its
SIGNOFF PASS.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs 13 steps at 128 taps and 7 at 192 side by side: the model self-test,
sign-off's bench, coverage and mutant checks, synthesis, placement,
equivalence, sign-off's early run and, at 128 taps, the project checks that
need no routed layout, and the SRAM access count's known-answer test. It passed on a clean clone in 11.3 minutes
(ci-36f068b).

| Command | What it does |
|---|---|
| `make layouts` | both levels from synthesis to GDS, side by side |
| `make signoff` | the layouts, then each level's whole sign-off and its project checks |
| `make signoff-record` | the same, with the figures recorded in `runs/signoff.csv` |
| `make signoff-level`, `make signoff-checks` | one level's sign-off and checks, or the checks alone |
| `make FB_TAPS=192 release` | sign-off's release bars at 192 taps |
| `make FB_TAPS=192 TARGET` | any target for the derivative, in `build/192/` |
| `make cases`, `make bench` | the model's stimulus, and the bench in Verilator |
| `make synth`, `make place`, `make route`, `make gds` | the flow stage by stage |
| `make clock-tree`, `make droop`, `make scan-sim`, `make fill-timing` | project checks one at a time |
| `make extra-rules` | sign-off's DRC with the kit's extra rules |
| `make blackbox-drc` | the kit's main and maximal decks where our shapes enter the kit's cells |
| `make release-1.0-rebuild` and the same for 1.1 and 1.2 | the older releases, held to their DEF checksums |
| `make -k results` | every result from the committed files |

`build/` can be a link to a cache folder. The checks of `make signoff` are
listed in `SIGNOFF_CHECKS` of the `Makefile`.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Integration notes](doc/integration.rst)
- [Power integrity](doc/power_integrity.rst)
- [Design review](doc/design_review.rst)
- [Test plan](doc/test_plan.rst)
- [Release notes](doc/release_notes.rst), releases 1.0 to 2.0
- [Runs](runs/runs.csv), with the records of
  [the TopVia2 over the VDD pads](runs/vdd-pad-vias.rst),
  [the trunk width at 128 taps](runs/trunk-width-128.rst),
  [the RTL repairs](runs/rtl-repairs.rst),
  [release 2.0](runs/release-2.0.rst),
  [the derivative's first pass](runs/derivative-192.rst),
  [release 1.2](runs/release-1.2.rst),
  [release 1.1](runs/eco1-step-floor.rst) and
  [release 1.0](runs/release-1.0.rst)
