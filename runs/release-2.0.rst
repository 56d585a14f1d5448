Release 2.0: closure of the derivative at 192 taps
==================================================

Release 2.0 is the derivative ``moorcroft_dfe_192`` closed and signed off at
the planned feedback length. Its first full pass (route-192d, see the record
of the derivative at 192 taps) left five findings. This record gives each
finding with its cause, fix and before-and-after figures, the layout runs that
led to the closure's layout, the rebuilds of releases 1.0 to 1.2, the first
128-tap layout with the current flow, and what failed or went unchecked.

Runs
----

=================================== ======== ===============================================
Run                                 Finished Result
=================================== ======== ===============================================
release-1.2-rebuild                 01:30    release 1.2 from ``bed47bb``'s tree: final DEF
                                             ``4e936a135dd9`` as recorded
release-1.0-rebuild                 01:35    release 1.0 from ``89c4b82``'s tree: final DEF
                                             ``7152a02b7d31`` as recorded
cts-probe-1, cts-probe-2            01:35    the tree stage of route-192d stopped before its
                                             repair: hold misses by clock pair
route-192e, first                   01:39    the closure's floorplan with the tree bound at
                                             0.3 ns, stopped after the tree stage
cts-probe-3                         01:45    the closure's tree at bounds of 0.15 and 0.3 ns
route-192e, second                  01:45    stopped by the flow: the SRAM strips held
                                             1.302 nF of decap against 1.387 nF of need
place-192e-b                        01:55    channels widened and a placement density of
                                             0.55: strips 1.401 nF, north-west arm under its
                                             need; stopped
route-192e                          02:05    channels widened: 0 router violations, 54.1%
                                             over the L, strips 1.445 nF
route-128a                          02:12    the first 128-tap layout with the current flow
budget-192e                         02:20    ``--only power,ir`` on route-192e: 164.5 mW and
                                             the closure's decap needs
release-1.1-rebuild                 02:39    release 1.1 on ``89c4b82``'s tree: final DEF
                                             ``c93ff542d493``, SIGNOFF PASS with 30 checks
route-192f                          02:44    decap to the new needs: strips 1.539 nF, 0 router
                                             violations
fill-128a, fill-192f                03:18    timing with fill passes (+0.093 and +0.189 ns);
                                             electrical fails on 1 and 2 pins over the
                                             capacitance limit
extra-rules-04                      --       on route-192f's GDS; stopped when the repair
                                             changed the layout
release-2.0                         05:58    ``make signoff-record`` on a clean clone of
                                             ``8717748``: both levels SIGNOFF PASS with 29
                                             checks; own checks 17 of 17 at 128 taps and 16
                                             of 17 at 192 (the clock-tree test); layouts as
                                             route-128b and route-192g
CI on a clean clone of ``8717748``  03:43    12 of 12 and 6 of 6 steps in 19.3 minutes
clock-tree-test-192b                06:02    the clock-tree test with resized plants on the
                                             release run's layout: every fault caught
release-2.0-bars                    06:43    ``make FB_TAPS=192 release`` in the same clone:
                                             SIGNOFF PASS on the release bars, 30 checks with
                                             the record check, in 69 minutes
extra-rules-05                      06:09    ``make FB_TAPS=192 extra-rules
                                             EXTRA_RULES_PATIENCE=5 JOBS=4`` on release
                                             2.0's GDS: drc PASS with the extra rules, 139
                                             minutes
=================================== ======== ===============================================

Finding 1: utilization
----------------------

