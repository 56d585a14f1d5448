release-1.2: decap, ECO 1 in the RTL, and the rebuild of releases 1.0 and 1.1
==============================================================================

Release 1.2 is a new layout of the die with release 1.1's function, ECO 1's
step floor synthesized from the RTL, the ``ID`` value 0xDF12 and decoupling
cells placed by the budget of the power-integrity guide (section Decoupling
capacitance). This record gives the runs that decided it: the rebuild of
releases 1.0 and 1.1, the decap plan and its review, the first layout and the
cause of its clock-tree miss, the clean rebuild that signed off release 1.2,
and the run of the kit's extra DRC rules.

Runs
----

=================================== ======== ===============================================
Run                                 Finished Result
=================================== ======== ===============================================
Release 1.0 and 1.1 rebuilt         16:34    ``make release-1.1-rebuild`` from commit
(``make release-1.1-rebuild``)               ``89c4b82``'s tree: final DEFs ``7152a02b7d31``
                                             and ``c93ff542d493`` as recorded, release 1.1
                                             SIGNOFF PASS with 30 checks, in 69 minutes
First release 1.2 layout            16:08    decap placed by plan, 0 router violations; the
(route-12a)                                  clock-tree check failed skew (0.786 ns) on the
                                             check's own extraction
Second layout, trees of buffers     16:26    the clock-tree check passes (0.528 ns, own
and inverters (route-12b)                    extraction)
Kit's extra DRC rules, first run    19:34    SIGNOFF FAIL: the full deck with the extra
                                             rules did not finish in 180 minutes
Kit's extra DRC rules, second run   --       started 19:35 with patience 8, running when
                                             this record was written
Clean clone of ``bed47bb``,         17:52    SIGNOFF PASS, 30 checks; 17 of 17 own checks
``make signoff-record``                      pass; 77 minutes
``make release`` in that clone      18:35    SIGNOFF PASS on the release bars, 31 checks
                                             with the record check, in 42 minutes
CI on a clean clone of ``bed47bb``  17:51    12 of 12 steps in 12.6 minutes
CI on a clean clone of ``94c2d48``  20:01    12 of 12 steps in 11.6 minutes
=================================== ======== ===============================================

Releases 1.0 and 1.1
--------------------

ECO 1's patches and patch stage left the mainline with release 1.2, so both
older releases are rebuilt from the tree of the commit that signed off release
1.1. ``make release-1.1-rebuild JOBS=12`` extracted that tree into
``build/releases_1_0_1_1/`` with ``git archive``, built release 1.0 from
synthesis to the GDS (final DEF at 15:35), built ECO 1 on it (15:47) and ran
release 1.1's whole sign-off (16:34)::

    releases: release 1.0 final DEF 7152a02b7d31 as recorded
    releases: release 1.1 final DEF c93ff542d493 as recorded
    SIGNOFF PASS moorcroft_dfe_step_floor: 30 passed; not applicable: lock, rebuilt, levels, faults

Sign-off's figures equal those of release 1.1's record: setup +0.452 ns, hold
+0.097 ns, 144.3 mW, 0.864% drop, 20 cells added and 57 nets rerouted. The lock
check is not applicable in the extracted tree, which has no lock beside it.
``make decap-budget`` on that run's power, activity and extraction wrote
the budget table of the power-integrity guide with no change from the budget drawn before the
layout run.

Decap plan and its review
-------------------------

The budget, the regions, the placement script, the band of free sites and the
frozen table were written before the first layout run with decap and read by
a reviewer who took no part in them. The reviewer replayed the placement
rules on release 1.1's layout and recomputed the budget. Its six findings and
their fixes are rows R12-D1 to R12-D6 of the design review. The two major ones
changed the plan: the SRAM strips could not hold their target once the
blockages were counted, so the strips were widened from 100 to 120 um around
each SRAM and every region was given a tenth over its need in place of a
fifth.

One routing stage was started before the review and stopped at the place
where the decap script is read, since the script was held back until the
review ended. Its global routes were discarded.

