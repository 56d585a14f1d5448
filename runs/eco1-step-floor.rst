eco1: ECO 1, step floor, and release 1.1
=========================================

ECO 1 floors the applied LMS step shift at 2 (specification, sections Step
sizes and ECO 1) as a functional ECO on the signed-off layout of release 1.0.
This record gives the clean rebuild that signed off release 1.1 and, in the
same run, release 1.0 again.

A clean clone of commit ``bbce1d3`` with an empty ``build/`` (a link to an
empty cache folder), updated to commit ``c544c39`` after the first ECO sign-off
and to ``c9bda01`` for the power report and the release bars, ran::

    make signoff-record JOBS=12
    make release JOBS=12

``make signoff-record`` rebuilt release 1.0 from synthesis to its GDS, built
the ECO on that layout, ran the ECO's whole sign-off with ``--record``, the
project's own checks on the ECO layout, and then the whole sign-off of release
1.0 with ``--record``. ``make release`` ran the release bars on the ECO layout.

The first run was stopped after the ECO's sign-off had failed (see First
sign-off run) and the target was run again in the same clone; the release 1.0
layout and the ECO's patch were not rebuilt by the second run, since their
inputs' content had not changed:

================================= ======== ===============================================
Stage                             Finished Result
================================= ======== ===============================================
Release 1.0 synthesis             11:07    51,771 logic cells, 9,135 registers
Release 1.0 placement, tree,      11:21    final DEF with sha256 ``7152a02b7d31``
routing, repair                            (first 12 digits)
Release 1.0 GDS                   11:24    seal ring and fill
ECO: patched copy, synthesis,     11:25    12 endpoints changed, 20 patch cells,
difference, patch stage                    57 nets rerouted
ECO: extraction and repair        11:31    0 cells changed
ECO: GDS                          11:31    seal ring and fill
First ECO sign-off                12:15    SIGNOFF FAIL: power and ir (workload name)
Second run: extraction, repair    12:21    0 cells changed, the same final DEF
                                           (sha256 ``c93ff542d493``, first 12 digits)
Second ECO sign-off               12:56    SIGNOFF PASS, 30 checks
Own checks on the ECO layout      13:16    every one passes but the power report
Release 1.0 sign-off              13:58    SIGNOFF PASS, 29 checks
================================= ======== ===============================================

Netlist difference
------------------

The patched RTL gave 51,727 logic cells and 9,135 registers in synthesis with
the release's settings. ``scripts/netlist_patch.py`` compared every register,
clock-gate, SRAM and pad input of that netlist with release 1.0's final
netlist (67,909 instances, with the tree, repair and fill) by 4,096 random
signature bits:

=========================== ===================================================
Endpoints compared          29,630
Endpoints changed           12: ``step_shift`` bits 0 and 1 of the six regions
Inputs of the new functions 26 release nets (old next values of the bits, the
                            load enables ``net59671`` and ``net67053``)
Input combinations seen     every one of each function's 16 or 32
Patch logic                 20 cells (2 ``inv_1``, 6 ``nor4_1``, 6 ``nor2b_1``,
                            6 ``or2_1``), 102 sites, 46 nets
Fanout                      no read net takes a buffer; every net stays within
                            the library's limit of 8
=========================== ===================================================

Placement and routing
---------------------

The patch stage (``flow/patch.tcl``) placed each cell in the fill of the row
nearest the centre of its fan-in drivers and fan-out loads, outside a keep-out
of 0.5 um around the clock trunks' Metal1 and Metal2 wiring (12,196 boxes over
424 rows). The cells stand at x 1,105 to 1,190 um and y 1,372 to 1,489 um,
beside ``u_step_ctrl``. They replaced 28 fill cells, the leftover sites were
filled again, and the touched nets were routed incrementally:

=============================== ================================================
Cells added                     20
Release cells moved, removed    0
or resized
Fill cells removed              28
Nets with new wiring            57: the 46 patch nets and 11 neighbours, among
                                them one leaf clock net
                                (``clknet_leaf_100__022_``); 0 clock trunks
Router violations, antennas     0, 0
Endpoint check after routing    every endpoint of the patched netlist matches
                                the resynthesized one
=============================== ================================================

The repair stage read sign-off's extraction of the patched layout: setup
+0.452 ns at slow and hold +0.097 ns at fast in every mode, both above the
release's margins (0.3 ns and 0.05 ns), so it changed nothing (0 cells added
or resized, 0 nets routed again).

First sign-off run
------------------