route-192d used 52.6% of the L, because twice the south-east stack (four SRAMs,
three FB slices and ``dfe_combine``'s band, 1,186.8 um) set the core's height
instead of the area. The south-east arm was 60.9% full, the hub 49.3% and the
north-west arm 47.4%. The capture SRAM and its unit now pair with FB 2's lone
SRAM at the foot of the north-west stack, beside ``dfe_regs``, which reads the
capture out. The stacks became 798.9, 1,025.8 and 1,020.1 um (south-east with
its band), so the area sets the height again. The growth allowance at 192 taps
is the derivative's own: the routed cells of route-192c and route-192d came to
11.9% and 12.0% over the placed scan netlist, and the floorplan now uses 12%
there (14% stays at 128 taps). The 128-tap floorplan is unchanged, because the
rule pairs the capture SRAM only with a lone north-west SRAM.

The change was reviewed before the first layout (design review, section
Derivative: balanced arms, findings CL-1 to CL-6). Its blocker, CL-1, was the
frozen outline, which the closure had to change. The outline was therefore
frozen again in one change: the ring DEF of the ``[frozen]`` table and the pad
map were generated from route-192e's final layout and the configuration's die
goal set to the new die, within the locked goal of the first freeze. The 77
pads keep their sides and order, and the west and east rows keep room for them.

=============================== =============== ===============
Figure                          route-192d      route-192e
=============================== =============== ===============
Core height, die height         2,373.84 um,    2,313.36 um,
                                3,175.20 um     3,114.72 um
Die area                        8,894,625 um2   8,725,203 um2
Utilization over the L, routed  52.6%           54.1%
Hub, north-west, south-east     49.3%, 47.4%,   49.3%, 60.8%,
                                60.9%           52.2%
Busiest corridor cut            --              39% of the tracks
=============================== =============== ===============

Finding 2: timing with the metal fill
-------------------------------------

In route-192d the metal fill cost 0.29 ns of setup and left -0.006 ns at the
slow corner. The tree stage of route-192d, stopped before its repair
(cts-probe-1 and cts-probe-2), showed why the worst paths carried hold cells.
In ``shift`` one tester clock drives all three clock pads, and the core clock's
tree ended 0.6 to 1.3 ns after the sample and SPI clocks' trees, so 56 paths
from sample registers and 31 from SPI registers into core registers missed
hold in ``shift`` before the repair. The input FIFO's pair registers take such
paths from the FIFO's sample registers, and their hold cells also lay on the
functional paths from the output FIFO's handshake through ``dfe_sequencer``.
Sign-off, one corner at a time, showed those same pair registers with 0.9 ns
of hold slack in ``func``. The tree stage now delays the sample and SPI clocks at
their pads to the core clock's median latency (9 and 8 buffers on the closure's
placement), which left 11 and 0 such misses before the repair.

The fill itself kept 0.8 um from every wire, and beside the clock trunks'
double spacing it put strips next to the clock wires: up to 61% more
capacitance on a clock net and 0.19 ns more delay along a launch clock path. The
GDS stage now draws a no-fill band of 1.5 um around every clock wire, and the
fill keeps out of it.

With both, route-192f kept +0.189 ns of setup with the fill drawn in (+0.376 ns
without), and hold +0.079 ns. The same run failed sign-off's electrical check
with the fill: two long host-read nets of FB slices 0 and 1, which the repair
had left just under the capacitance limit, went over it (307.5 and 301.7 fF
against 300 fF). The 128-tap layout route-128a showed the same on one output
FIFO net (332.9 fF). The fill added 8.9% of net capacitance, 18.8% at the 95th
percentile. The repair after routing now keeps a quarter of each driver's
capacitance limit for the fill.

Finding 3: decap in the SRAM strips
-----------------------------------

The strips hold the rows within 120 um of the SRAMs, and with them about half
of the slices' logic, which fills them at the channel density. route-192d held
1.04 times their need there. The closure's first layout stopped in the decap
step: with the capture SRAM moved and the channels sized on a 12% allowance,
the strips' free rows held 1.302 nF against the old need of 1.387 nF. Three
changes followed. The channels take the height that the area leaves in each
quarter (133.1 um in the hub, 6.6 um in the north-west arm and 96.6 um in the
south-east arm), which moved cells out of the strips; a placement density of
0.55 instead of 0.62 was tried beside it and held less (place-192e-b). The
needs were drawn again from the derivative's own peak-workload run on the
closure's placement (budget-192e), and runs of free sites in the strips keep
one site for the repair after routing instead of two.

============================ ========= ========= ========= ==========
Region (nF)                  Need,     Need,     Decap,    Decap,
                             192d      192e      route-    route-
                                                 192e      192f
============================ ========= ========= ========= ==========
Hub                          0.293     0.390     0.352     0.468
North-west arm               0.275     0.164     0.308     0.197
South-east arm               0.126     0.263     0.151     0.316
SRAM strips                  1.387     1.358     1.445     1.539
============================ ========= ========= ========= ==========

The release run placed the same decap as route-192f, and the droop check on its
final layout, with the needs drawn from the run's own peak workload, gave:

