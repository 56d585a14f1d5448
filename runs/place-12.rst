Repair before the clock tree
============================

Runs place-07 to place-13 take the placed die at ``FB_TAPS`` = 128 from a placement that was
only buffered for the library's limits to one that is repaired for setup, as a flow does before
the clock tree. The figures are the worst setup slack at the slow corner (1.08 V, 125 C, 5% OCV,
0.219 ns of uncertainty on ``clk_core``) on placement wires and ideal clocks, with the scan flops
and clock gates in place. func and bist gave the same figures in every run.

Cause
-----

place-07 placed the RTL of synth-05 with the flow of place-06. Its worst path ran inside the
sequencer and missed by 1.528 ns:

========================= ========================= ===== ======== ======= =======
Start                     End                       Gates Distance Wire    Slack
========================= ========================= ===== ======== ======= =======
``u_sequencer.cycle[3]``  ``u_sequencer.host_read`` 15    30 um    1357 um -1.528
========================= ========================= ===== ======== ======= =======

The two registers stand 30 um apart, but three gates of drive strength 1 in the decode of the slot
cycle (a NAND2, a NAND3 and an O21AI) each drive about 0.12 pF to loads in the hub and the
south-east arm, and their edges take 0.75 to 1.67 ns. That is within the library's limit of
2.5 ns, so the repair of limits left them, and no timing repair ran.

The repair of limits did buffer the long and heavy nets, but none of its 4,708 buffers joined a
group. The legalizer keeps every region to its own group, so it moved each buffer that stood in a
slice channel out to the nearest free row, by up to 701 um, and the wire length grew by 18% in
legalization.

The layout showed two more faults. Global placement spread the step control and the register file
over the two FB channels of the north-west arm, between the two bands of their region, and the
legalizer then moved about 40 of their cells by 100 to 260 um, so that each unit ended in two
places some 500 um apart. In place-10 the worst path was the core reset, from
``u_core_rst_sync.stage2`` through 32 buffers to ``g_ff[0].u_slice.operand``, 1,800 um away, with
0.22 ns to spare. Nothing ties the synchronizer to a place, so the placer had left it at the top of
the north-west arm.

Fix
---

``flow/place.tcl`` now works in three steps, each followed by legalization:

1. timing-driven global placement, with the netlist as synthesis wrote it;
2. repair of slew, capacitance and fanout (8) to the limits of the library;
3. repair of setup, with the constraints of every mode loaded.

After each repair every cell without a group joins the group of the region that it stands in, or
else the one group that all its neighbours share (place-08). The wire length now grows by 2% in
legalization. In place-08 the cells that still moved far were cells of the netlist that global
placement had left in the notch or outside their own region.

The north-west SRAM pairs hang from the top of the arm, and the step control, the register file
and the BIST controller share one band between the hub and the lowest SRAM (place-09). The core
reset synchronizer stands in a box of 60 um at the inner corner of the L, amid the registers that
it resets (place-11). The floorplan step reports both::

    macros: north-west units in a band of 395 um, 73 um of it needed
    macros: inner_corner_units              2 cells in    3600 um2,   3% full after growth

=========================== ========= ========= ========= ========= ========= =========
Run                         place-07  place-08  place-09  place-10  place-11  place-12
=========================== ========= ========= ========= ========= ========= =========
RTL                         synth-05  synth-05  synth-05  synth-06  synth-06  synth-07
WNS after the limits repair -1.528    -0.643    -0.376    -0.650    -1.903    +0.621
WNS                         -1.528    +0.175    +0.261    +0.221    +0.821    +1.088
TNS                         -70.051   0         0         0         0         0
Largest legalizer move      701 um    307 um    388 um    333 um    534 um    304 um
Use of the L                52.3%     52.3%     52.0%     52.0%     51.8%     51.9%
=========================== ========= ========= ========= ========= ========= =========

The worst path of each run:

=========== ================================ ================================== =======
Run         Start                            End                                Slack
=========== ================================ ================================== =======
place-07    ``u_sequencer.cycle[3]``         ``u_sequencer.host_read``          -1.528
place-08    ``u_sequencer.sram_source[0]``   ``g_fb[0]`` SRAM ``A_DIN[22]``     +0.175
place-09    ``u_sequencer.sram_source[1]``   ``g_fb[2]`` SRAM ``A_DIN[31]``     +0.261
place-10    ``u_core_rst_sync.stage2``       ``g_ff[0].operand`` reset pin      +0.221
place-11    ``g_ff[0].quarter_word``         ``g_ff[0].base[2]``                +0.821
place-12    ``g_fb[2].leak_active_shift[2]`` ``g_fb[2].base[0]``                +1.088
=========== ================================ ================================== =======

In place-08 and place-09 the sequencer's choice of write data crossed about 1 mm to an FB SRAM in
one cycle, and the RTL of synth-06 registers it beside the slice. The core reset path of place-10
gained 1.6 ns in place-11 (+1.80 ns). The worst paths of place-12 lie inside the slices, in the
coefficient update, where logic depth sets the slack:

================================= ========================== ===== ======== =======
Start                             End                        Gates Distance Slack
================================= ========================== ===== ======== =======
``g_fb[2].leak_active_shift[2]``  ``g_fb[2].base[0]``        32    30 um    +1.088
``g_fb[0].quarter_word[11]``      ``g_fb[0].base[0]``        33    79 um    +1.090
``g_fb[0].leak_active_shift[3]``  ``g_fb[0].base[2]``        40    81 um    +1.095
``g_ff[1].leak_active_shift[3]``  ``g_ff[1].base[0]``        31    93 um    +1.108
================================= ========================== ===== ======== =======

place-12 is the clean rebuild that CI runs. ``make place check-floorplan early`` with the equivalence check took 5.1
and 5.6 min at four threads in two clean rebuilds, and the equivalence check and the early sign-off
passed (eq-03, early-06). place-13 ran the same flow at ``FB_TAPS`` = 192, on a die of 2.80 mm by
3.08 mm, and met with 0.584 ns to spare, so the floorplan follows the feedback length.

Reset bypass
------------

The checks now count, in each mode, the registers that ``rst_n`` resets beyond the two reset
synchronizers and the SPI, and list them in ``reports/reset_bypass_MODE.txt``. In func and bist
every such register is reached through the test bypass of a synchronizer, which case analysis of
``test_mode`` should cut.

=========== ======================= ======================= ====================
Netlist     ``u_core_rst_sync``     ``u_smp_rst_sync``      Registers in func
=========== ======================= ======================= ====================
synth-05    multiplexer cell        gates                   52
synth-06    cut                     cut                     0
synth-07    gates                   gates                   7,936
=========== ======================= ======================= ====================

Where synthesis builds the bypass of gates, it adds the term ``arst & stage2`` to keep the output
steady while ``test_mode`` turns. That term depends on no constant, so case analysis cannot cut
it, and ``rst_n`` then reaches the registers under the bound of 7.299 ns of the reset constraints.
In place-12 these paths met with 1.43 ns to spare and did not steer the repair, while in place-02
they made up most of the TNS of -3127 ns. Only a multiplexer cell of the kit inside the ``dfe_reset_sync`` wrapper makes
the cut independent of synthesis.

Not checked
-----------

Hold is on ideal clocks and is left to the repair after the clock tree. No global route ran, so
the overflow is the placer's density overflow. Each figure comes from one placement seed. The
repair warns that 55 to 62 data inputs of the SRAMs have slews up to 0.563 ns, against the
SRAMs' limit of 0.595 ns, and that two nets ahead of reset pins could be upset by their
neighbours. Neither is judged before routing.
