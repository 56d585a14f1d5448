Routing, fill and GDS
=====================

Runs route-01 to route-10 take the clock-tree databases through ``flow/route.tcl``: antenna diodes at
the SRAMs, global routing, repair of setup and hold on the global routes, antenna repair, detailed
routing on Metal2 to Metal5 (Metal1 only inside the cells), fill cells and extraction. gds-01 streams
the routed DEF with KLayout and adds the kit's seal ring and metal fill to the top cell.

Short between the supply nets
-----------------------------

route-01 (from cts-02) ended with 49 markers. One was a short of VDD and VSS on TopMetal2 along the
notch, 1,010 um long, and the power grid step had warned of it in every floorplan since place-01.
The core straps on TopMetal2 run every 100 um, and the one at y = 1350.68 um fell into the band of
35 um along the notch that the ring's legs take, over the VDD leg. ``flow/pdn.tcl`` now puts a
TopMetal2 obstruction over the band along the notch's lower edge, and a TopMetal1 one over the band
along its west edge, before the grid is drawn, and removes them before the legs are added. The strap
now ends at the core's inner corner, the grid step reports no short, and both nets remain joined.

Pads without a net
------------------

The other 48 markers were shorts between each of the eight ADC pads and its bond pad, on every
layer of their abutting pins, because these pins are on no net. The routing stage now joins each
pad without a net to its bond pad by a net of their own, marked special so that the routers leave it
alone. Extraction refuses such a net, which has no wire, so it is removed in memory after the
database, DEF and netlist are written (route-07).

Crossing between the south-east SRAM pairs
------------------------------------------

With the adjustments that had halved detailed routing elsewhere (0.65 on Metal2, 0.5 on Metal3,
0.15 above), global routing failed on the design of cts-03. 301 nets cross the gap of 44 um between
the SRAMs of ``g_fb[2]`` and ``g_fb[3]``, from the hub to the east of the south-east arm, where the
router counted 292 tracks. The router also gave up the double-width rule on eight clock trunks to
find room. The congestion map (``doc/congestion.png``) shows the same band, white between the two
grey SRAMs of the south-east arm. Global routing alone takes under a minute, so four sets of
adjustments were judged there:

========= =========================== ======================= =============== ==========
Run       Metal2, Metal3, Metal4, M5  Gcells over capacity    Trunks unruled  func WNS
========= =========================== ======================= =============== ==========
route-02  0.65, 0.5, 0.15, 0.15       failed                  8               --
route-03  0.3, 0.3, 0.15, 0.15        63                      8               +0.486
route-04  0.5, 0.3, 0.15, 0.15        67                      8               +0.514
route-05  0.3, 0.1, 0.1, 0.05         39                      0               +0.503
route-06  0.2, 0, 0, 0                39                      0               +0.499
========= =========================== ======================= =============== ==========

In route-05 and route-06 all 39 crowded gcells lie on the bond nets of the ADC pads, which route-03
to route-06 still routed, and the SRAM gap has room. The flow takes the adjustments of route-05.
Detailed routing of the whole die then takes about 25 s and ends with no marker (route-07).
``make route`` fails if the router drops the rule of any clock trunk.

Timing after routing
--------------------

route-08 met with 0.940 ns on extracted wires, but on ideal clocks: each stage reads the
constraints afresh, and the routing stage had not set ``clock_tree_built``. The stage now reads them
again with the trees built, as the clock stage does. route-09 then read a miss of 2.611 ns in func,
on the recovery of ``rst_n`` into the SPI registers:

============================= ============ ============
Step on the path              route-09     route-09
                              as extracted bond pads out
============================= ============ ============
Port net capacitance          1.883 pF     0.26 pF
Board driver into the port    2.16 ns      0.14 ns
``rst_n`` arrival at its port 6.12 ns      2.35 ns
func WNS                      -2.611       +0.548
============================= ============ ============

