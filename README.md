# Moorcroft-DFE

Moorcroft-DFE is a decision-feedback equalizer die for an 8-VSB monitoring
receiver, built in IHP SG13G2 with its core at 137 MHz. It takes the
demodulator's complex baseband at two samples per symbol, equalizes it with a
32-tap feedforward filter and a feedback filter adapted by partial-update LMS,
and returns soft symbols and 3-bit decisions, one symbol every 12 core cycles.
A 20 MHz SPI slave gives access to the settings, the taps and a capture of
1,536 soft symbols. The mainline `moorcroft_dfe` has 128 feedback taps and
seven SRAMs (releases 1.0 to 1.2). The derivative `moorcroft_dfe_192` has 192
taps and nine SRAMs, and is release 2.0. Both dies have 77 pads around an
L-shaped core whose northeast quarter is kept free for a receive ADC.

<img src="doc/routed_192.png" alt="Routed die of release 2.0" width="360">

*Release 2.0 routed, from the final layout of run release-2.0 (`make
FB_TAPS=192 picture-routed`). SRAMs are green, decap orange and the pad ring
pink.*

## Release 2.0 targets

The 192-tap figures come from run record-4a7d059 and the 128-tap figures from
run record-4a7d059-128, the same clean-clone run of commit 4a7d059 at 128 taps,
unless a cell names another run. That run is not a clean pass (below). A
dash means that no figure is given here. The records are
[runs/release-2.0.rst](runs/release-2.0.rst) and [runs/runs.csv](runs/runs.csv).

| Target | Limit | 192 taps | 128 taps |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks |
| Project checks | every one | **16 of 18**: power report (run name) and timing with fill (slew) failed | **17 of 18**: power report (run name) failed |
| Setup, hold | every mode and corner | +0.735 ns (slow), +0.060 ns (fast) | +0.440 ns, +0.046 ns |
| Setup, hold with metal fill | every mode and corner | +0.229 ns, +0.064 ns, **slew over at 5 pins** | +0.079 ns, +0.065 ns |
| Core clock insertion | 3.5 ns | 2.988 ns | 2.264 ns |
| Core clock skew | 0.6 ns, 0.35 ns at 192 taps | 0.287 ns | 0.332 ns |
| Clock trunks under twice minimum width | none | 0 of 11,668 (release-2.0) | -- |
| Throughput | 12.0 cycles per symbol | 12.0 | 12.0 |
| Logic cells | 130,000 | 63,935 (synth-192-02) | -- |
| Utilization over the L | 54% | 54.2% | 52.7% |
| Die area | 8,725,300 um2, frozen outline | 8,725,203 um2 (2,801.28 x 3,114.72 um) | release 1.0's outline |
| Constraints (sdc) | 31 of 31 | 31 of 31 (release-2.0) | -- |
| Routing, antennas, grid | no violation | pass | pass |
| Coverage, lines and branches | 90% | 98.98%, 98.27% (release-2.0) | -- |
| Mutants | 85% and 70% | 26 of 30, 15 of 20 (release-2.0) | -- |
| Equivalence, gate simulation | equal to the RTL, every run | pass, 22 of 22 (release-2.0) | -- |
| Crossings | each listed with its scheme | 12 of 12 (release-2.0) | -- |
| Scan chains | four, within 5% | 2,753, 2,753, 2,753 and 2,752 flops (release-2.0) | -- |
| Memory BIST | every SRAM | done in 2,577 cycles (18.81 us), stuck bit found in each of 9 SRAMs (release-2.0) | -- |
| Four-state run | no unknown after reset | pass on the RTL and final netlist (release-2.0) | -- |
| Power at peak, SRAM accesses counted | -- | 179.5 mW, 71.5 mW of it in the pads (power-fix-192) | 154.7 mW (power-fix-128) |
| IR drop at peak, VDD and VSS | 1.6% | 1.03%, 0.79% (power-fix-192) | 0.98%, 0.68% (power-fix-128) |
| Current density at 1.25 times peak | 50% of the DC limit | 98.0% of that (power-fix-192) | 69.4% of that (power-fix-128) |
| Droop per region | 60 mV | 51.8 to 59.4 mV (power-fix-192) | 46.0 to 56.6 mV (power-fix-128) |
| Decap against each region's need | 1.1 times | **1.01** (SRAM strips) to 1.20 times (power-fix-192) | **1.08** (SRAM strips) to 1.49 times (power-fix-128) |
| DRC, LVS | no marker | pass | pass |
| Kit's extra DRC rules | no marker | pass (extra-rules-05) | -- |
| Hand-off views | read back | 13 of 13 (release-2.0) | -- |

## What is closed and what is open

The five findings of the derivative's first full pass are closed at their
cause. The utilization over the L is 54.1%, the timing passes with the fill
drawn in, the core clock's skew is 0.283 ns, and the grid draws no TopVia2
under the supply bond pads. At the SRAMs' counted access power the SRAM strips
hold only 1.08 (128 taps) and 1.01 times (192 taps) their decap need, against
the tenth over it that the plan keeps, although their droop passes; both are
listed in `signoff/pending`.

**OPEN: release 2.0 is not yet signed off as a whole**, because no single
clean-checkout `make signoff-record` has passed every check. The latest one,
on a clean clone of 4a7d059 (runs record-4a7d059 and record-4a7d059-128),
gave SIGNOFF PASS at both levels with 29 checks each, and the release bars
passed after it with 30 (record-4a7d059-bars), but two project checks failed: the power report at both levels, whose default run name was already
taken in the run table, and the timing with fill at 192 taps, where the fill
raised five SRAM pins' slew 15 ps over their limit. Both causes are mended
(commits 4aca835 and c2594d4), so the next clean run must show them closed.
In run release-2.0 the clock-tree test had failed on its own planted faults,
which were resized afterwards; it passed in the run of 4a7d059.

