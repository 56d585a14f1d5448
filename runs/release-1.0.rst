release-1.0: clean rebuild, whole sign-off and release bars
===========================================================

A clean clone of commit ``e873e8f`` with an empty ``build/`` (a link to an
empty cache folder) ran::

    make signoff-record JOBS=12
    make release JOBS=12

``make signoff-record`` rebuilt every stage from synthesis to the GDS, the
extraction and repair after routing included, ran the whole sign-off with
``--record`` and then the project's own checks, the worst paths, the hand-off
views with their read-back, the power report and the timing with fill. It
took 5,792 s (96.5 minutes) of wall time. ``make release`` ran sign-off's
release bars on the same layout afterwards, from the clone updated to commit
``5a82cd2``, which changes only how the make targets read the verdict line and
no input of the layout.

================================ ======== ==========================================
Stage                            Finished Result
================================ ======== ==========================================
Synthesis                        05:13    51,771 logic cells, 9,135 registers
Floorplan, scan flops, placement 05:20    50.6% over the L after repair, setup
                                          +0.399 ns (flow's estimate)
Scan chains, clock trees         05:24    lockup latch hung two levels higher
                                          (latency 2.358 to 2.024 ns, estimated)
Routing                          05:27    setup +0.160 ns at global route, no
                                          overflow, 0 antenna violations
Sign-off's extraction of it      05:34    3 corners
Repair on that extraction        05:35    301 cells new or resized, 76 nets
                                          routed again
GDS with seal ring and fill      05:39    fill in 196 s
Whole sign-off                   06:27    SIGNOFF PASS, 29 checks
Own checks, views, power, fill   06:49    every one passes (see below)
Release bars (``make release``)   07:32    SIGNOFF PASS, 30 checks, in 2,494 s
================================ ======== ==========================================

Sign-off
--------

::

    PASS  slack        60 of 60 items passed, 389 s
    PASS  clocks       27 of 27 items passed, 579 s
    PASS  ir           2 of 2 items passed, 1245 s
    PASS  lvs          26 of 26 items passed, 2517 s
    PASS  drc          3 of 3 items passed, 2843 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS moorcroft_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================ ============ ============ ============
Mode                         Setup slow   Setup typ    Setup fast
============================ ============ ============ ============
``func`` and ``bist``        +0.452 ns    +3.009 ns    +3.241 ns
``shift``                    +13.664 ns   +17.493 ns   +19.468 ns
============================ ============ ============ ============

Hold is +0.207 ns at slow, +0.154 ns at typical and +0.097 ns at fast in every
mode. The drop is 0.86% on VDD (10.4 mV at a register of ``dfe_regs`` beside
the inner corner) and 0.62% on VSS (7.4 mV beside FB slice 3), at 144.3 mW.
DRC ran 591 KLayout rules with density and found no marker, and LVS compared
184,582 instances, 65,962 nets and 55 ports with no open or short::

    drop/VDD pass 0.8635 % (at most 1.6), 10.4 mV at u_core.u_regs.local_symbol_count[1]$_DFF_PN0_ (1392.05, 1371.65)
    drop/VSS pass 0.618 % (at most 1.6), 7.42 mV at clkbuf_6_3_0__022_ (1604.4, 1035.33)
    deck pass ran 591 KLayout rules, density; markers in .../signoff/drc
    top/moorcroft_dfe pass compared 184582 instances, 65962 nets and 55 ports

``make current-density`` on the run's current files, at 1.25 times the
power, found every supply wire and via within half of the DC limit. The worst
items are a VSS Metal1 rail at 57.3% and a VDD one at 52.4% of that limit, the
notch ring legs reach 7.8% and the via stacks at the inner corner 2.7%.

Clock trees
-----------

``make clock-tree`` on the final layout: insertion 2.341 ns, skew 0.267 ns over
8,651 registers, the lockup latch and SRAM pins (2.074 to 2.341 ns, the latch
at 2.324 ns), and 0 of 8,773 trunk segments under twice the minimum width.
Sign-off's own timing gives ``clk_core`` 0.294 ns over its 8,637 sinks at the
slow corner, the latch at 2.238 ns inside the registers' 1.984 to 2.278 ns.

Sign-off's ``clock_skew_ns`` figure, the largest skew of any clock, reads
0.663 ns. It comes from ``smp_clk``: its registers arrive at 1.160 to
1.251 ns and its four lockup latches (``scan_lockup_0_0`` to
``scan_lockup_3_0``), which open on the falling edge, at up to 1.822 ns. The
tree stage moves only the core clock's latches. The specification sets no
skew target for ``smp_clk``, so no check fails, but the figure stays above
0.6 ns; in signoff-03 it read 0.626 ns from the same latches.

Worst paths
-----------

``make worst-paths`` on sign-off's extraction. ``bist`` gives the same paths
and slack as ``func``.

===== ======== ===== ======== =============================================== ==========================================
Rank  Slack ns Depth Distance Start                                           End
===== ======== ===== ======== =============================================== ==========================================
Setup, ``func``, slow
1     +0.452   26    672 um   ``u_out_fifo.u_write_handshake.u_peer_sync.q[1]`` ``u_in_fifo.pair_i0[9]``
2     +0.466   23    804 um   the same                                        ``u_in_fifo.pair_i1[3]``
3     +0.509   25    809 um   the same                                        ``u_in_fifo.pair_q1[3]``
4     +0.517   29    749 um   the same                                        ``u_in_fifo.pair_q1[7]``
5     +0.518   23    654 um   the same                                        ``u_in_fifo.pair_i0[1]``
Hold, ``func``, fast
1     +0.097   2     146 um   ``g_fb[2]...u_sram.local_bist_men``              its SRAM's ``A_BIST_MEN``
2     +0.100   2     221 um   ``g_fb[3].u_slice.local_ren``                    its SRAM's ``A_REN``
3     +0.102   3     203 um   ``u_capture.local_host_word[2]``                 capture SRAM ``A_ADDR[2]``
4     +0.104   2     246 um   ``g_fb[1]...u_sram.local_bist_wen``              its SRAM's ``A_BIST_WEN``
5     +0.107   2     68 um    ``g_fb[3]...u_sram.local_bist_addr[4]``          its SRAM's ``A_BIST_ADDR[4]``
===== ======== ===== ======== =============================================== ==========================================

Every setup path ends at the input FIFO's pair registers and starts at the
synchronized acknowledge of the output FIFO's reset handshake, which stands
in the south-east arm beside the output pads, 650 to 810 um away in the hub.
The next margin there would come from placing that synchronizer's output
stage beside the input FIFO, or from one more register on the acknowledge,
which the slow handshake allows but which is an RTL change. The hold paths
are the SRAMs' own hold requirement at the fast corner, which the repair meets
with 0.1 ns to spare on purpose.

Timing with fill
----------------

``make fill-timing`` drew the 1,221,391 fill boxes of the GDS into a copy of
the DEF as grounded metal and ran sign-off's extraction and timing on it,
against this sign-off run:

====== ================ ========= ========= ========= ========= ========= =========
Mode   Corner           Setup     Setup     Change    Hold      Hold      Change
                        no fill   fill                no fill   fill
====== ================ ========= ========= ========= ========= ========= =========
func   slow_1p08V_125C  +0.452    +0.169    -0.283    +0.207    +0.269    +0.062
func   typ_1p20V_25C    +3.009    +2.826    -0.183    +0.154    +0.181    +0.027
func   fast_1p32V_m40C  +3.241    +3.217    -0.025    +0.097    +0.099    +0.001
shift  slow_1p08V_125C  +13.664   +13.302   -0.363    +0.208    +0.269    +0.062
bist   (as func)
====== ================ ========= ========= ========= ========= ========= =========

Every timing check passes with fill. The repair margin of 0.3 ns covers the
fill's cost of 0.283 ns at the slow corner, which is an upper bound, since the
fill floats.

Own checks
----------

===================== ============================================================
Check                 Result
===================== ============================================================
``check-routed``      pass; 53.1% over the L (hub 56.8%, north-west 41.0%,
                      south-east 61.5%); 167 nets through the corridor, 19% of
                      its tracks
``clock-tree``        pass (above)
``scan-sim``          pass; four chains shift their full length, one capture per
                      clock (``runs/scan-sim-1.0.rst``)
``bist-netlist``      pass; 2,577 cycles, each SRAM's fault in its own bit
                      (``runs/bist-netlist-1.0.rst``)
``bist-mutants``      pass; every planted change caught
``xcheck``            pass on the RTL and the final netlist, 1,243 symbols and
                      18,743 output checks without an unknown level
``current-density``   pass (above)
``worst-paths``       written (above)
``views``,            pass; 13 of 13 views read back
``views-check``
``power-report``      pass; ``doc/power_figures.rst`` and ``doc/ir_drop.png``
                      from this run
``fill-timing``       pass (above)
``clock-tree-test``   pass; every planted fault caught against this layout's
                      baseline (run by hand in the clone beside the release
                      bars, since ``make signoff`` does not run it)
===================== ============================================================

The release bars ran the same checks with the record check against
``runs/signoff.csv`` of this run::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS moorcroft_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

What failed or went unchecked
-----------------------------

* ``make signoff-record`` ended with ``signoff: FAIL in sign-off`` although
  sign-off passed and every check after it passed. The target looked for
  ``SIGNOFF PASS`` alone on a line, while sign-off prints the verdict with the
  design's name and counts. Commit ``5a82cd2`` reads the first words; the
  whole run was not repeated with it.
* The tracing script of ``scan-sim`` reported 4, 3, 2 and 38 lockup latches,
  because it counted hold delay cells as latches. It now counts latch cells
  alone (1, 1, 1 and 2 on this netlist).
* The kit's extra DRC rules were not run, and the SRAMs, pads and bond pads
  are black boxes in DRC.
* Sign-off's ``clock_skew_ns`` reads 0.663 ns from ``smp_clk``'s lockup
  latches (above).
* Sign-off's ``rtl`` check notes that 660 of 29,144 compare points between
  the RTL and the netlist rest on 20,000 random cycles and not on a proof.