``rst_n`` is timed from the mean clock arrival at the registers, and its bound is one core period.
The extraction counted the metal of each bond pad's pin, 70 um square on six layers, as 1.64 pF of
wire on the port's net, though the net has no wire, and the same on the clock ports put 2.3 ns
ahead of every tree. A sign-off run on the same DEF (``--only slack`` in a scratch configuration that
names the platform's LEFs) gave no such capacitance and passed every slack item, with 0.499 ns of
setup and 0.056 ns of hold slack. The routing stage now takes the bond pads off the ports' nets in
memory before extraction, after the database, DEF and netlist are written.

========================================== ========== ========== ========== ==========
Figure                                     route-01   route-08   route-09   route-10
========================================== ========== ========== ========== ==========
func WNS, slow, extracted                  --         +0.940     +0.548     +0.535
Hold, fast, extracted                      --         +0.104     +0.085     +0.095
Router markers                             49         0          0          0
Antenna violations after routing           0          0          0          0
Signal wire                                3.96 m     3.96 m     3.95 m     4.00 m
Cells without SRAMs and fill, um2          1,112,098  1,113,120  1,124,275  1,109,350
========================================== ========== ========== ========== ==========

route-10 routes the last clean rebuild (place-15 to cts-04) of the RTL that ignores the reset control
bits in test mode.

route-01 read its slack from estimates, as its extraction had not reached the timer. Each routed run
adds 2,398 antenna diodes beside the SRAMs' inputs and the gates that their outputs drive, because the
SRAMs' abstracts have no antenna values and the router's check cannot see those wires' charge. The
antenna repair on global routes adds a few more, and about 115,000 fill cells close the rows.

Sign-off on the routed DEF
--------------------------

When these runs were made, sign-off's configuration could not read ``final.def``, since it knew
neither the bond pad nor the pad ring's corner and filler cells. A scratch copy that names the
platform's LEFs ran five groups on the DEF of route-09 (slack-01) and three on that of route-10
(slack-02):

=========== ============================ ============================ ===============================
Check       route-09                     route-10                     Remark
=========== ============================ ============================ ===============================
slack       pass, 0.499 / 0.056 ns       pass, 0.404 / 0.065 ns       setup / hold slack
routing     pass                         pass                         no marker, open or short
antenna     pass                         --                           pads' inputs have no gate area
clocks      pass, 27 items               pass, 27 items               mean latency 2.03 / 1.99 ns
electrical  fail                         --                           the output pads' own limits
=========== ============================ ============================ ===============================

The electrical items are the slew and capacitance limits of the 20 output pads (1.2 ns and 2.1 pF at
the slow corner), which no board load of 10 pF meets. Sign-off takes such a pin under
``[[timing.macro_pin]]``, which the configuration does not yet list.

Sign-off's figure of clock skew, 0.683 ns on route-09 and 0.641 ns on route-10, comes from the lockup
latches: their ``GATE_N`` opens on the falling edge, whose latency differs from that of the rising
edge at the flops. Over the registers alone, sign-off's latencies on route-10 spread by 0.223 ns on
``clk_core`` and 0.099 ns on ``smp_clk`` at the slow corner, against 0.245 ns and 0.146 ns in the
routing stage's own measure, which takes the late rising edge and counts the SRAMs' clock pins.

GDS
---

``make gds`` streams ``final.def`` with the platform's layer map, naming every LEF by its full path,
since the technology file counts its own paths from the DEF's folder. The cells are read empty and
filled from the kit's layouts, and the step stops on any placed cell that no layout filled. The
kit's ``sealring.py`` then adds the seal ring to the top cell, and ``filler.py`` the metal fill on
Metal1 to TopMetal2 within it. In gds-01 the seal ring came out 2,661 um wide and 2,801 um tall on a
die of 2,801 um by 2,661 um, because its PCell lays its length along x, so the die's width now goes
in as its height (gds-02). The Activ and GatPoly fill is left out, since on a die of this size it runs
for longer than half an hour. The metal fill takes about 5 min, and ``make gds`` about 6.

Not checked
-----------

The kit's DRC and LVS decks have not been run on ``final.gds``, and Activ, GatPoly and Metal1 may be
below their density limits without their fill. The antenna diodes beside the SRAMs are not checked
by any deck here. The width of the routed trunks is not measured by a script. The routed netlist is
not proved equal to the RTL.
