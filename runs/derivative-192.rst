Derivative at 192 taps: trial netlist and first full pass
=========================================================

The derivative ``moorcroft_dfe_192`` is the same RTL at ``FB_TAPS`` = 192, with
six FB slices and nine SRAMs, built by ``make FB_TAPS=192`` into ``build/192``.
This record gives the runs that took it from its first synthesis through a
first full pass to a routed, sealed and filled GDS, the one RTL change that
they called for, the whole sign-off of the level, and the own checks on its
layout. Its plan and the review of that plan are in the specification (section
Derivative at 192 feedback taps) and the design review (same section).

Runs
----

====================== ======== ==================================================
Run                    Finished Result
====================== ======== ==================================================
synth-192-01           20:36    64,111 logic cells, worst slack -1.30 ns before
                                placement and repair (an FF slice multiplier)
place-192a             20:47    placed setup +0.447 ns at the slow corner after
                                repair, 50.7% over the L
route-192a             21:00    0 router violations, setup +0.315 ns and hold
                                +0.086 ns after the repair on sign-off's
                                extraction; clock tree 2.372 ns and 0.350 ns
synth-192-02           21:03    step floor of 3 at 192 taps: 63,935 logic cells
route-192b             21:10    stopped by the flow: the global router dropped the
                                trunk rule on 17 clock nets
route-192c             21:30    ``dfe_combine`` in the notch band: placed setup
                                +1.122 ns, 0 router violations, setup +0.301 ns
                                and hold +0.098 ns after the repair
signoff-192-00         21:42    whole sign-off of route-192c, stopped after the
                                power and ir checks failed on the workload's name
budget-192             21:56    ``--only power,ir`` on route-192c: 163.3 mW,
                                0.94% drop; the decap budget from it
route-192d             22:09    band counted into the outline, decap by cell
                                centre to the new budget: placed +1.111 ns, 0
                                router violations, setup +0.254 ns and hold
                                +0.100 ns after the repair
signoff-192-01         23:00    whole sign-off of route-192d: SIGNOFF PASS, 30
                                checks
signoff-192-02         00:43    the same again: SIGNOFF PASS, 31 checks with the
                                record check
====================== ======== ==================================================

Trial netlist
-------------

Synthesis at 192 taps with the 137 MHz core clock counts the cells by unit from
their instance names, as for the 128-tap die. The count of route-192c's
netlist (synth-192-02) is 63,935 logic cells without buffers and ties, 1.9%
under the corrected estimate of 65,163 and 49% of the level's ceiling of
130,000:

=========================== ========= ========= =========
Unit                        128 taps  192 taps  Registers
                            (rel 1.2) (192-02)  at 192
=========================== ========= ========= =========
FB slices                   23,404    35,335    5,466
FF slices (2)               18,618    18,612    2,914
``dfe_combine``             3,211     3,507     814
Input FIFO                  1,606     1,624     449
Output FIFO                 1,288     1,283     328
``dfe_regs``                909       910       278
``dfe_sequencer``           786       813       234
``dfe_step_ctrl``           615       660       111
Capture                     563       566       254
``dfe_spi``                 283       281       90
BIST controller             266       277       67
Synchronizers and top level 67        67        6
Whole die                   51,616    63,935    11,011
=========================== ========= ========= =========

The floorplan script derived the outline from this netlist at 54% over the L
after the clock tree and repair, with decap left out: die 2,801.28 by
3,144.96 um, an L of 3,516,525 um2 whose arms are 1,000.32 um wide, and the
northeast quarter empty. The height comes from the area (2,340 um), not from
the tallest SRAM stack (2,067 um).

Placed timing
-------------

Placed at the slow corner with scan flops, clock gates, 5% OCV and the setup
uncertainty, place-192a reached -0.257 ns after design repair and +0.447 ns
after timing repair, against the 5% bound of -0.365 ns. No long path called for
an RTL change, so the 12-cycle slot, the look-ahead select and slice and the
decision recursion stand as they are. The worst paths before repair were in the
multipliers and updates of the slices, the same kind as at 128 taps.

RTL change: the step floor at 192 taps
--------------------------------------