The first run of ``make signoff-record`` came from a clean clone of commit
``bbce1d3``. It rebuilt release 1.0 from synthesis to the GDS in 17 minutes
(synthesis 11:07, GDS 11:24), built the ECO in 7 minutes and ran the ECO's
whole sign-off with ``--record`` in 43 minutes. That sign-off failed::

    ERROR power        0 of 1 items passed, 145 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...
    ERROR ir           0 of 1 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 612 s
    PASS  rtl          7 of 7 items passed, 1797 s
    PASS  lvs          26 of 26 items passed, 2267 s
    PASS  drc          3 of 3 items passed, 2462 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL moorcroft_dfe_step_floor (not signed off): 28 passed; failed: power, ir; not applicable: rebuilt, levels, faults, record

* The ECO configuration named the power workload ``test=workload``, as
  release 1.0's does, but the patched bench's runs also carry the case folder
  of the copy, and sign-off names them by both plusargs. Commit ``08ce261``
  names it ``test=workload,cases=cases``.
* The mutant check passed its bars (26 of 30 and 14 of 20), but two mutants
  of the ``STEP_AUTO`` write survived that release 1.0's ``saturation`` run
  had caught (design review, ECO-R10). Commit ``c544c39`` gives the
  ``step_floor`` run a ``STEP_FIXED`` 3 stretch, which a hand mutant with
  ``STEP_AUTO`` held at 1 fails.

The run was stopped there, as the own checks began and before release 1.0's sign-off,
and ``make signoff-record`` was run again from the start in the same clone
updated to commit ``c544c39``. The patched copy of the sources was made
again, since the bench and case patches had changed; the RTL in it had not,
so synthesis, the netlist difference and the patch stage were not redone. The
extraction and repair were, because the ECO configuration had changed.

Sign-off of release 1.1
-----------------------

The second run started at 12:15 from commit ``c544c39``. The extraction and
repair of the ECO layout ended at 12:21 with the same result as before (0
cells changed, the same final DEF), and the whole sign-off of release 1.1
took 35.5 minutes::

    PASS  bench        16 of 16 items passed, 26 s
    PASS  slack        60 of 60 items passed, 257 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  frozen       6 of 6 items passed, 424 s
    PASS  gatesim      22 of 22 items passed, 484 s
    PASS  mutants      2 of 2 items passed, 576 s
    PASS  power        5 of 5 items passed, 647 s
    PASS  ir           2 of 2 items passed, 781 s
    PASS  rtl          7 of 7 items passed, 1560 s
    PASS  lvs          26 of 26 items passed, 1947 s
    PASS  drc          3 of 3 items passed, 2121 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS moorcroft_dfe_step_floor: 30 passed; not applicable: rebuilt, levels, faults, record

``equiv`` proves the ECO's final netlist equal to the resynthesized patched
RTL's netlist, and ``rtl`` proves that netlist against the patched Verilog
(658 of 29,144 compare points rest on 20,000 random cycles, as in release
1.0). The frozen check against release 1.0's final DEF and the goals give:

================ ============= ========== ========================================
Figure           Release 1.1   Target     Frozen item
================ ============= ========== ========================================
cells_added      20            at most 20 ports, pins, pin order, outline,
cells_removed    0             0          placement and clock tree: 0 changes
cells_resized    0             0          each, with no exception
cells_moved      0             0
nets_rerouted    57            at most 92
================ ============= ========== ========================================

Before and after
----------------

================================= ===================== =====================
Figure                            Release 1.0           Release 1.1
================================= ===================== =====================
Setup, ``func``, slow             +0.452 ns             +0.452 ns
Hold, ``func``, fast              +0.097 ns             +0.097 ns
Setup, ``shift``, slow            +13.664 ns            +13.664 ns
Power at the peak workload        144.3 mW              144.3 mW
Drop on VDD, VSS                  0.86%, 0.62%          0.86%, 0.62%
Cell area                         1,121,094 um2         1,121,279 um2
Wire length                       3,976,866 um          3,977,845 um
LVS                               184,582 instances,    184,608 instances,
                                  65,962 nets           65,982 nets
Mutants (all, control)            27 of 30, 15 of 20    27 of 30, 15 of 20
Line and branch coverage          98.7%, 97.7%          99.0%, 98.3%
Bench                             10 runs               11 runs
================================= ===================== =====================

The patch sits off every worst path, so the slack is release 1.0's to the
picosecond; the new cells add 185 um2 of cell area and 979 um of wire. The
bench's new ``step_floor`` run raises the coverage. The mutant set is
drawn from the patched RTL, and its survivors are release 1.0's eight.

Own checks on the ECO layout
----------------------------

``make step-floor-checks`` ran the project's own checks on the ECO layout
after its sign-off, with the patched RTL where a check reads RTL:

===================== ============================================================
Check                 Result
===================== ============================================================
``check-routed``      pass; 53.1% over the L (hub 56.8%, north-west 41.0%,
                      south-east 61.5%); 167 nets through the corridor, 19% of
                      its tracks
``clock-tree``        pass; insertion 2.341 ns, skew 0.267 ns over 8,651
                      registers, latches and SRAM pins, 0 of 8,773 trunk
                      segments under twice the minimum width