============== ========== ========== ======= =========
Region         Decap (nF) Need (nF)  Times   Droop (mV)
============== ========== ========== ======= =========
Hub            0.468      0.390      1.20    51.8
North-west arm 0.197      0.164      1.20    52.2
South-east arm 0.316      0.263      1.20    52.2
SRAM strips    1.539      1.358      1.13    54.3
============== ========== ========== ======= =========

Finding 4: core clock skew
--------------------------

route-192d's skew was 0.451 ns on sign-off's extraction, from the capture SRAM's
BIST clock pin (2.393 ns) to a capture read register (2.844 ns), and the
registers alone spread over 0.354 ns. The tree stage of the closure's placement,
stopped before its repair, showed that the tree builder keeps the skew bound
that it is given: 0.305 ns over every core-clock sink at 0.3 ns, and 0.109 ns
at 0.15 ns, with the tree 0.3 ns shorter (cts-probe-3). The bound is now 0.15
ns, and the clock-tree check holds the derivative to 0.35 ns. A trial of the
tool's own tree evening after the build was no better (0.363 ns) and was not
taken. On sign-off's extraction of the release run the skew is 0.283 ns over
10,531 registers, the lockup latch and 18 SRAM pins, from 2.698 to 2.982 ns, and
every trunk segment keeps twice the minimum width. The 128-tap level's skew fell
from release 1.2's 0.523 ns to 0.331 ns with the same bound.

The clock-tree test failed in the release run. Its plants were sized for the
0.6 ns limit: the pad wire of 100 kOhm also turned the lockup latch's falling
edge 0.11 ns ahead of the registers, which broke the 0.35 ns skew limit beside
the insertion limit, and the SRAM pin of 320 kOhm also broke the insertion
limit beside the skew limit. The test wants each plant to move its own item
alone. At 192 taps the plants are now 50 and 160 kOhm, and on the release run's
layout and extraction the test passed with every planted fault caught
(clock-tree-test-192b).

Finding 5: supply bond pads
---------------------------

The grid script joined each supply bond pad's TopMetal1 and TopMetal2, both
drawn over the whole 70 by 70 um pad and on the supply net, with a 35 by 35 cut
TopVia2 array, under the passivation opening. The script now takes those 12
arrays out once the grid is drawn, and stops if it finds another count. Each
bond pad still meets its pad cell's supply terminal on every metal by
abutment, and the pad cell's own supply bar joins the ring through the grid's
straps as before. A count of the TopVia2 cuts under the 77 passivation openings
in the GDS, made outside sign-off as a diagnostic, found none drawn by the
project: the 9,936 that remain are the kit's bond pad cell's own, 144 in each
of 69 bond pads. Release 1.2's GDS has 14,700 more, in the 12 arrays.

Sign-off's IR check, which feeds each rail at its pads' pins, gave 0.94% on VDD
and 0.69% on VSS at peak (1.16% and 0.75% on route-192d), LVS passed with 26 of
26 items, and the current-density script found every supply wire and via within
its limit. It now reports the supply pad connections outside the ring too:

=================================== ===================== =====================
Item at 1.25 times peak             VDD                   VSS
=================================== ===================== =====================
Worst item (a Metal1 rail)          70.8%                 84.0%
Ring along the notch                3.8% (TopMetal2)      3.0% (TopMetal2)
Inner-corner via stacks             1.3%                  1.7%
Supply pad straps (TopMetal2)       6.3%                  7.5%
Supply pad vias (TopVia2)           2.3%                  3.0%
=================================== ===================== =====================

The pad connections were read with the report of the next commit, on the release
run's own current files.

``make FB_TAPS=192 extra-rules EXTRA_RULES_PATIENCE=5 JOBS=4`` ran once on the
release run's final GDS, the deck in six parts side by side, to its end in 139
minutes while the release run shared the cores (extra-rules-05)::

    PASS  drc          3 of 3 items passed, 8351 s
            note: not counted: 837 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

No marker of Pad.gR, Pad.kR or any other rule stands in the project's own
layout. The 837 Pad.fR markers, where the kit's bond pad meets its I/O cell
inside black boxes, are the same as release 1.2's, and sign-off notes them and
does not count them, as its help on decks states.

Both levels at release 2.0
--------------------------

A clean clone of commit ``8717748`` with an empty ``build/`` ran ``make
signoff-record THREADS=6 JOBS=12`` from 03:24 (run release-2.0). Its layouts
matched the working tree's route-192g and route-128b byte for byte. The whole
runs gave::

    SIGNOFF PASS moorcroft_dfe: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS moorcroft_dfe_192: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check had no lock to compare in the clone, which lies outside the
