Trunk width and north-west decap at 128 taps
============================================

The record run of 3f5b3a5 (record-3f5b3a5-128) signed off the 128-tap layout
of the repaired RTL, but its clock-tree check failed on two clock-trunk pieces
under twice the minimum width, and its north-west arm held 1.01 times its
decap need against the plan's 1.1. Every run below was made on this machine
on 2026-12-23, layouts at six threads. Layouts are named by their final DEF's
checksum (first 12 digits of sha256).

Clock trunk jog
---------------

The check reads::

    clock-tree: trunk width FAIL, 2 of 9533 segments of 773 ruled nets under twice the minimum width, first on clknet_2_0_0__028_ in Metal3, 0 ruled nets unrouted

``make route`` of 3f5b3a5 rebuilt the same final DEF (56a04a79aa51), and the
jog was already in the routed DEF before the repair after routing::

    NEW Metal4 ( 1028160 756000 ) ( * 756840 )
    NEW Metal3 ( 1047840 756605 ) ( * 756840 )
    NEW Metal3 TAPER ( 1047840 756000 ) ( * 756605 )
    NEW Metal3 TAPER ( 1047710 756000 ) ( 1047840 * )
    NEW Metal3 ( 1028160 756000 ) ( 1047710 * )

The net runs east on the Metal3 track at y = 756.84 um. A signal wire of FF
slice 0 (``_01120_``) holds that track from x = 1,041.98 to 1,046.98 um, so
the trunk leaves it at x = 1,028.16 um for the track at y = 756.00 um. That
track lies on the VSS rail of a row, and the TopMetal1 strap at x = 1,048.32
to 1,052.32 um reaches the rail there through a via stack whose landings fill
Metal2 to Metal5 from x = 1,048.33 um. The trunk must turn back up before the
stack, between the signal wire's via (right edge at 1,047.025 um) and the
landing. A full-width jog centred on the last track, x = 1,047.84 um, leaves
0.29 um to the landing, and the rule asked for 0.42 um, twice the Metal3
spacing. No track gives both spacings, and the router drew the jog tapered, at
the layer's default 0.2 um. route-16 met the same shortage beside the Metal5
landings and took the clocks off Metal5.

The requirement asks for twice the minimum width only. The rule
``clock_trunk`` now keeps each layer's own spacing (``flow/cts.tcl``), at which
the full-width jog fits with 0.08 um to spare.

========== ===================================================== =======================
Run        What was run                                          Trunk segments under
                                                                 twice the minimum
========== ===================================================== =======================
route-128q the routing stage on the same tree with the 773 ruled 2 of 9,531 (routed DEF
           nets routed ahead of every other net, an option of    22a0e63e69da, equal to
           the router's own                                      the flow's)
route-128r the tree stage and the routing stage again, the rule  0 of 9,501
           at twice the width and the layers' own spacing
========== ===================================================== =======================

Routing the trunks first changed no wire, so the order of the nets was not the
cause. In route-128r the net routes without a wrong-way jog, and setup after
extraction moved from +0.921 to +0.930 ns at the slow corner, hold from +0.179
to +0.177 ns. Both figures come from the flow's extraction of the routed
database.

North-west arm decap
--------------------

The arm's need comes from the charge that its logic draws in the first
nanosecond of a cycle, less what its own cells hold. ``signoff run --only
power,ir`` on the record layout (power-128r) and the budget of
``scripts/decap_droop.py`` on it gave each region's need for the repaired RTL.
The needs before are those of run power-fix-128, before the repairs:

=============== ================= ================= =========== ===========
Region          Charge per cycle  Need, before      Need, now   Target, now
=============== ================= ================= =========== ===========
Hub             72.2 pC           0.270 nF          0.285 nF    0.320 nF
North-west arm  50.1 pC           0.193 nF          0.223 nF    0.250 nF
South-east arm  28.0 pC           0.094 nF          0.093 nF    0.140 nF
SRAM strips     366.6 pC          1.289 nF          1.322 nF    1.418 nF
=============== ================= ================= =========== ===========

The arm's charge rose from 46.1 to 50.1 pC with the 78 delay flops of the step
settings in ``dfe_step_ctrl``, and its cells' own capacitance fell from 0.061
to 0.056 nF. The flow still placed the target of release 1.1's need there,
0.226 nF. ``flow/settings.tcl`` now takes every 128-tap need from power-128r,
and each target is a tenth over its need rounded up to the next 0.01 nF. The
south-east arm keeps its earlier target, which is higher, and the SRAM strips
stay at what their rows hold (listed in ``tb/pending``).

Layouts
-------

``make layouts THREADS=6`` with both changes laid out both levels again, since
the trunk rule is the same at both. ``make clock-tree`` there ran on the
check's own extraction.

=================== =================================== ====================================
Item                trunk-128a (c00fc9207cf7)           trunk-192a (624283cfe2d6)
=================== =================================== ====================================
Trunk segments      0 of 9,503 under twice the minimum  0 of 11,409
Skew, insertion     0.325 ns, 2.502 ns                  0.317 ns, 2.745 ns
Setup, hold (flow)  +0.890 ns, +0.072 ns                +0.831 ns, +0.045 ns
North-west decap    0.250 nF for 0.223 nF, 1.12 times   0.197 nF for 0.164 nF, unchanged
Droop, worst        56.7 mV (SRAM strips), arm 54.8 mV  not run on this layout
=================== =================================== ====================================

The 128-tap droop comes from ``signoff run --only power,ir`` on that layout
(power-128s, 156.55 mW) and ``scripts/decap_droop.py``.

Sign-off does not judge crosstalk, and none was run. The trunks now stand
0.21 um from their neighbours on Metal2 to Metal4 where they stood 0.42 um.

Record run of 041353a
---------------------

A clean clone of 041353a with an empty ``build/`` ran ``make signoff-record
THREADS=6 JOBS=12`` (runs record-041353a and record-041353a-128). Both final
DEFs equal trunk-128a's and trunk-192a's (c00fc9207cf7, 624283cfe2d6).

=================== =============================== ===============================
Item                record-3f5b3a5-128              record-041353a-128
=================== =============================== ===============================
Sign-off            SIGNOFF PASS, 29 checks         SIGNOFF PASS, 29 checks
Own checks          17 of 18, clock-tree failed     18 of 18
Trunk segments      2 of 9,533 under twice minimum  0 of 9,503
Skew, insertion     0.335 ns, 2.466 ns              0.327 ns, 2.460 ns
Setup, hold         +0.860 ns, +0.092 ns            +0.890 ns, +0.096 ns
With fill           +0.698 ns, +0.096 ns            +0.699 ns, +0.099 ns
Power, drop         156.56 mW, 1.10%                156.55 mW, 1.10%
North-west decap    0.226 nF, 1.01 times the need   0.250 nF, 1.12 times
Droop, worst        59.4 mV (north-west arm)        56.7 mV (SRAM strips)
=================== =============================== ===============================

At 192 taps the run gave SIGNOFF PASS with 29 checks and 18 of 18 own checks:
0 of 11,409 trunk segments under twice the minimum, skew 0.279 ns, insertion
2.670 ns, setup +0.821 ns and hold +0.067 ns (record-3f5b3a5: +0.754 and
+0.055 ns), +0.707 ns and +0.077 ns with the fill, 177.89 mW, and current density at 82.0% of
the allowed (80.1% before). The clock-tree check reads::

    clock-tree: trunk width PASS, 0 of 9503 segments of 773 ruled nets under twice the minimum width, 0 ruled nets unrouted

The release bars were not run on this tree.
