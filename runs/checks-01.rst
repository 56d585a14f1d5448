Checks outside sign-off
=======================

Run checks-01 brings up the four checks that sign-off does not make. They ran on the RTL and on
the netlists of placement, scan stitching, the clock tree and routing. The stitching and clock tree
databases were written out as Verilog for this run, and the routed netlist, DEF and chain list of
19:28 UTC were copied to ``build/checks/final`` so that a new layout run could not change them
under the checks.

Unknown levels after reset
--------------------------

``make xcheck`` runs ``tests/xcheck_tb.sv`` in the simulator in four states, from unknown
registers and SRAM contents. The bench plays the heavy-multipath stream, starts a capture and
reads registers, a coefficient word and a capture word while 1,243 symbols leave. That is past the
initialization pass and the end of the first statistics window, whose metric it reads at the end.
The bench checks the six control outputs after every edge of ``clk_core`` and ``smp_clk``,
``out_soft`` and ``out_dec`` with every ``out_valid``, and ``spi_miso`` before every rising edge
of a frame.

======================= ======== ======== ========== =========
Design                  Result   Symbols  Checks     Run time
======================= ======== ======== ========== =========
RTL                     pass     1,243    18,743     3 s
Placed netlist          pass     1,243    18,743     24 s
Stitched netlist        pass     1,243    18,743     24 s
Clock tree netlist      pass     1,243    18,743     25 s
Routed netlist          pass     1,243    18,743     25 s
======================= ======== ======== ========== =========

Every netlist reads the same values as the RTL, for example::

    xcheck: 112.900 us: read 0014 = 08cd status 80
    xcheck: 118.550 us: 1243 symbols, 18743 output checks and 12 reads without an unknown level

``make xcheck-plant`` copies the RTL to ``build/checks/plant`` and deletes every assignment of
``lock`` in ``dfe_step_ctrl``, so that the register is never driven. The bench then fails at the
first symbol::

    xcheck: 3.091 us: FAIL unknown control output after smp_clk edge: out_valid 1 out_lock x ...

The first versions of the bench failed twice, for reasons of their own. With ``rst_n`` at 0 from
time 0, the SPI hold registers saw no falling edge and no ``spi_sclk`` edge during the reset, so
they stayed unknown and every read answered ``LATE``. The bench now takes ``rst_n`` from unknown
to 0, as ``tb`` does. A read of a capture word before any capture returned unknown data, because
the initialization pass does not write the capture SRAM. The bench now starts a capture first.

Memory BIST on the netlist
--------------------------

``make bist-netlist`` runs ``tests/bist_tb.sv`` on the netlist with the kit's cell and SRAM
models. Every netlist from placement to routing gave the same results. For the second run,
``tests/sram_64x64_fault.sv`` replaces the kit's wrapper of the 64x64 SRAM. It holds the kit's
array model and, in the instance whose path contains ``+sram_fault``, keeps bit 37 of word 21 at
0.

=============================== ============== ============== ========== =================
SRAMs                           ``bist_done``  ``bist_fail``  ``STATUS`` ``BIST_FAIL_MAP``
=============================== ============== ============== ========== =================
All good                        after 18.9 us  0              0x0100     0x0000
Bit 37 of word 21 of FB SRAM 1  after 18.9 us  1              0x0300     0x0008
=============================== ============== ============== ========== =================

Bit 3 of ``BIST_FAIL_MAP`` is FB SRAM 1, as the interface description gives it. Both results
stay readable after ``bist_mode`` falls, and both pads return to 0::

    sram: bist_tb.dut.u_core.g_fb[1].u_slice.u_sram.u_macro: bit 37 of word 21 stuck at 0
    bist: 28.151 us: bist_done after 18.9 us, bist_fail 1
    bist: 33.801 us: read 0016 = 0008 status 80

The routed netlist holds the bond pads, which have no simulation model in the kit. The benches
read ``tests/bondpad_70x70.v``, an empty model with the pad pin as a load.

Scan shift and capture
----------------------