project's home, and ``--record`` renews the record instead of comparing it. At
128 taps all 17 own checks passed. At 192 taps 16 of 17 passed, and the
clock-tree test failed as described under finding 4. With the fill drawn in
the timing passed at both levels:

====== ================== ================== ================= ================
Level  Setup without fill Setup with fill    Hold without fill Hold with fill
====== ================== ================== ================= ================
192    +0.376 ns          +0.189 ns          +0.084 ns         +0.079 ns
128    +0.447 ns          +0.093 ns          +0.093 ns         +0.084 ns
====== ================== ================== ================= ================

``make FB_TAPS=192 release``, sign-off's release bars, ran in the same clone
from 05:31, once the derivative's whole run had ended and beside its own
checks, and passed in 69 minutes with the record check holding the whole run's
figures::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS moorcroft_dfe_192: 30 passed; not applicable: lock, rebuilt, levels, faults

Releases 1.0, 1.1 and 1.2 were rebuilt from their trees, and every final DEF
matched its checksum (``7152a02b7d31``, ``c93ff542d493`` and ``4e936a135dd9``).
Release 1.1 gave SIGNOFF PASS with 30 checks again. CI on a clean clone of
``8717748`` passed 12 of 12 steps at 128 taps and 6 of 6 at 192, side by side,
in 19.3 minutes while the release run's layouts shared the cores, and on a
clean clone of ``a422501`` in 15.4 minutes.

Final-netlist simulations of the derivative
-------------------------------------------

The own checks of the release run simulated release 2.0's final netlist:

=========================== ====================================================
Simulation                  Result
=========================== ====================================================
Memory BIST, good SRAMs     ``bist_done`` 2,577 ``clk_core`` cycles (18.812 us)
                            after ``bist_mode``, ``bist_fail`` 0, fail map 0000
Memory BIST, stuck bits     a stuck bit in each of the nine SRAMs in turn sets
                            exactly its bit of ``BIST_FAIL_MAP`` (0001 to 0080
                            and 8000)
BIST mutants                four changes to the collars and the flush, each
                            caught
Scan shift                  four chains of 2,753, 2,753, 2,753 and 2,752 flops
                            with five lockup latches shift their full length
                            at 20 MHz with 0 bits wrong
Scan capture                one capture on each clock: 3,047 of 10,512
                            ``clk_core`` flops, 22 of 409 ``smp_clk`` flops and
                            23 of 90 ``spi_sclk`` flops changed, 0 unknown, the
                            other clocks' flops kept; 11,077 tester cycles
Four-state run              1,243 symbols, 18,743 output checks and 12 reads
                            without an unknown level, on the RTL and the netlist
=========================== ====================================================

What failed or went unchecked
-----------------------------

- The clock-tree test failed in the release run itself, and passed only in a
  later run on the same layout with its plants resized.
- The worst current density is a VSS Metal1 rail in the hub's bottom row at
  84.0% of the allowed, with less headroom than the 128-tap level's 57.4%.
- 42 of the input FIFO's 59 pair registers still take their data through hold
  cells. The delayed sample clock removed the sample-to-core misses in
  ``shift`` that caused them, and the cells now come from the repair's margins
  after routing. They did not limit the timing with fill.
- The worst setup path with fill at both levels runs from a collar's one BIST
  pattern register through a long chain of buffers to the 64 ``A_BIST_DIN``
  pins of its SRAM, where the fill adds about 0.4 ns of arrival.
- Sign-off's ``clock_skew_ns`` figure reads 0.700 ns, against the 0.283 ns of
  the project's clock-tree check over the core clock's sinks. Which clock and
  sinks set it was not traced.
- The rtl check rests 836 of 35,262 compare points on random cycles at 192
  taps, and 669 of 29,144 at 128 taps, rather than on a proof.
- The tree builder's skew bound is passed with an option that the open tool's
  command does not have.

The hook move's difference at 192 taps
--------------------------------------

