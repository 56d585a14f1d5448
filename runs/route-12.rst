Port budgets, ADC pads, supply rails and the frozen outline
==========================================================

Runs place-16 to route-11 and place-17 to route-12 rebuild the layout from synthesis after the
misses of signoff-01 that the layout causes. The partial sign-off run slack-03 judged route-11
without the GDS checks.

Port budgets
------------

The demodulator, SPI and tester budgets were set with ``at_mean_arrival``, so they counted from the
mean clock arrival at the registers. At pads sign-off counts them from the clock's edge at its pin,
so every smp, out and SPI port failed its bounds (smp inputs read [3.25, 23.25] ns against [2, 22]).
The constraints now give plain ``-clock`` port delays, and placement, the tree's repair and routing
ran against them. In slack-03 the sdc check passes 33 of 33 items and the slack check 60 of 60.

ADC pads
--------

The routing stage joined each unconnected ADC pad's ``pad`` pin to its bond pad by a special net, so
that the router does not take the abutting pins for a short. In the final netlist the pad's model
(``assign pad = padres; assign padres = pad;``) then became ``wire x = x`` and gate simulation, the
activity run and IR drop stopped. The stage now removes those nets after detailed routing and before
it writes the database and DEF. A scratch copy of route-10 without them passed sign-off's routing
check (6 of 6) and gatesim (20 of 20) before the change went in.

Supply rails beside the SRAMs
-----------------------------

``make current-density`` on the current files of slack-03 failed 48 Metal1 items, at up to 149% of
half the DC limit. All of them lie on three rows right beside the pin edges of FF SRAM 0 and FB SRAM
0, between the west ring (x = 375 um) and the first straps (x = 450 and 550 um). The rails were
joined to the ring and so carried part of the SRAMs' current from the pad-fed ring to the straps::

    VSS: 316589 items, over the limit 16
     149.0%  followpin Metal1 (392.99, 1799.28) to (401.12, 1799.28)

The rails now end at the core edge (``flow/pdn.tcl``), so the SRAMs' current reaches them only over
the TopMetal straps. route-12 has not had its own current files yet.

Utilization and the NW.b1 marker
--------------------------------

route-11 came to 54.1% over the L, above the target of 54%. The cells added after placement (clock
tree, 1,054 hold buffers, 2,398 antenna diodes at the SRAM inputs and repair) were 11% of the placed
scan netlist, against an allowance of 10%. The allowance is now 12%, which adds three rows to each
half of the L's height. The SRAM halo went from 2 to 4 um, because the NW.b1 marker of signoff-01 lay where the
first row's NWell came within 1.8 um of the capture SRAM's NWell at its pin edge.

Results
-------

========================== ================ ================ ================
Figure                     route-10         route-11         route-12
========================== ================ ================ ================
Die                        2801.28 x        2801.28 x        2801.28 x
                           2661.12 um       2661.12 um       2683.80 um
Utilization over the L     53.9%            54.1%            53.8%
Setup slack, func, slow    +0.535 ns        +1.093 ns        +0.479 ns
Hold slack, func, fast     +0.095 ns        +0.090 ns        +0.067 ns
Overflow, router markers   0, 0             0, 0             0, 0
clk_core skew (registers   0.245 ns         0.353 ns         0.356 ns
and SRAM pins)
========================== ================ ================ ================

Setup and hold are the routing stage's figures on its own extraction. The route-10 skew is the
stage's figure, and the later two are ``make clock-tree``'s. Sign-off's setup and hold slack on
route-11 (slack-03) were +0.890 ns and +0.029 ns, its IR drop 0.67% on VDD and 0.55% on VSS, and
its power at the peak workload 144.2 mW, of which 71.5 mW is in the output pads.

Not judged in these runs: DRC and LVS, which need the GDS with the new fill, and the current
density of route-12.