First layout: a tree of buffers only
------------------------------------

The first layout (route-12a) placed 55,148 decap cells and routed with no
violation, but the clock-tree check failed on the check's own extraction::

    clock-tree: insertion PASS, 3.329 ns from the pad at u_core.u_capture.packed_symbols[16]$_DFF_PN0_/CLK (register), limit 3.5 ns
    clock-tree: skew FAIL, 0.786 ns over 8651 registers, latches and SRAM pins, ... limit 0.6 ns

The tree stage's log differed from release 1.0's in one message: for this
netlist, the tree builder chose to keep to the buffer family and said that it
added 26% to the latency. Release 1.0's tree mixed buffers and inverters
(1,330 inverters among 1,906 tree cells), and release 1.2's first tree had
none. Neither the new frozen table nor the new settings caused the choice:
the tree stage run again from the same scan-stitched database with each of
them taken out gave the same message. The tree stage now names buffers and
inverters of every drive. The second layout (route-12b) then gave:

============================ ============ ============ ==============
Core clock, slow corner      route-12a    route-12b    release 1.1
============================ ============ ============ ==============
Insertion, tree stage        2.006 to     1.400 to     1.224 to
                             2.461 ns     1.782 ns     1.823 ns
Insertion, routed (check)    3.329 ns     2.651 ns     2.469 ns
Skew, routed (check)         0.786 ns     0.528 ns     0.327 ns
============================ ============ ============ ==============

Release 1.1 keeps release 1.0's tree, whose tree-stage figures come from
release 1.0's log. The check's figures in this table are on its own
extraction. On sign-off's extraction of the signed-off layout it reads
2.609 ns and 0.523 ns.

Release 1.2 sign-off
--------------------

A clean clone of commit ``bed47bb`` with ``build/`` linked to an empty cache
folder ran ``make signoff-record JOBS=12 THREADS=8`` from 16:35. Synthesis
ended at 16:36, placement at 16:38, the tree at 16:40, routing at 16:41, the
repair on sign-off's extraction at 16:46 and the GDS at 16:48. The routing
stage's decap report::

    decap: 12765 free runs of at least 1.92 um beside a band of 2 sites
    decap: hub          9628 cells 0.314 nF (target 0.314 nF, need 0.285 nF)
    decap: north-west   6787 cells 0.226 nF (target 0.226 nF, need 0.205 nF)
    decap: south-east   4308 cells 0.140 nF (target 0.140 nF, need 0.127 nF)
    decap: sram        34425 cells 1.168 nF (target 1.168 nF, need 1.062 nF)

The repair on sign-off's extraction resized or added 159 cells and routed 51
nets again; the decap stayed in place. The final DEF (sha256
``4e936a135dd9``) is the same as the one the working checkout built with the
same settings. The whole sign-off ended at 17:34::

    PASS  frozen       4 of 4 items passed, 474 s
    PASS  ir           2 of 2 items passed, 1228 s
    PASS  lvs          26 of 26 items passed, 2416 s
    PASS  drc          3 of 3 items passed, 2725 s
    SIGNOFF PASS moorcroft_dfe: 30 passed; not applicable: rebuilt, levels, faults, record

and every own check passed by 17:52 (``signoff-checks: PASS, 17 checks``),
among them::

    clock-tree: skew PASS, 0.523 ns over 8651 registers, latches and SRAM pins, ... limit 0.6 ns
    clock-tree-test: PASS, every planted fault caught
    decap_droop: static drop at peak power 0.88% on VDD and 0.62% on VSS, 1.50% together (room left 2.0%)
    decap_droop: PASS
    droop-test: PASS, the layout without decap misses the target, and another layout is refused
    ring_def: PASS, 422 ring cells in place

Decap plan against its result
-----------------------------

The droop check counts a cell in the region of its centre, where the
placement script counted a run by its midpoint, so the figures differ a
little from the stage's report:

