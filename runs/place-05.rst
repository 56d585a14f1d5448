Channel shares and placed timing
================================

Runs place-04 and place-05 place the RTL of synth-03 with ``make place``.

Cause
-----

Each SRAM pair shares its channel between the two slices at their pins, in proportion to their
area. The share was held to 30% or more, so the capture unit (713 cells) kept 30% of its channel,
and FB slice 3 above it placed at 73% in its region against 54% to 57% in the others.

Fix
---

The share is held to 15% or more. The floorplan step now reports::

    macros: u_core.g_fb[3].u_slice       6214 cells in  181498 um2,  61% full after growth
    macros: u_core.u_capture              713 cells in   34031 um2,  52% full after growth

and every slice region places at 54% to 59%.

=================== =========== ===========
Figure, func slow   place-04    place-05
=================== =========== ===========
WNS                 -3.131 ns   -1.381 ns
TNS                 -116.027 ns -86.307 ns
Hold                -0.662 ns   -0.646 ns
Density overflow    0.0955      0.0970
Use of the L        52.3%       52.3%
=================== =========== ===========

bist gives the same slack as func. shift meets with 14.078 ns at the slow corner. The clocks
are ideal and no timing repair runs before the clock tree, so these figures show the RTL's paths
over the floorplan rather than a closed layout. A clean rebuild of the same inputs (place-06) drew
-2.920 ns and -88.439 ns, so the worst slack moves by about 1.5 ns between placements.

Paths that miss
---------------

Of the 109 endpoints that missed in place-04, most end in the sequencer (``mem_ack``,
``writeback_pending``, ``host_word``, ``sram_addr``), in ``u_step_ctrl`` (``error_sum``,
``step_shift``), which the floorplan keeps in the north-west arm, and in the FB slices
(``base``, ``product``). The step control reads ``sym_error`` of ``u_combine`` in the hub without
a register at its own end, and the sequencer's SRAM controls cross up to 1 mm to the slices in one
cycle. In place-06 the worst path runs from ``u_mbist.bist_hold`` in the north-west arm through
ten gates of the sequencer in the hub, 9.61 ns against 6.69 ns. Registers at the far ends of
these wires would remove most of the misses.

Not checked
-----------

No global route ran, so the overflow is the placer's density overflow, and corridor congestion
is not measured. Hold is on ideal clocks.