The tool hooks (commits 7cbca91 and 2802642) and the supply pad names (commit
5eb0dfe) left the final DEFs of 8e3e2fb and of the later tree different by a
number of sorted lines, which were read line by line at 128 taps only. At 192
taps both trees were rebuilt on 2026-12-22 at six threads: commit 8e3e2fb
(run hooks-192-8e3e2fb, final DEF 00f2fbe4594d) and commit fb95bda (final DEF
f03ab64e6648). With the supply pad names of 8e3e2fb mapped to the new ones
(``*_west_N`` and ``*_south_N`` swapped), the sorted DEFs differ in 24 lines,
and every one was read:

- 16 lines of the ``VDD`` and ``VSS`` pins' ``PORT`` blocks (12 ``FIXED``
  lines and 4 TopMetal2 rectangles): the ports come in another order, so
  another port ends each pin with ``;`` and the points and relative
  rectangles are written from other origins. Read as absolute shapes, each
  pin's shapes are equal as sets (111 on VDD and 112 on VSS);
- 8 lines of the ``VDD`` and ``VSS`` net statements: the first line of each,
  which lists the bond pads in name order, and the wrapped lines that name a
  bond pad.

No cell, placement, wire or via differs, so at 192 taps too the hooks and the
names changed only the order that follows from the names. The earlier count of
39 lines came from another pair of builds, which are lost with the machine's
cache.

Record run of 4a7d059 (not a clean pass)
----------------------------------------

A clean clone of commit 4a7d059 with ``build/`` linked to an empty cache folder
ran ``make signoff-record THREADS=6 JOBS=12`` (84 minutes) and then ``make
FB_TAPS=192 release JOBS=12``. Both levels' final DEFs came out equal to the
layouts of runs layout-fix-128 and layout-fix-192 (de845ca1c49b and
9ca5c1cddea2).

=================================== ============================ ============================
Figure                              192 taps (record-4a7d059)    128 taps (record-4a7d059-128)
=================================== ============================ ============================
Sign-off                            SIGNOFF PASS, 29 checks      SIGNOFF PASS, 29 checks
Project checks                      16 of 18: power-report and   17 of 18: power-report failed
                                    fill-timing failed
Setup, hold (ns)                    +0.735, +0.060               +0.440, +0.046
Setup, hold with fill (ns)          +0.229, +0.064               +0.079, +0.065
Core clock skew, clock-tree check   0.287 ns (limit 0.35)        0.332 ns (limit 0.6)
Sign-off's clock_skew_ns            0.700 ns (smp_clk)           0.671 ns
Power at peak, counted SRAMs        179.48 mW                    154.72 mW
Static drop (worst rail)            1.026%                       0.985%
Droop, SRAM strips                  59.4 mV                      56.6 mV
Utilization over the L              54.2%                        52.7%
=================================== ============================ ============================

Against run release-2.0 the power moved by the counted SRAM power (section SRAM
access power of the power-integrity guide), and the 192-tap setup slack from
+0.376 to +0.735 ns with the new routing of the strips. The 128-tap hold slack
fell from +0.093 to +0.046 ns (worst path ``u_core.g_fb[0]``'s BIST pattern
register into its SRAM), with one site of repair band in the strips instead of
two; it still passes.

What failed:

1. ``power-report`` at both levels: the make default named the runs
   release-2.0 and release-2.0-128, which the run table holds with run
   release-2.0's slack, and the report refuses a run whose table row gives
   other figures. Commit 4aca835 names a run of the tree record-COMMIT.
2. ``fill-timing`` at 192 taps: with the GDS fill drawn in, five ``A_BIST_DIN``
   pins of ``u_core.g_ff[0]``'s SRAM reach 0.610 ns of slew against 0.595 ns
   at the slow corner, in all three modes. The repair after routing now keeps
   a fifth of the slew limit for the fill (``eco_slew_margin``), as it keeps a
   quarter of the capacitance limit.

After the second change both levels were rebuilt (commit c2594d4: final DEFs
7e24384fa559 at 128 taps and c2cb10f14d09 at 192). On the 192-tap layout the
project's timing check with fill, run alone with its own run without fill
(fill-timing-192-c2594d4), passes every timing check with the fill drawn in,
slew included: setup +0.393 ns without fill and +0.174 ns with it, hold
+0.060 and +0.064 ns. The repair's larger slew margin took the setup slack
without fill from +0.735 back to +0.393 ns. No other check was run on the
rebuilt layouts.

The release bars that followed in the same clone (``make FB_TAPS=192 release``,
record-4a7d059-bars) gave SIGNOFF PASS with 30 checks, the record check among
them.

Release 2.0 is therefore still not signed off in one clean run.