============== ========= ========== ========== ============= =========
Region         Need      Planned    Placed     Droop         Target
============== ========= ========== ========== ============= =========
Hub            0.285 nF  0.314 nF   0.300 nF   59.2 mV       60 mV
North-west arm 0.205 nF  0.226 nF   0.247 nF   50.2 mV       60 mV
South-east arm 0.127 nF  0.140 nF   0.143 nF   56.4 mV       60 mV
SRAM strips    1.062 nF  1.168 nF   1.157 nF   55.3 mV       60 mV
============== ========= ========== ========== ============= =========

The need in the first column is the budget's, from release 1.1. On release
1.2's own run the needs are 0.295, 0.198, 0.130 and 1.043 nF, so the hub's
tenth of headroom shrank to 2% by the new placement's charge and by cell
centres. The power-integrity guide gives the run's table (section Decoupling
capacitance).

Release 1.1 against release 1.2
-------------------------------

============================= ========================== ==========================
Figure                        Release 1.1                Release 1.2
============================= ========================== ==========================
Decap cells                   0                          55,147 (1.847 nF)
Droop: hub, north-west,       269.4, 288.4, 163.4,       59.2, 50.2, 56.4,
south-east, strips            260.8 mV                   55.3 mV
Leakage, total power          0.015 mW, 144.3 mW         0.056 mW, 144.1 mW
Static drop at peak           0.86% VDD, 0.62% VSS       0.88% VDD, 0.62% VSS
Worst current density         57.3% (Metal1 rail)        61.4% (Metal1 rail)
Setup, hold                   +0.452 ns, +0.097 ns       +0.535 ns, +0.097 ns
Setup with fill drawn in      +0.169 ns                  +0.169 ns
Core clock insertion, skew    2.419 ns, 0.308 ns         2.609 ns, 0.523 ns
(sign-off's extraction)
Wire length                   3,977,845 um               3,993,622 um
Router violations             0                          0
Logic cells                   51,727                     51,616
LVS instances                 184,608                    203,024
============================= ========================== ==========================

Release 1.1's droop figures are the same estimate on its layout, which has no
decap, and its clock figures are the check's on sign-off's extraction.

Extra DRC rules
---------------

``make extra-rules`` runs sign-off's DRC alone from a copy of the
configuration with ``[decks] extra_rules = true``. It read the GDS of the
working checkout, whose layout ``strmcmp`` finds equal to the clean clone's
GDS; both were streamed from the final DEF ``4e936a135dd9``, though the two
files' checksums differ.

The first run started at 16:33 and failed at 19:34, because the kit's full
deck with the extra and recommended rules (``sg13g2_maximal.drc``, flat, one
thread) had not finished when sign-off's time-out of 180 minutes ran out::

    ERROR drc          2 of 3 items passed, 11229 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra.log
    SIGNOFF FAIL extra_rules (not signed off): 0 passed; failed: drc

So the extra rules are not judged on release 1.2. The decks that did finish
in that run reported no marker in the front end, the wells and the density,
and 837 markers of one recommended rule in the back end, all at the 69 bond
pads:

============ ======= ==========================================================
Rule         Markers Where
============ ======= ==========================================================
Pad.fR_M2    465     at each bond pad's edge toward its I/O cell
Pad.fR_M3    69      one at each bond pad's edge toward its I/O cell
Pad.fR_M4    69      one at each bond pad's edge toward its I/O cell
Pad.fR_M5    69      one at each bond pad's edge toward its I/O cell
Pad.fR_TM1   69      one at each bond pad's edge toward its I/O cell
Pad.fR_TM2   96      at each bond pad's edge toward its I/O cell
============ ======= ==========================================================

Pad.fR asks, as a recommendation, that the metal leave a pad opening over at
least 7 um. The platform's bond pad abuts its I/O cell, so the pad's metal
meets the cell's about 4 um past the opening (the first marker lies at x
1,399.8 to 1,402.2 um, y 143 to 147 um). The shapes are those of the bond pad
and I/O cells, which sign-off takes as black boxes, and their place is the
ring's, which release 1.2 keeps by its frozen table. A fix would move the I/O
cells inward or the bond pads outward by at least 3 um and change the ring,
so it is left for the next revision.