The model's acquisition study at 192 taps (``python3 model/convergence.py
--taps 192``) showed that a step shift of 2 no longer settles on the
heavy-multipath channel. With ``THRESH0`` = 0 (the workload's setting) the MER
after acquisition was 2.9 dB, and with ``STEP_FIXED`` = 2 the stream never
locked (6.4 dB). Shift 3 locked at symbol 40,968. An update moves the output in
proportion to the taps of its quarter, 48 FB taps at 192 against 32 at 128, so
the loop gain at one shift rises (about 1.35 times, with the FF taps counted). ``dfe_step_ctrl`` now
applies a floor of 3 above six regions and keeps 2 at 128 taps. The 128-tap
netlist is unchanged byte for byte against release 1.2's. The model, the 192-tap
cases and the bench follow the same rule, and the specification gives the
192-tap acquisition table (section Acquisition on multipath).

First full pass
---------------

route-192a, on synth-192-01, routed with no violation and passed the clock-tree
check on sign-off's extraction of the routed layout (insertion 2.372 ns, skew
0.350 ns, latest sink a register). It was kept as a reference, since its
netlist predates the step floor.

route-192b, on synth-192-02, stopped at the flow's check for clock trunks
routed without their rule::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_u_core_u_combine__0003_
    [INFO GRT-9010] 50 gcell edges exceed the adjusted capacity by 51 tracks; all have free tracks.
    flow: a clock trunk was routed without its rule

The congestion report put every over-full gcell at x = 1,397 to 1,455 um,
y = 828 to 842 um, the west end of the 40 um gap between the south-east arm's
two SRAM pairs, and nearly every net there belonged to ``dfe_combine``. The
unit had no region. In route-192a the placer had left it in the band between
the south-east SRAMs and the notch, and in route-192b it split it between that
band and the hub's south-east corner (1,175 of its 3,577 cells in the 200 um
square at (1,200, 600) um), from where its wires to the south-east slices took
the gap. The floorplan now gives ``dfe_combine`` a region in that band, from
the top of the south-east stack to the notch (147 um, of which 146 um is needed
at the channel density). route-192c then placed at +1.122 ns, routed with 0
violations and no dropped rule, and closed at +0.301 ns setup and +0.098 ns
hold after the repair on sign-off's extraction.

======================================== =============== ===============
Figure                                   route-192a      route-192c
======================================== =============== ===============
Placed setup after repair                +0.447 ns       +1.122 ns
Setup at global route after repair       +0.750 ns       +0.256 ns
Setup, own extraction of the routing     +0.727 ns       +0.127 ns
Setup and hold after the repair on       +0.315 ns,      +0.301 ns,
sign-off's extraction                    +0.086 ns       +0.098 ns
Wire length                              4,994,558 um    4,944,933 um
Router violations                        0               0
Decap cells                              71,972          68,813
======================================== =============== ===============

Two faults of release 1.2's flow were mended before these runs. The detailed
router's antenna repair had removed the decap cell ``decap_14319`` to place a
diode on its site, without a message. The decap cells are now kept under
dont_touch once wired, and the routing stage fails when the count after
routing differs from the count placed. Rerun on release 1.2's clock-tree
database, the count held at 55,148. Release 1.2's lockup latch
``scan_lockup_3_1`` was clocked below a clock gate of the capture unit, where
the tree stage could not lift it. The stitching stage now clocks each latch
from above the gates, and the tree stage gives a core-clock latch a leaf buffer
of its own. On release 1.2's placement the core clock's skew at the tree stage
fell from 0.376 to 0.184 ns.

The first whole sign-off of route-192c stopped on two checks that could not
run::

    ERROR power        0 of 1 items passed, 178 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases_192, ...