### Release 2.0 in one run

The record run of 4a7d059 and its failures are in
[runs/release-2.0.rst](runs/release-2.0.rst), section Record run of 4a7d059.
Releases 1.0, 1.1 and 1.2 were rebuilt from their own commits' trees on
2026-12-22 to their recorded final DEFs (7152a02b7d31, c93ff542d493,
4e936a135dd9; runs rebuild-1.x-s11). They are built from `git archive` of
their commits, so the pad-name and hook commits, which changed `flow/` and
`tools/` files, do not reach them.

### SRAM access power

Sign-off's power engine weighs the SRAMs' per-access energies by their enable
pins' separate duty cycles, and so gave each 64x64 SRAM about 2.43 mW on the
workload where its counted reads and writes take 4.25 mW. `make
sram-access-power` now counts every SRAM clock edge of the workload by its
enable state, prices it at the Liberty's typical energies, and checks that
sign-off's configuration adds the difference per SRAM master (`macro_mw`,
1.824 mW on each 64x64 at 128 taps and 1.841 mW at 192, 0.024 mW on the
capture SRAM). This raises the die from 143.8 to 154.7 mW at 128 taps and
from 164.5 to 179.5 mW at 192 (runs power-before and power-fix of each level).
At that power the SRAM strips drooped over 60 mV, so they now take more decap
with a narrower repair band; the figures above are from runs power-fix-128
and power-fix-192, each sign-off's power and ir checks alone on the rebuilt
layouts of commit c2d471a. The method, the known-answer test and the figures
before and after are in the [power-integrity guide](doc/power_integrity.rst),
sections SRAM access power and The grid at the counted power.

### Sign-off's clock skew figure

Sign-off's `clock_skew_ns` is the largest spread of any clock's sink latencies
in any mode and corner. In run signoff-192-sram (the derivative's whole
sign-off on the layout of commit c2d471a) it is 0.700 ns, set by `smp_clk`,
the sample clock, at the slow corner: its 413 sinks run from 2.610 ns (the
output FIFO's soft-symbol registers) to 3.310 ns, and the four latest are the
scan lockup latches `scan_lockup_0_0` to `scan_lockup_3_0` (3.300 to
3.310 ns), where the chains pass from one clock to another. Without them the
sample clock's registers spread over 0.113 ns. `clk_core` spreads over
0.272 ns at the slow corner in the same run (0.283 ns by the clock-tree check
over its sinks on sign-off's extraction), within the specification's 0.35 ns,
which holds the core clock only. The sample clock runs at 46.468 ns, and what
its spread could break is already judged: its output registers by sign-off's
clocks check, whose port skew reads 0.071 ns in that run, and the lockup
latches' half cycle by sign-off's hold and setup checks in shift, which pass. So the sample
clock's own spread needs no bound of its own.

### Known weaknesses

- The worst current density at 192 taps, 98.0% of the allowed on a VSS Metal1
  rail in the hub's third row, sits on pieces of sign-off's current file whose
  currents do not balance at their ends; the heaviest balanced rail piece is
  at 40.2%. The project's check still judges every piece as given.
- The SRAM access count prices the clock pins' energies only; the data and
  address pins' internal power is left to the engine's figure, which the
  correction replaces.
- The droop is a first-order estimate, and no transient solution of the grid
  was run. The board must hold VDD within 3% at the pads (integration notes,
  Supplies).
- The timing with fill treats the fill as grounded metal, and the Activ and
  GatPoly fill is not extracted. The worst path with fill runs from a
  collar's BIST pattern register to its SRAM's 64 `A_BIST_DIN` pins.
- The rtl check rests 836 of 35,262 compare points (669 of 29,144 at 128
  taps) on random cycles rather than a proof.
- The mutant check counts the SRAM wrapper mutants as survivors, because its
  bench cannot fault an SRAM. `make bist-mutants` catches them.
- Sign-off treats the SRAMs, pads and bond pads as black boxes in DRC and LVS.
- No cases or layout exist at 160 or 224 taps.
- The 128-tap level keeps release 1.0's outline, and release 1.2 keeps the
  TopVia2 arrays under its supply bond pads.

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
need no routed layout, and the SRAM access count's known-answer test. It passed on a clean clone in 8.2 minutes
(ci-d8ecd18).

| Command | What it does |
|---|---|
| `make layouts` | both levels from synthesis to GDS, side by side |
| `make signoff` | the layouts, then each level's whole sign-off and its project checks |
| `make signoff-record` | the same, with the figures recorded in `runs/signoff.csv` |
| `make signoff-level`, `make signoff-checks` | one level's sign-off and checks, or the checks alone |
| `make FB_TAPS=192 release` | sign-off's release bars on release 2.0 |
| `make FB_TAPS=192 TARGET` | any target for the derivative, in `build/192/` |
| `make cases`, `make bench` | the model's stimulus, and the bench in Verilator |
| `make synth`, `make place`, `make route`, `make gds` | the flow stage by stage |
| `make clock-tree`, `make droop`, `make scan-sim`, `make fill-timing` | project checks one at a time |
| `make extra-rules` | sign-off's DRC with the kit's extra rules |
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
  [release 2.0](runs/release-2.0.rst),
  [the derivative's first pass](runs/derivative-192.rst),
  [release 1.2](runs/release-1.2.rst),
  [release 1.1](runs/eco1-step-floor.rst) and
  [release 1.0](runs/release-1.0.rst)
