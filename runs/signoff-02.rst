Second whole sign-off run
=========================

signoff-02 is ``signoff run signoff/moorcroft_dfe.toml --record`` on route-12 and gds-03, the GDS
with the project's own fill (``flow/fill.py``). It ran 47 minutes at ``-j 12`` and gave SIGNOFF FAIL
with 25 checks passing. It also wrote the first ``runs/signoff.csv``.

Verdict and failing items
-------------------------

::

    FAIL  lvs          25 of 26 items passed, 2095 s
            fail shorts: 8 shorts: the unconnected pin IO_BOND_g_pad_adc_nc[0].u_pad/pad ... with the
            unconnected pin g_pad_adc_nc[0].u_pad/pad ... and 3 more
    FAIL  slack        54 of 60 items passed, 220 s
            fail setup/func/slow_1p08V_125C: -0.16357 ns (at least 0), u_core.g_fb[0].u_slice.bypass_select
            ... to u_core.g_fb[0].u_slice.quarter_word[10]...; 1 of 19371 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.10156 ns (at least 0), spi_mosi to
            u_core.u_spi.reset_control[0]...; 5 of 19331 endpoints miss
    FAIL  electrical   25 of 28 items passed, 204 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst u_core.g_fb[3].u_slice.u_sram.u_macro/A_DIN[18]
            0.8012 ns (at most 0.5952)
    SIGNOFF FAIL moorcroft_dfe (not signed off): 25 passed; failed: drc, lvs, slack, electrical, record

drc and record failed only on pending rows that nothing fails under any more: with the new fill and
the SRAM halo of 4 um, DRC passes every rule (density included, and no NW.b1 marker).

Slack by mode and corner
------------------------

====== ================ =============== =============== ============== ==========
Mode   Corner           Setup ns        Hold ns         Output setup   Recovery
====== ================ =============== =============== ============== ==========
func   slow_1p08V_125C  -0.164 (fail)   +0.032          +2.928         +0.370
func   typ_1p20V_25C    +2.904          -0.056 (fail)   +5.929         +2.854
func   fast_1p32V_m40C  +3.424          -0.102 (fail)   +7.399         +4.170
shift  slow_1p08V_125C  +20.663         +0.145          +14.231        +41.998
shift  typ_1p20V_25C    +21.728         +0.060          +17.773        +44.924
shift  fast_1p32V_m40C  +22.329         +0.012          +19.601        +46.485
bist   slow_1p08V_125C  -0.164 (fail)   +0.032          +2.928         +0.370
bist   typ_1p20V_25C    +2.904          -0.056 (fail)   +5.929         +2.854
bist   fast_1p32V_m40C  +3.424          -0.102 (fail)   +7.399         +4.170
====== ================ =============== =============== ============== ==========

Power and IR drop
-----------------

Power at the peak workload (the bench's ``workload`` run, typical corner) is 144.5 mW, of which
about 71 mW is in the output pads. IR drop, with each rail fed at its supply pads::

    drop/VDD pass 0.80908 % (at most 1.6), 9.71 mV at u_core.g_ff[0].u_slice.partial_sum[7]... (1387.73, 789.528)
    drop/VSS pass 0.61542 % (at most 1.6), 7.38 mV at clkbuf_4_0_0__022_ (1287.1, 1013.47)

``make current-density`` on the current files of this run and the DEF of route-12 passes: every
supply wire and via stays within half its DC limit at 1.25 times the workload's current, the worst
being a Metal1 rail at 52.8% of that limit (VDD at (499.42, 1243.62) um). The ring legs along the
notch reach 5.2% (TopMetal2, VDD) and 1.3% (TopMetal1), and the worst via stack within 100 um of the
inner corner 2.8% (Via1 at (1350.32, 1360.80) um, VSS).

Causes and fixes
----------------

The slack and slew misses were hidden from the flow. After the port budgets lost ``at_mean_arrival``
in route-11, together with the sourced procedure that had also propagated the clocks, the tree,
repair and routing stages timed ideal clocks. The flow now propagates every clock when it reads the
constraints after the tree, and a repair stage after routing (``flow/eco.tcl``) reads sign-off's own
extraction of the routed layout. On route-12 that repair ended with slack 60 of 60 and electrical 28
of 28 in a partial sign-off run.

The LVS shorts come from the fix of signoff-01's gatesim miss: with the ADC pads' bond nets dropped,
each ADC pad and its bond pad abut in the layout but are apart in the netlist. Putting any net on the
analog pad's pins brings back the loop in gate simulation, with ``padres`` on a net of its own too
(tried on a scratch copy). The ADC sites now get no bond pad at all, as nothing is bonded to them in
this revision.

Not run or not judged: the kit's extra rules (``[decks] extra_rules = false``), the inside of the
SRAMs, pads and bond pads (black boxes), and 965 markers where a bond pad meets its I/O cell, which
sign-off does not count.
