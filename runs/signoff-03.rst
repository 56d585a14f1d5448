Third whole sign-off run
========================

signoff-03 is ``signoff run signoff/moorcroft_dfe.toml --record`` (``make signoff-record``) on the
final layout of eco-03 and its GDS gds-04. It ran 48 minutes at ``-j 12`` and gave SIGNOFF PASS.

What changed since signoff-02
-----------------------------

============================== ============================================ ==========================
Miss of signoff-02             Change                                       Result in signoff-03
============================== ============================================ ==========================
setup -0.164 ns, hold          the stages after the tree propagate the      slack 60 of 60, setup
-0.102 ns, SRAM input slew     clocks, and the repair stage                 +0.104 ns, hold +0.096 ns,
0.80 ns                        (``flow/eco.tcl``) works on sign-off's own   electrical 28 of 28
                               extraction of the routed layout
LVS: 8 ADC pads shorted to     no bond pad on the ADC sites                 LVS 26 of 26, gatesim 20
their bond pads                                                             of 20
utilization 54.1% (eco-02)     growth allowance 14%: L of 2,858,594 um2     52.9% over the L
============================== ============================================ ==========================

Verdict
-------

::

    PASS  lvs          26 of 26 items passed, 2480 s
    PASS  drc          3 of 3 items passed, 2892 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 837 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    figures: bench_core_cycles_per_symbol=12 synth_cells=54457 die_area_um2=7.5816e+06 core_area_um2=3.8115e+06
    cell_area_um2=1.1174e+06 wire_length_um=3.9705e+06 power_mw=144.23 period_ns=7.299 setup_slack_ns=0.10435
    hold_slack_ns=0.096461 ...
    SIGNOFF PASS moorcroft_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No check failed, and ``signoff/pending`` holds only the project's own misses, which sign-off does
not judge: the cell count and one clock-trunk jog (see below). The run wrote ``runs/signoff.csv``.

Slack by mode and corner
------------------------

====== ================ ========== ========== ============= ==========
Mode   Corner           Setup ns   Hold ns    Output setup  Recovery
====== ================ ========== ========== ============= ==========
func   slow_1p08V_125C  +0.104     +0.215     +2.885        +1.830
func   typ_1p20V_25C    +2.806     +0.145     +5.910        +3.881
func   fast_1p32V_m40C  +3.440     +0.096     +7.442        +5.006
shift  slow_1p08V_125C  +19.893    +0.215     +13.918       +42.829
shift  typ_1p20V_25C    +21.322    +0.145     +17.631       +45.563
shift  fast_1p32V_m40C  +22.128    +0.096     +19.553       +47.137
bist   slow_1p08V_125C  +0.104     +0.215     +2.885        +1.830
bist   typ_1p20V_25C    +2.806     +0.145     +5.910        +3.881
bist   fast_1p32V_m40C  +3.440     +0.096     +7.442        +5.006
====== ================ ========== ========== ============= ==========

Power and IR drop
-----------------

Power at the peak workload (the bench's ``workload`` run in func, typical corner) is 144.2 mW, of
which 71.5 mW is in the pads, 14.6 mW in the SRAMs and 12.0 mW in the clock trees. IR drop, with
each rail fed at the pins of its supply pads::

    drop/VDD 0.86275 % (at most 1.6), 10.4 mV at u_core.u_regs.local_symbol_count[1]$_DFF_PN0_ (1392.05, 1371.65)
    drop/VSS 0.61667 % (at most 1.6), 7.4 mV at clkbuf_6_3_0__022_ (1604.4, 1035.33)

Current density
---------------

``make current-density`` on this run's current files and the final DEF passes. Currents are scaled
by 1.25 and held to half of the technology LEF's DC limits::

    VDD: 324780 items, 0 over the limit, currents scaled by 1.25, limits at 50% of DCCURRENTDENSITY
      Metal1: 295621 items, limit 0.5 mA/um
          55.9%  followpin Metal1    (1004.09, 1251.18) to (1004.35, 1251.18)    0.1230 mA over 0.44 um
      ring along the notch:
        TopMetal1 ring (1425.64, 1373.24) to (1425.64, 2335.80), 14 segments, worst:
             1.0%  ring      TopMetal1 (1425.64, 2099.70) to (1425.64, 2199.70)    0.7211 mA over 10 um
        TopMetal2 ring (1420.64, 1378.24) to (2430.96, 1378.24), 102 segments, worst:
             7.8%  ring      TopMetal2 (2401.30, 1378.24) to (2415.64, 1378.24)    6.2000 mA over 10 um
      via stacks within 100 um of the inner corner (1425.64, 1378.24): 17
        stack at (1500.32, 1341.90) through Via1, Via2, Via3, Via4, TopVia1, worst Via1 at 1.8%
    VSS: 313168 items, 0 over the limit, currents scaled by 1.25, limits at 50% of DCCURRENTDENSITY
          57.6%  followpin Metal1    (656.57, 892.08)
      ring along the notch: TopMetal1 worst 1.4%, TopMetal2 worst 3.1%
      via stacks within 100 um of the inner corner (1410.64, 1363.24): 35, worst Via1 at 2.7%
        stack at (1350.32, 1360.80)
    check_current: every supply wire and via within the limit

The worst items by layer are the Metal1 rails (55.9% and 57.6%), TopVia1 (27.2%), TopMetal2
(20.7%), Metal5 (20.6%) and TopMetal1 (16.4%, the west ring at the VDD pads).

Checks outside sign-off on this layout
--------------------------------------

``make clock-tree`` on eco-03: insertion 2.306 ns from the pad to the registers and SRAM pins
(2.680 ns to the falling-edge lockup latch), skew 0.255 ns, and one Metal5 segment of a trunk under
twice the minimum width::

    clknet_3_0_0_u_core_g_ff_1__u_slice__00082_   Metal5   752.540  1172.540  752.870  1172.740   0.200 narrow

It is a jog of 0.33 um where the trunk passes the Metal5 landing of the TopMetal1 strap's via stack at
x = 750.3 um, with no room for the rule's width and spacing. route-12 and route-14 had one to three
of the same kind at other straps. It stands in ``signoff/pending`` as ``clock_trunk_width``.
``make clock-tree-test`` catches every planted fault against this baseline. The four-state run,
the memory BIST with good and faulty SRAMs and the scan simulation pass on the final netlist.

Not run or not judged: the kit's extra DRC rules, the inside of the SRAMs, pads and bond pads (black
boxes), the metal fill in timing (sign-off extracts the DEF, which has no fill), and glitch power.
