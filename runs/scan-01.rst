Scan chains stitched by location
================================

Runs scan-01 and scan-02 stitch the scan flops of the placed design (place-12) into four chains with
``flow/scan_stitch.tcl``, and scan-03 those of the clean rebuild (place-14). The flops of each clock are ordered along a Hilbert curve over the die,
which starts in the south-west corner beside the scan pads and ends in the south-east corner beside
the SPI pads, and the order is cut into four chains of equal length. A lockup latch
(``sg13g2_dllrq_1``, open while the launching clock is low) joins two flops of different clocks, and a
kit multiplexer per bit puts the chain ends on ``out_soft[3:0]`` under ``test_mode``.

Cause
-----

In scan-01 the first chain opened with the 409 flops of ``smp_clk`` and the last one closed with the 90
SPI flops, so chains 1 to 3 began on a ``clk_core`` flop. func mode then missed by 17 ns::

    scan: stitching, func_slow_1p08V_125C wns -17.240 ns tns -51.295 ns

The scan data pin of a flop keeps its setup check whatever ``scan_en`` holds, because the kit gives
that check no condition. ``smp_i[2]`` has its 22 ns input delay on ``smp_clk``, and the path into
a ``clk_core`` flop then falls under the crossing bound of one core period (7.299 ns). The chain ends
raise no such path, because case analysis of ``test_mode`` at 0 turns the multiplexer's scan input
off in func and bist.

Fix
---

Every chain now opens with a quarter of the ``smp_clk`` flops, so its scan input reaches a flop of the
clock that its port is timed on. One lockup latch follows them, and the last chain has a second one
ahead of the SPI flops. A chain that would end on the first stage of a synchronizer takes the nearest
earlier flop of the same clock as its last.

=========================== ========= ========= =========
Figure, slow corner         scan-01   scan-02   scan-03
=========================== ========= ========= =========
func WNS                    -17.240   +0.723    +0.248
shift WNS                   +15.708   +15.578   +16.505
Lockup latches              2         5         5
Buffers added by the repair 595       585       67
=========================== ========= ========= =========

======= =========== ====== =============== ======================================
Chain   Scan input  Flops  Lockup latches  Clocks along the chain
======= =========== ====== =============== ======================================
0       smp_i[0]    2284   1               smp_clk, clk_core
1       smp_i[1]    2284   1               smp_clk, clk_core
2       smp_i[2]    2284   1               smp_clk, clk_core
3       smp_i[3]    2283   2               smp_clk, clk_core, spi_sclk
======= =========== ====== =============== ======================================

The order of every chain, with its latches, is written to ``build/flow/reports/scan_chains.txt`` for
the shift simulation. The stage also checks that ``scan_en`` reaches the scan enable of all 9,135
flops and 85 clock gates through buffers alone (about 1,590 of them).

The output FIFO's choice ``test_mode ? scan_out : soft`` had been reduced by synthesis to a gate of
two inputs that forces the bit low under ``test_mode``. Where that gate passes the soft bit upright
while ``test_mode`` is low (``sg13g2_and2_2`` behind an inverted ``test_mode``, or ``sg13g2_nor2b_2``
with ``test_mode`` on ``A``), the multiplexer replaces it, and it looks behind any buffers that the
repair of limits put ahead of the pad. In one rebuild two of the four gates stood behind such a
buffer and kept their place, with the multiplexer after the buffer, until the stage learned to look
past it. All four bits are now replaced.

Not checked
-----------

The shift simulation of the project's checks was not run on these chains here. A trace of the routed
netlist (``scripts/scan_chains.py``) finds the same four chains, in the listed order, with none
inverting. The stitched netlist is not proved against the RTL, whose scan outputs are tied low. The
repair of limits after stitching finds about 450 nets over their capacitance limit, most of them
flop outputs that now also drive a neighbour's scan input. It buffered 585 of them after place-12
and 67 after place-14, and func lost 0.55 ns in scan-03, which the repair after the clock tree won
back.