``make scan-sim`` traces each chain from its ``smp_i`` pad through the stitched netlist with
``scripts/scan_chains.py``, and compares the flops, their order and their clocks with the chain
list that ``flow/scan_stitch.tcl`` writes. All four chains matched it, on the stitched, clock tree
and routed netlists::

    scan_chains: chain 3: smp_i[3] to out_soft[3], 2283 flops (2091 clk_core, 102 smp_clk, 90 spi_sclk), 2 lockup latches, not inverting, 2283 in the chain list

The target then runs ``tests/scan_tb.sv``, and the shift failed in the same way on all three::

    scan: 102.430 us: 2048 cycles shifted, 0 bits wrong so far
    scan: chain 3 cycle 2282: out_soft[3] x, shifted in 1
    scan: 117.430 us: FAIL 114 shifted bits came out wrong or unknown

Cause
~~~~~

``RESET_CTRL.CORE`` and ``RESET_CTRL.SMP`` are scan flops at the end of chain 3, and the reset
synchronizers pass ``rst_n & ~request`` through their test bypass. In shift these two flops hold
pattern bits, so any 1 that passes them resets the core or the sample domain in the middle of the
shift. Before they are loaded they make the reset pins unknown, which is what the simulation
shows. A throwaway copy of the routed netlist in which every input that the two request flops
reach, other than the scan path, is tied to 0 passed the same bench:

================================ ======================= =============================
Routed netlist                   Shift, 2,348 cycles     Captures
================================ ======================= =============================
As built                         114 bits wrong          not reached
Reset requests tied to 0         every chain             clk_core 2,708 of 8,636 flops
                                                         changed, smp_clk 42 of 409,
                                                         spi_sclk 25 of 90, every flop
                                                         of the other clocks kept
================================ ======================= =============================

Taking only the bypass multiplexer's input from ``rst_n`` was not enough (57 bits wrong), because
the two stages of each synchronizer are scan flops too, and still took the request as their
asynchronous reset.

Fix
~~~

The RTL must keep the two requests away from the resets while ``test_mode`` is 1, for example
with ``rst_n & (test_mode | ~request)`` as the synchronizers' ``arst_n`` in ``dfe_core``. That
change is not part of this run, and until it is made ``make scan-sim`` fails.

Current density
---------------

``scripts/check_current.py`` reads ``VDD.current.csv`` and ``VSS.current.csv`` of sign-off's ir
check, with the routed DEF and the technology LEF. Each wire segment is matched to the supply wire
of the DEF that carries it, and each via segment to the placed via whose cuts or enclosure hold it.
The current is scaled by 1.25 and compared with 50% of ``DCCURRENTDENSITY``, per micron of width
for wires and per cut for vias. Segments inside cells, SRAMs and pads are counted and not judged.
The report lists the worst items of each layer, the ring legs along the notch and every via stack
within 100 um of the inner corner.

``make current-density-test`` runs the script on a small L-shaped grid in ``tests/cases/current``.
The good case passes, with the worst item at 62.5%, and the case with one Metal5 strap at twice
the current fails::

    check_current: FAIL 1 items over the limit, worst VDD Metal5 stripe at (140.00, 180.00) to (170.00, 180.00) (125.0%)

Sign-off's ir check did not write the current files. Its run on the routed DEF stopped in the
export of the layout, which reads no view of the bond pads::

    error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (bondpad_70x70) ...
    ERROR power        0 of 1 items passed, 5 s

``make current-density`` therefore has no input. To confirm the column format and try the script
at full size, OpenROAD's ``analyze_power_grid`` was run by hand on the routed DEF with an activity
of 0.1 on every net, which gives 124 mW at the typical corner. On those currents the script judged
327,809 items of VDD and 315,819 of VSS in 12 s and found none over the limit. The worst were
Metal1 followpins at 52.4%, the two ring legs along the notch carried almost no current, and the
worst of the 17 and 34 via stacks near the inner corner stood at 2.2%. These currents are not the
workload's, so the figures are not a result.

Not checked
-----------

The current density of the routed grid is open until sign-off's ir check writes its current
files. The scan simulation fails until the reset requests are kept from the resets in
``test_mode``. The capture cycles check that every flop of another clock keeps its value and that
some flops of the pulsed clock change. They do not compare the captured values with expected
ones, which needs an ATPG tool.
