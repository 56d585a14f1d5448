Floorplan check on a faulty case
================================

Run check-01 shows that ``scripts/check_floorplan.py`` fails on a placed design that breaks the
floorplan and scan targets. ``tests/cases/floorplan_bad.def`` holds a row and a buffer in the
notch, an SRAM in R180, a plain flop, a core supply pad on a notch edge, and the ``clk_core``
port on the south side on TopMetal2.

The check found all seven faults and ended with exit 1::

    check_floorplan: FAIL a row at y 2566.62 reaches into the notch
    check_floorplan: FAIL u_core.g_fb[0].u_slice.u_sram.u_macro stands in S, not R0 or MX
    check_floorplan: FAIL u_core.u_spi.stray lies in the notch
    check_floorplan: FAIL u_core.u_regs.state[0]$_DFF_PP0_ is a plain flop
    check_floorplan: FAIL port clk_core sits on the south side, not west or north_west
    check_floorplan: FAIL port clk_core has a pin on TopMetal2
    check_floorplan: FAIL core supply pad u_pad_vdd_west_0 sits on the notch's east_above_notch edge
    check_floorplan: 7 failures

On the DEF of place-05 the same check passes, with 52.3% of the L in use, 9,610 scan flops and
no plain flop.

The scan chains are stitched after placement, so their count and balance are not checked yet.
