route-16: lockup latch in the tree and clock trunks below Metal5
=================================================================

eco-03 met timing but left two clock targets open. One Metal5 segment of a
core clock trunk was 0.33 um long at the minimum width of 0.2 um, beside the
Metal5 landing of a TopMetal1 strap's via stack at (752.54, 1172.54) um.
route-12 and route-14 had one to three segments of the same kind at other
straps. The lockup latch of chain 3 (``scan_lockup_3_1``) also opened 2.680 ns
after the pad's falling edge, 0.37 ns after the latest register. Sign-off
counts every sink of ``clk_core``, so its ``clock_skew_ns`` read 0.626 ns
against the limit of 0.6 ns, while ``make clock-tree`` listed the latch apart.

Cause
-----

The latch opens on the falling edge of ``clk_core``. At the slow corner the
clock pad passes a falling edge in 0.727 ns and a rising one in 0.146 ns, so
every falling edge reaches the tree 0.58 ns later. The tree builder balances
rising edges, and it gave the latch a leaf buffer of its own at leaf level.

Each TopMetal1 strap reaches the Metal1 rails through a via stack on every
row. On Metal5 the stack's landing is 4 um wide, with a patch of 0.62 um that
the grid generator adds for the TopVia1 enclosure. A trunk at double width and
spacing that turns or runs beside such a landing has no room, and the router
drops it to the minimum width for a short jog.

Fixes
-----

* ``flow/cts.tcl`` now moves each lockup latch's leaf buffer up the core tree
  once the tree stands. It reads the latch's and the registers' latencies from
  the paths of ``func`` at the slow corner, walks up the buffers of equal
  polarity and takes the net that brings the latch nearest the middle of the
  registers' latencies, under the fanout limit of eight. The buffers left
  without a load are removed. For ``scan_lockup_3_1`` the leaf went up two
  levels, onto ``clknet_8_43_0__022_``, and its estimated latency fell from
  2.358 to 2.024 ns against registers at 1.808 to 1.946 ns.
* ``make clock-tree`` counts latches in the skew with the registers and the
  SRAM clock pins, and lists only the clock gates apart.
* Clock nets are routed on Metal2 to Metal4 (``clock_layers`` in
  ``flow/settings.tcl``), so that no trunk meets a strap's Metal5 landing.

Both changes were tried on the same placement (place-19 and the new tree),
routed and repaired as the flow does, with ``make clock-tree`` on the result.

====================================== =========== ============ ============
Figure (slow corner, extracted)        eco-03      clocks M2-M5 clocks M2-M4
====================================== =========== ============ ============
Latch ``scan_lockup_3_1``              2.680 ns    2.307 ns     2.324 ns
Registers, earliest to latest          2.052 to    2.070 to     2.074 to
                                       2.306 ns    2.320 ns     2.341 ns
Skew over every sink                   0.628 ns    0.251 ns     0.267 ns
Trunk segments under twice minimum     1 of 7,102  3 of 7,106   0 of 8,775
Narrow segments by layer               Metal5 1    Metal4 1,    none
                                                   Metal5 2
Setup after repair, func slow (flow)   +0.088 ns   +0.127 ns    +0.069 ns
Hold after repair, func fast (flow)    +0.096 ns   +0.098 ns    +0.097 ns
Metal3 / Metal5 wire                   1.269 /     \-           1.354 /
                                       1.067 m                  0.975 m
====================================== =========== ============ ============

With clocks still on Metal5 the latch fix alone brought the skew under the
limit, but three narrow segments appeared, one of them on Metal4 beside the
ring leg at the notch. With clocks below Metal5 no segment is narrow, and
Metal5 carries only two wide segments at the clock pad. The horizontal trunks
moved to Metal3, whose wire grew by 7%, with no overflow after global
routing. The flow's own slack after the repair stage is 0.06 ns lower, and
sign-off's figure on the rebuilt layout is in the closing run's record.

Not checked here: sign-off's own ``clock_skew_ns`` on these trial layouts,
which only the whole run on the rebuilt layout gives.