A second run with ``patience = 8`` in the copy (480 minutes for the deck)
started at 19:35. The kit's deck was also started on the same checked GDS
outside sign-off, in its deep mode with eight threads, to find the extra
rules' markers sooner; that run is a diagnostic and no part of sign-off.
Neither had finished when this record was written.

Neither finished: the session stopped both before they gave a result
(extra-rules-02 in the run table).

Third run, with the deck in parts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make extra-rules EXTRA_RULES_PATIENCE=5 JOBS=4`` ran on the signed-off
run's own GDS (the clean clone's build of ``bed47bb``) from 20:23 to 22:11
(extra-rules-03). With four jobs, sign-off ran the kit's full deck in six parts
side by side, and the slowest part took 98 minutes. The deck ran to its end::

    FAIL  drc          3 of 5 items passed, 5889 s
            fail rule/Pad.gR: 1394 of 'Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40' at (858.04, 2566.61) in moorcroft_dfe, ...
            fail rule/Pad.kR: 8992 of 'TopVia2 under Pad not allowed (TopVia2 may be damaged during packaging process, we recommend not to use them below Passiv.)' at (860.00, 2622.56) in moorcroft_dfe, ...
            note: not counted: 837 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF FAIL extra_rules (not signed off): 0 passed; failed: drc

So the extra rules are judged on release 1.2, and they fail it on two
recommended rules of the pad openings. Sign-off's help on decks states how it
treats the kit's bond pad against its I/O cell: the Pad.fR markers lie inside
black boxes, where the platform's bond pad meets its I/O cell, and they are
noted and not counted. The 837 Pad.fR markers are therefore no failure of
release 1.2. No other rule of the front end, wells, density or back end marked
anything.

The Pad.gR and Pad.kR markers lie in the top cell, under the openings of the
bond pads of the supply pads. The power grid's script joins TopMetal1 and
TopMetal2 of each supply net wherever they overlap, and both layers of a supply
pad's bond pad carry the net, so the layout holds a 35 by 35 array of TopVia2
(``via6_7_70000_70000_35_35_1960_1960``, 70 by 70 um) in the supply's special
wiring under each of the 12 bond pads of the core supply pads, on their
pins (for example at (1,660, 105) um on the south side). TopVia2 below the
passivation opening is what Pad.kR advises against, and the array's edge cuts
lack the 1.4 um of TopMetal1 enclosure inside the opening that Pad.gR asks for.
The bond pad cell joins its own metal layers already, so the arrays add nothing
electrically. The mend is to keep the grid's TopMetal1 to TopMetal2 connection
out of the bond pads. It changes the supply wiring in the ring, which release
1.2 keeps frozen, so it is left for the next layout of the ring, and the
derivative (whose ring is drawn by the same script) needs it before its
release.

What failed or went unchecked
-----------------------------

* The first layout's tree (route-12a) failed the skew limit, as above.
* One decap cell placed by the routing stage (``decap_14319``) is missing
  from the routed layout, and the router's log does not say why.
* The hub's droop is 59.2 mV against 60 mV.
* No transient solution of the grid was run; the droop is the first-order
  estimate of the guide.
* ``make bist-mutants`` ran on the release 1.2 RTL. The own checks on the
  release 1.0 and 1.1 layouts were not rerun in the rebuild, which ran their
  GDS and release 1.1's sign-off only.
* The kit's extra DRC rules fail release 1.2 on the recommended rules Pad.gR
  (1,394 markers) and Pad.kR (8,992), from the grid's TopVia2 arrays under
  the supply bond pads; the first run timed out and the second was stopped
  with its session before the third ran to its end.
* An extra-rules run on release 1.0's GDS, started as a preview, was stopped
  before it ended to leave memory for the release 1.2 sign-off; it is not a
  result.
