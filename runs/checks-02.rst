Scan shift after the reset fix
==============================

checks-01 found the ``RESET_CTRL`` flops at the end of chain 3 resetting the
core and sample domains while the chains shifted, through the reset
synchronizers' test bypass. The RTL now ignores the reset control bits when
``test_mode`` is 1, so only ``rst_n`` resets a domain in test.

``make scan-sim`` on the routed netlist of route-10 (``build/flow/final.v``,
with the chain list of scan-04) then passed::

    scan_chains: chain 0: smp_i[0] to out_soft[0], 2284 flops (2181 clk_core, 103 smp_clk), 1 lockup latches
    scan_chains: chain 3: smp_i[3] to out_soft[3], 2283 flops (2091 clk_core, 102 smp_clk, 90 spi_sclk), 2 lockup latches
    scan: 117.430 us: every chain shifts its full length
    scan: 231.680 us: capture on clk_core: 2488 of its 8636 flops changed, 34 unknown, 499 flops of the other clocks kept
    scan: 345.930 us: capture on smp_clk: 17 of its 409 flops changed, 0 unknown, 8726 flops of the other clocks kept
    scan: 460.180 us: capture on spi_sclk: 22 of its 90 flops changed, 0 unknown, 9045 flops of the other clocks kept
    SCAN PASS

======================= ============ ============
Figure                  checks-01    checks-02
======================= ============ ============
Bits shifted wrong      114          0
Chains passing          0 of 4       4 of 4
======================= ============ ============

Not checked: the captured values are not compared with expected ones, which
needs an ATPG tool, and 34 ``clk_core`` flops capture an unknown value in the
four-state run, from SRAM outputs that no pattern has written.
