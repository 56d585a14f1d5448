Clock trees and the slice regions
=================================

Runs cts-01 to cts-04 build the clock trees of the stitched design (scan-02, and scan-03 and scan-04
in the clean rebuilds) with ``flow/cts.tcl``: leaves of at most eight sinks, the fanout limit of the
library, and the rule ``clock_trunk`` (twice the minimum width and spacing) on every clock net whose
loads are all buffers or inverters of the tree, that is from the pad down to the nets that drive the
leaf buffers. The constraints are then read again with ``clock_tree_built`` set, so the port budgets
follow the tree, and setup and hold are repaired, hold with a margin of 0.1 ns for the SRAMs' read
ports.

Cause
-----

cts-01 built a tree with 1,787 buffers and 703 mm of wire for the 8,652 sinks of ``clk_core``, with
register latencies from 2.28 to 5.04 ns and a skew of 2.76 ns. After the tree func missed by 3.3 ns
at 4,110 ends. The tree's buffers belong to no region, and the legalizer keeps every region to its own
group, so it pushed each buffer that the builder put in a slice channel out to the nearest free row,
as it had done with the repair buffers of place-07. Leaves then sat hundreds of microns from their
sinks.

Fix
---

The clock tree stage releases every cell from its region first. The regions have served their
purpose once the slices are placed, and every later cell may then stand where the tools put it.

=============================== =========== ===========
Figure, ``clk_core``            cts-01      cts-02
=============================== =========== ===========
Tree buffers                    1,787       1,712
Levels                          16          14
Tree wire                       703 mm      210 mm
Register latency from the port  2.28-5.04   1.71-2.30
Skew, builder's figure          2.76 ns     0.59 ns
Skew at the registers, repaired --          0.31 ns
func WNS after the tree         -3.296      -1.238
func WNS after repair           --          +0.673
=============================== =========== ===========

The latencies from the port include about 0.45 ns in the input pad. The buffer count hardly changed,
but the wire fell to a third. The builder's figure of skew counts the 85 clock gates, which the tree
reaches up to 0.9 ns before their registers. The stage's own figure takes the registers, latches and
SRAM clock pins after repair.

Tree of ``clk_core``
--------------------

cts-04 builds the tree of the last clean rebuild (place-15, scan-04). The clock enters on the west
edge at the hub's mid-height, and a trunk of four inverters runs from the core's west edge to the
centre of the hub at (1133, 915). There it splits into four branches, each with the rule on every
level down to the nets that drive the leaf buffers. The sinks are registers, latches and SRAM clock
pins, counted by the quarter of the L that they stand in:

========================= ============== ============ ================ ================
Branch, level 5           Place (um)     Hub sinks    North-west sinks South-east sinks
========================= ============== ============ ================ ================
hub, west                 (1115, 1002)   2,174        70               0
hub, east and combiner    (1108, 1002)   940          64               1,199
north-west arm            (1133, 1172)   1            2,181            0
south-east arm            (1265, 767)    0            0                2,022
========================= ============== ============ ================ ================

The branches into the arms start from the inner corner of the L. About 130 sinks in the lowest band of
the north-west arm (the step control, the register file and the BIST controller) hang on the hub's
branches. 594 nets of the three clocks carry the rule. No clock gate drives more than six sinks,
since the builder puts its leaf buffers behind every gate. The SRAMs' 14 clock pins (``A_CLK`` and
``A_BIST_CLK``) are sinks of the tree.

================================= =========== =========== =========== ===========
Figure at the slow corner         cts-02      cts-03      cts-04      route-10
================================= =========== =========== =========== ===========
Pad, port to core side            0.45 ns     0.44 ns     0.44 ns     0.45 ns
Insertion behind the pad          1.27-1.58   1.52-1.73   1.50-1.68   1.50-1.74
Insertion from the port, latest   2.03 ns     2.17 ns     2.12 ns     2.19 ns
Skew at the registers and SRAMs   0.31 ns     0.21 ns     0.18 ns     0.25 ns
func WNS after the tree           -1.238      +0.072      -0.281      --
func WNS after repair             +0.673      +0.055      +0.628      +0.535
Hold buffers                      911         1,195       1,184       76
================================= =========== =========== =========== ===========

route-10 is timed on extracted wires, the others on placement estimates, and its hold buffers are
those of the repair on global routes. ``smp_clk`` has a skew of 0.15 ns and ``spi_sclk`` 0.01 ns
after routing. Insertion stays within 3.5 ns and skew within 0.6 ns for every clock.

Not checked
-----------

The bound given to the builder on skew (0.3 ns) did not bind, as it accepted 0.59 ns with the gates
counted. Hold repair works at the margin of 0.1 ns on every end, not only at the SRAMs, and adds
about 1,200 buffers. The slack after the tree moves by half a nanosecond between rebuilds of nearly
the same netlist (cts-03 and cts-04). The width of the routed trunks is not measured.