``scan-sim``          pass; four chains of 2,283 to 2,284 flops shift their full
                      length, one capture per clock
``bist-netlist``      pass; each SRAM's planted fault in its own bit of
                      ``BIST_FAIL_MAP``
``xcheck``            pass on the patched RTL and the ECO's final netlist, 1,243
                      symbols and 18,743 output checks without an unknown level
``current-density``   pass; at 1.25 times the power every supply wire and via
                      within half of the DC limit, worst a VSS Metal1 rail at
                      57.3% and a VDD one at 52.4% of that limit
``worst-paths``       written; the same five setup and five hold paths as
                      release 1.0, to the picosecond
``views``,            pass; 13 of 13 views read back
``views-check``
``power-report``      failed in the run: the script took the one DEF that a run
                      records as its layout, and the ECO's run also records the
                      frozen check's start. Commit ``c9bda01`` compares the DEF
                      that the configuration signs off, and fails when given
                      release 1.0's DEF for the ECO's run. ``make
                      step-floor-checks STEP_FLOOR_CHECKS=power-report`` on the
                      same sign-off run then passed every limit and wrote
                      ``doc/power_figures.rst`` and ``doc/ir_drop.png``: 144.3 mW,
                      72.8 mW of it in the core; drop 1.07% on VDD and 0.78% on
                      VSS at 1.25 times the peak
``clock-tree-test``   pass; every planted fault caught against the ECO layout's
                      baseline (run by hand afterwards in the clone at commit
                      ``b646eb9`` with ``make step-floor-checks
                      STEP_FLOOR_CHECKS=clock-tree-test``, since ``make
                      signoff`` does not run it; 39 s)
``fill-timing``       pass; 1,221,356 fill boxes drawn in as grounded metal:
                      setup +0.169 ns at slow (+0.452 without), hold +0.099 ns
                      at fast, every check of the timing passes
===================== ============================================================

Sign-off of release 1.0 again
-----------------------------

The same run then signed off release 1.0's final layout, from which the ECO
started, in 41 minutes::

    PASS  bench        15 of 15 items passed, 23 s
    PASS  slack        60 of 60 items passed, 396 s
    PASS  clocks       27 of 27 items passed, 673 s
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  ir           2 of 2 items passed, 925 s
    PASS  lvs          26 of 26 items passed, 2303 s
    PASS  drc          3 of 3 items passed, 2487 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS moorcroft_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of the release 1.0 record: setup +0.452 ns, hold +0.097
ns, 144.3 mW, drop 0.86% on VDD, LVS of 184,582 instances and 65,962 nets, 27
of 30 and 15 of 20 mutants. ``make signoff-record`` ended with ``signoff:
FAIL in own-checks-1.1``, which was the power report above.

Release bars
------------

``make release`` on release 1.1, from the clone at commit ``c9bda01`` (which
changes no input of the layout or of the sign-off configuration since
``c544c39``), took 2,844 s and compared the figures with the
``runs/signoff.csv`` that ``make signoff-record`` had written::

    PASS  frozen       6 of 6 items passed, 733 s
    PASS  rtl          7 of 7 items passed, 2091 s
    PASS  lvs          26 of 26 items passed, 2587 s
    PASS  drc          3 of 3 items passed, 2827 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS moorcroft_dfe_step_floor: 31 passed; not applicable: rebuilt, levels, faults

The second ``make signoff-record`` took 6,130 s (102 minutes) of wall time, of
which 5 minutes ECO extraction and repair, 35.5 the ECO's sign-off, 20 the own
checks and 41 release 1.0's sign-off.

What failed or went unchecked
-----------------------------

* The first ECO sign-off failed power and ir on the workload's name, and the
  power report failed on the ECO's second recorded DEF (above). Both are
  mended and rerun; neither changed the layout.
* Two mutants survived the first ECO sign-off (design review, ECO-R10); in
  the second sign-off and the release bars, mutants 29 and 110 are caught by
  the ``step_floor`` run.
* The ``saturation`` run cannot give release 1.0's symbols on release 1.1:
  it writes ``STEP_FIXED`` 0, which release 1.1 applies as shift 2, and its
  case files change on purpose (test plan, Release 1.1). Every other release
  run gives release 1.0's symbols (``make step-floor-cases``).
* ``make signoff`` runs no own check on the release 1.0 layout and
  ``bist-mutants`` is not run on release 1.1; the SRAM wrappers and the BIST
  controller are unchanged.
* The kit's extra DRC rules were not run, and the SRAMs, pads and bond pads
  are black boxes in DRC, as in release 1.0.
* Sign-off's ``clock_skew_ns`` reads 0.663 ns from ``smp_clk``'s lockup
  latches in both releases.
* Sign-off's ``rtl`` check notes that 658 of 29,144 compare points of the
  patched design rest on 20,000 random cycles and not on a proof.
