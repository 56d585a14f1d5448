scan-sim-1.0: scan shift and capture on the final netlist of release 1.0
========================================================================

``make scan-sim`` ran on the final netlist of release 1.0
(``build/flow/final.v`` of commit ``e873e8f``) in the simulator in four
states, with the chain list of the stitching step
(``build/flow/reports/scan_chains.txt``). ``scripts/scan_chains.py`` first
traced each chain in the netlist from its ``smp_i`` pad to its ``out_soft``
pad and matched it against the list. ``tests/scan_tb.sv`` then set
``test_mode`` and ``scan_en`` to 1, drove all three clock pads with one
20 MHz clock and shifted a pattern of 2,348 cycles through all four chains,
in at the scan inputs and out at the scan outputs. It then captured once on
each clock, pulsing that clock pad alone with ``scan_en`` at 0, and shifted
the result out.

===== ============= ============== ====== ================================ =======
Chain Scan in       Scan out       Flops  Segments                         Latches
===== ============= ============== ====== ================================ =======
0     ``smp_i[0]``  ``out_soft[0]`` 2,284 103 ``smp_clk``, 2,181 ``clk_core`` 1
1     ``smp_i[1]``  ``out_soft[1]`` 2,284 102 ``smp_clk``, 2,182 ``clk_core`` 1
2     ``smp_i[2]``  ``out_soft[2]`` 2,284 102 ``smp_clk``, 2,182 ``clk_core`` 1
3     ``smp_i[3]``  ``out_soft[3]`` 2,283 102 ``smp_clk``, 2,091 ``clk_core``, 2
                                          90 ``spi_sclk``
===== ============= ============== ====== ================================ =======

Every chain shifted its full length with no wrong bit, and each capture
changed only the flops of its own clock, with no unknown bit::

    scan: 117.430 us: every chain shifts its full length
    scan: 231.680 us: capture on clk_core: 2625 of its 8636 flops changed, 0 unknown, 499 flops of the other clocks kept
    scan: 345.930 us: capture on smp_clk: 33 of its 409 flops changed, 0 unknown, 8726 flops of the other clocks kept
    scan: 460.180 us: capture on spi_sclk: 27 of its 90 flops changed, 0 unknown, 9045 flops of the other clocks kept
    scan: 460.180 us: 9201 tester cycles
    SCAN PASS

The latch counts come from the chain description of ``make views``. The
tracing script's own report of this run gave 4, 3, 2 and 38, because it also
counted the hold delay cells (``sg13g2_dlygate*``) on the scan paths as
latches. Its count now takes latch cells alone, and on the same netlist it
gives 1, 1, 1 and 2. The shift and capture results did not depend on it.

Not covered: timing of the shift (sign-off times mode ``shift`` at every
corner), and capture with more than one clock pulsed, which the
specification's section Scan rules out. No ATPG patterns were generated.