The derivative's bench runs then named their case folder, so no run was called
``test=workload``. The case folder now follows the feedback length in the
testbench, and the runs carry the same names as at 128 taps. The whole run was
stopped there, because a review of the ``dfe_combine`` band (design review,
section Derivative: dfe_combine's band) showed two faults that change the
layout:

* the band had 1.4 um over the unit's need, so a unit 1% larger would have
  stopped the floorplan (C-1); and
* the SRAM strips held 1.05 times their decap need by the placing script's
  count, and less by the droop check's, which counts a cell in the region of
  its centre (C-2).

``signoff run ... --only power,ir`` on route-192c (budget-192) gave the
derivative's own peak-workload figures, 163.3 mW and 0.94% of static drop on
VDD, and ``make FB_TAPS=192 decap-budget`` drew the budget from it:

============== ======= ====== ============ =========== ========== =========
Region         Cells   Decaps Charge in    Intrinsic   Need (nF)  Target
                              1 ns above   (nF)                   (nF)
                              average (pC)
============== ======= ====== ============ =========== ========== =========
Hub            14,905  10,382 23.3         0.095       0.293      0.352
North-west arm 11,091  9,334  21.7         0.087       0.275      0.330
South-east arm 8,268   8,641  10.6         0.051       0.126      0.151
SRAM strips    49,924  40,456 108.7        0.425       1.387      1.664
============== ======= ====== ============ =========== ========== =========

route-192d counts the band's height into the south-east stack, which makes the
core 30.24 um taller, and places decap cell by cell in the region of each
cell's centre, to targets a fifth over these needs:

======================================== =============== ===============
Figure                                   route-192c      route-192d
======================================== =============== ===============
Core height, die height                  2,343.60 um,    2,373.84 um,
                                         3,144.96 um     3,175.20 um
Notch band, need                         147 um, 146 um  163 um, 146 um
Placed setup after repair                +1.122 ns       +1.111 ns
Setup, own extraction of the routing     +0.127 ns       +0.189 ns
Setup and hold after the repair on       +0.301 ns,      +0.254 ns,
sign-off's extraction                    +0.098 ns       +0.100 ns
Utilization over the L, routed           53.2%           52.6%
Decap in hub, north-west, south-east,    0.355, 0.276,   0.352, 0.330,
strips (placing script's count, nF)      0.226, 1.449    0.151, 1.426
Router violations                        0               0
======================================== =============== ===============

The hub, the north-west arm and the south-east arm reached their targets. The
strips stopped at 1.426 nF, 1.03 times their need of 1.387 nF, because the free
rows within 120 um of the SRAMs ran out beside the band of two sites kept for
the repair. The outline follows from 54% without decap, as the specification
requires, and the slices fill the strips at their channel density, so the
strips cannot hold a fifth more within this outline. This is open for the
derivative's closure (see below).

Sign-off of route-192d
----------------------

The whole ``signoff run`` of ``moorcroft_dfe_192`` (signoff-192-01) ran on
route-192d in the working tree of commit ``a8233fe`` from 22:10 to 23:00, with
``--record`` and its output in ``build/192/signoff``, as ``make FB_TAPS=192
signoff-record`` runs it. Every mode (func, shift, bist) was timed at the slow,
typical and fast corners::

    PASS  slack        60 of 60 items passed, 324 s
    PASS  frozen       4 of 4 items passed, 393 s
    PASS  power        5 of 5 items passed, 781 s
    PASS  gatesim      22 of 22 items passed, 831 s
    PASS  ir           2 of 2 items passed, 1509 s
    PASS  mutants      2 of 2 items passed, 2046 s
    PASS  drc          3 of 3 items passed, 2362 s
            note: not counted: 837 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  rtl          7 of 7 items passed, 2543 s
            note: not a full proof: 836 of 35262 compare points rest on 20000 random cycles (...)
    PASS  lvs          26 of 26 items passed, 2953 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS moorcroft_dfe_192: 30 passed; not applicable: rebuilt, levels, faults, record

Its main figures: setup +0.285 ns (slow), hold +0.099 ns (fast), 163.2 mW at
the peak workload, static drop 1.16% on VDD and 0.75% on VSS at peak, 63,935
logic cells, 0 router violations, die 8,894,624 um2 against the goal of
8,894,700 um2, lines 98.98% and branches 98.27%, mutants 26 of 30 and 15 of 20.
The nine survivors are the eight of the 128-tap level and one of FB slice 4's
SRAM wrapper, which the test plan explains. The figures are in
``runs/signoff.csv``. The kit's extra DRC rules were not run, as the
configuration leaves them out on a design of this size.

The folder of this run was later emptied by ``make -n FB_TAPS=192
results-192``: make runs a recipe line that calls ``$(MAKE)`` even with ``-n``,
and the sign-off recipe ran the sign-off on that same line. The run's output
as printed is kept in its log, and the whole run was started again on the same
layout as signoff-192-02 to restore the folder. It gave SIGNOFF PASS with 31
checks in 43 minutes, the record check against signoff-192-01's figures among
them, with the same setup, hold, power and drop. The sign-off recipe now runs
the sign-off on a line of its own.

Own checks on route-192d
------------------------

``make FB_TAPS=192 signoff-checks THREADS=8 JOBS=8 POWER_RUN=signoff-192-01``
ran the 17 own checks on the signed-off layout:

===================== ======== ==================================================
Check                 Result   Figures
===================== ======== ==================================================
check-routed          pass     52.6% over the L (hub 49.3%, north-west 47.4%,
                               south-east 60.9%); corridor at 20% of its tracks
ring-check            pass     150 ring pads on their sides in release 1.2's
                               order
ring-check-test       pass     two swapped east-side pads caught
clock-tree            pass     insertion 2.844 ns, skew 0.451 ns over 10,531
                               sinks, 0 of 12,155 trunk segments narrow
clock-tree-test       fail,    the pad plant could not be written: two wires
                      then     meet at the pad pin; after the plant was mended,
                      pass     every planted fault is caught
droop                 pass     52.9, 52.9, 54.0 and 58.2 mV against 60 mV
droop-test            pass     the layout without decap misses the target
scan-sim              pass     chains of 2,753, 2,753, 2,753 and 2,752 flops,
                               11,077 tester cycles, capture on every clock
bist-netlist          pass     good SRAMs, then a stuck bit in each of the nine
bist-mutants          pass     four changes caught
xcheck                pass     RTL and final netlist
current-density       pass     worst Metal1 rail at 68.5% of the allowed
worst-paths           pass     worst setup +0.284 ns, from the output FIFO's
                               handshake through the sequencer to the input FIFO
views, views-check    pass     GDS, LEF, Liberty, netlist, SPEF and SDC
power-report          pass     every limit of the power-integrity guide
fill-timing           fail     with the GDS fill drawn in as grounded metal,
                               setup -0.006 ns at the slow corner in func and
                               bist (+0.285 ns without, -0.292 ns); hold +0.101
                               ns
===================== ======== ==================================================

The clock tree's sinks by kind, on sign-off's extraction: registers 2.490 to
2.844 ns, SRAM pins 2.393 to 2.590 ns, the lockup latch ``scan_lockup_3_1`` at
2.544 ns and the clock gates 1.744 to 2.355 ns. The latch now sits inside the
registers' range, clocked above the capture unit's gates. The skew of 0.451 ns
runs from the capture SRAM's BIST clock pin to a capture read register, so the
tree keeps 0.149 ns of margin to the limit, less than release 1.1's 0.292 ns.

Release 1.2 rebuilt
-------------------

``make release-1.2-rebuild JOBS=4`` extracted the tree of commit ``bed47bb``,
whose clean clone made release 1.2's record run, into
``build/release_1_2/src`` and built it from synthesis to the GDS at eight
threads in 14 minutes::

    releases: release 1.2 final DEF 4e936a135dd9 as recorded

The mainline's own 128-tap netlist is still release 1.2's byte for byte, since
the step floor changes only above six regions, but the flow changes of this
record move its layout, so the mainline's 128-tap build is no longer release
1.2.

What failed or went unchecked
-----------------------------

* route-192b stopped on the trunk rule, and signoff-192-00 on the workload's
  name; both are described above.
* The timing with the fill drawn in fails by 6 ps at the slow corner. The
  metal fill adds 9.1% of net capacitance (median +4.9% a net) and costs 0.29
  ns of setup. The repair after routing keeps a margin of 0.3 ns for it, but
  reached only 0.254 ns on route-192d, on paths from the output FIFO's
  handshake through the sequencer to the input FIFO's pair registers, which
  also carry hold cells. This is the first repair for the derivative's closure.
* The SRAM strips keep 1.04 times their decap need on the final layout, short
  of the tenth of headroom of the plan. The hub and both arms keep 1.15 to 1.18
  times theirs.
* The utilization over the L is 52.6% against the 54% target, since the
  south-east stack with ``dfe_combine``'s band sets the core's height.
* The core clock's skew of 0.451 ns keeps less margin than release 1.1's.
* The clock-tree test failed once on the derivative's layout, because its pad
  plant needed a single wire at the pad pin; it passes after the plant was
  mended. The 128-tap clock-tree test was not rerun after that change, which
  leaves its single-wire case as it was.
* The kit's extra DRC rules were not run on the derivative. The grid's TopVia2
  arrays under the supply bond pads that fail them on release 1.2 are drawn
  the same way here.
* No 128-tap layout was built with this record's flow changes, and the
  mainline's 128-tap own checks were not rerun on one.
* The step floor of 3 at 160 and 224 taps rests on the model alone.
* Sign-off's rtl check rests 836 of 35,262 compare points on random cycles.
