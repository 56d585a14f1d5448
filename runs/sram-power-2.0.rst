Release 2.0: SRAM access power and the grid at that power
=========================================================

These runs put the SRAMs' counted access power into sign-off's configuration of
both levels and settle the power grid and the decap at that power. Every run
was made on this machine at a fixed thread count (layouts at six threads,
sign-off's checks at four jobs) on 2026-12-22. Layouts are named by their final
DEF's checksum (first 12 digits of sha256).

Runs
----

===================== ==================================================================
Run                   What was run
===================== ==================================================================
sram-count-128        ``make sram-access-power`` (the simulator's four-state workload run
                      with the access monitor), 0 to 386,470.712 ns; at 128 taps each
                      64x64 made 31,800 to 31,830 reads and 7,960 writes, the capture
                      SRAM 16 and 256, every A_CLK edge in state 101 or 110
sram-count-192        the same at 192 taps: 31,797 to 31,828 reads and 7,960 writes on
                      each 64x64
sram-known-128, -192  ``make sram-access-test``: the BIST bench's March C- answer (320
                      reads, 320 BIST writes and 32 writes on each 64x64, 1,280 and
                      1,280 on the capture SRAM, 0.64383 and 3.07815 mW) and five bad
                      inputs that fail
power-before-128      ``signoff run signoff/moorcroft_dfe.toml --only power,ir`` on the
                      layout of commit fb95bda (a109547604c3), no per-macro power:
                      143.75 mW, drop 0.934%
power-before-192      the same at 192 taps (f03ab64e6648): 164.47 mW, drop 0.942%
power-after-128       power-before-128's layout with the per-macro power: 154.72 mW,
                      drop 1.040%; SRAM strips droop 64.8 mV (over 60 mV)
power-after-192       the same at 192 taps: 179.23 mW, drop 1.055%; strips 63.2 mV
layout-band-192       trial at 192 taps, not kept: no band in the strips and a 1.900 nF
                      target; the strips took 1.659 nF
layout-density-055    trial at both levels, not kept: place_density 0.55 for 0.62 with a
                      band of one; the strips took 1.386 nF (128) and 1.511 nF (192),
                      since the slices' logic stays beside its SRAMs
layout-fix-128        ``make layouts`` of commit c2d471a at 128 taps (de845ca1c49b):
                      strips' need 1.289 nF, target 1.418 nF, band one site; 1.386 nF
                      placed; the repair after routing ended at +0.323 ns setup (slow)
                      and +0.054 ns hold (fast) on sign-off's extraction of the routed
                      layout
layout-fix-192        the same at 192 taps (9ca5c1cddea2): need 1.640 nF, target
                      1.804 nF, no band; 1.659 nF placed; repair ended at +0.695 ns
                      and +0.061 ns, 927 cells new or resized, no antenna violation
power-fix-128         ``--only power,ir`` on layout-fix-128: 154.72 mW, drop 0.985%,
                      droop at most 56.6 mV, strips' decap 1.08 times the need
power-fix-192         ``--only power,ir`` on layout-fix-192: 179.48 mW, drop 1.026%,
                      droop at most 59.4 mV, strips' decap 1.01 times the need
hooks-192-8e3e2fb     ``make FB_TAPS=192 gds`` of commit 8e3e2fb (00f2fbe4594d), to read
                      the 192-tap difference that the hook move left
===================== ==================================================================

The rebuilt layouts were made a second time from the same tree after the
configurations' comments changed, which reruns the repair after routing; both
final DEFs came out with the same checksums.

Findings
--------

1. **The engine undercounts the SRAMs.** Each 64x64 draws 4.25 mW by the count
   against the engine's 2.41 to 2.46 mW, so the core rises by 11.0 mW at 128
   taps and 14.8 mW at 192. The per-macro power is the largest difference of
   each master (g_fb[2] at both levels). The power-integrity guide, section SRAM
   access power, gives the method and the per-instance table.
2. **The workload writes twice per symbol.** Write-backs take slot cycles 8
   and 9; the snapshot copy in cycle 10 comes only in the eight slots after the
   host arms a snapshot, once in the workload, at symbol 1,200.
3. **The SRAM strips' decap.** At the counted power the strips droop over the
   target. With a narrower band they now hold 1.386 nF (128 taps) and 1.659 nF
   (192), 1.08 and 1.01 times the need, and droop 56.6 and 59.4 mV. Their rows
   are full; the shortfall against the plan's tenth is in ``signoff/pending``.
4. **Scripts that missed the per-macro power.** ``power/instances.tsv`` keeps
   the engine's figures, so the droop script and the power report now add the
   configuration's per-macro power, and fail when the sum is not the run's
   power. The power report also failed to read the current check's report
   since commit 4cd9566 added the supply pad connections to it; it reads them
   now.
5. **The worst current-density item.** The 98.0% piece at 192 taps lies in a
   chain of rail pieces whose currents do not balance at their ends
   (``scripts/current_balance.py``); the heaviest balanced rail piece is at
   40.2%. No strap or stack is missing (power-integrity guide, section The
   worst current-density items).

Whole sign-off of the rebuilt derivative
----------------------------------------

Run signoff-192-sram: ``make FB_TAPS=192 signoff-run JOBS=12`` on layout-fix-192
(commit c2d471a's layout and configuration), 36.5 minutes. 30 checks passed;
rebuilt, levels and faults had nothing to judge; the record check failed,
since two figures differ from those that run release-2.0 recorded:

::

    FAIL  record       14 of 16 items passed, 0 s
            fail power_mw: 179.48, recorded as 164.47 (within 3.29)
            fail setup_slack_ns: 0.73453, recorded as 0.37638 (within 0.146)

The power is the counted SRAM power. The setup slack comes from the new
routing of the strips, where the decap changed; the flow's repair after
routing already read +0.695 ns on sign-off's extraction (layout-fix-192). Hold
is +0.060 ns at the fast corner, and the static drop 1.026%. The record run of
release 2.0 records the new figures.

Sign-off's ``clock_skew_ns`` reads 0.700 ns in this run. From the sink
latencies of its timing runs, it is ``smp_clk`` at the slow corner: 413 sinks
from 2.610 ns (``u_core.u_out_fifo.soft_symbol[3]``) to 3.310 ns
(``scan_lockup_0_0/GATE_N``). The four scan lockup latches take the four
latest places (3.300 to 3.310 ns); without them the sample clock spreads over
0.113 ns. ``clk_core`` spreads over 0.272 ns at the slow corner (10,513 sinks),
0.255 ns at typical and 0.228 ns at fast, and ``spi_sclk`` over 0.009 ns. The
specification's skew limit holds the core clock. The sample clock's spread is
judged where it matters by sign-off's port skew (0.071 ns) and the shift
mode's hold and setup checks, so it needs no bound of its own.

What was not run
----------------

No project check other than the droop, current density, SRAM access count and
power report was run on the rebuilt layouts, and the 128-tap layout had no
whole sign-off run in this record; the record run of release 2.0 covers them.
