Moorcroft-DFE power integrity
=============================

The core of Moorcroft-DFE runs from 1.2 V, which enters on six VDD and six VSS
pads: two of each on the west side, one of each on the north side west of the
notch, and three of each on the south side. The pad ring runs from 3.3 V on
three IOVDD and three IOVSS pads on the notch edges, and the eight ADC sites
there have no supply connection in this revision. This guide tells you how the
core supply is distributed, what the die draws at its peak workload, and how
far the grid stays from its limits. The pad positions are in the pad map of
*Moorcroft-DFE integration notes*.

How the core is fed
-------------------

Each supply pad joins a ring around the L-shaped core. The ring is 10 um wide
per net with 5 um spacing, on TopMetal1 along the upright sides and on
TopMetal2 along the level ones, and two legs along the notch edges close it
around the L. The core grid has TopMetal1 and TopMetal2 straps, 4 um wide at a
100 um pitch, that end on the ring. The cells take their supply from Metal1
rails (0.44 um) on every row, which reach TopMetal1 through a via stack at
every strap. The rails stop at the core edge and are not joined to the ring,
because rails beside the SRAMs near the west pads would otherwise carry the
SRAMs' current from the ring to the first strap. Each SRAM is crossed by
Metal5 straps, 2 um wide at a 10 um pitch, that pick up its Metal4 supply pins
and join the TopMetal1 straps above. The grid is kept out of the notch, apart
from the ring legs along its two edges.

Limits
------

The specification sets two limits on the core supply, both at 1.25 times the
power of the peak workload:

================================== ============================================
Quantity                           Limit
================================== ============================================
Static IR drop, VDD and VSS each   at most 2% of 1.2 V (1.6% at peak power,
                                   since static drop scales with current)
Supply current density             at most 50% of the technology LEF's DC limit
                                   on every supply wire (per um of width) and
                                   via (per cut)
================================== ============================================

From release 1.2 the project adds two budgets of its own at the peak workload,
which the section Decoupling capacitance derives:

================================== ============================================
Quantity                           Budget
================================== ============================================
Static drop, VDD and VSS added     at most 2% of 1.2 V at peak power
First-order droop, each region     at most 60 mV (5% of 1.2 V)
================================== ============================================

The peak workload is the testbench run ``workload``. It acquires the
heavy-multipath stream with every region at step class 0, the largest step of
the step table, so every tap adapts. Class 0 asks for a shift of 2, and from
release 1.1 the die applies no shift below 2 (specification, Step sizes), so the
workload runs at the largest step that the die applies. At 192 taps the die
applies its floor of 3 instead, which is still the largest step it can apply
there, so the workload remains the peak case. It keeps the capture running and reads live taps,
snapshot and capture words over SPI without pause, so every slice, SRAM and
FIFO is busy. Sign-off's power check
takes the switching activity of that run, in mode ``func`` at the typical
corner, and its ir check solves the static drop of VDD and VSS with each rail
fed at its supply pads' bond pads.

Decoupling capacitance
----------------------

From release 1.2 the rows hold decoupling cells (decap) as well as fill. The
static limits above say nothing about the first nanosecond after a clock edge,
when the clock tree, the registers and the SRAMs switch together. The bond
wires and the package let the pads deliver only about the cycle's average
current over that time, so the rest comes from the capacitance between VDD
and VSS on the die. This section gives the budget for that capacitance, the
target it is sized to, and where the cells go. The budget was drawn from the
sign-off run of release 1.1, which has no decap, before the first layout of
release 1.2.

Droop target
~~~~~~~~~~~~

The slow corner that timing is signed off at runs the cells from 1.08 V, 10%
under the nominal 1.2 V. That 10% is shared out as follows, and the droop gets
what is left:

================================== ============ ===============================
Share of the slow corner's margin  Of 1.2 V     Source
================================== ============ ===============================
Board regulation at the pads       3%           integration notes, Supplies
Static drop, VDD and VSS together  2%           at peak power; 1.48% in
                                                release 1.1
First-order droop, each region     5% (60 mV)   this budget
================================== ============ ===============================

The static share is the project's own budget beside the specification's
limit of 1.6% on each rail at peak power, and the droop check fails when both
rails' worst static drops at peak power add up to more than 2%. The stack is
taken at the peak workload itself. The specification's factor of 1.25 belongs
to its static drop and current-density limits, and the droop has no limit in
the specification. The droop is a first-order figure: the charge that a region
draws in the first nanosecond above the average current, over the capacitance
inside that region. It leaves out the charge that the grid brings from
neighbouring regions within the nanosecond, so it is larger than the droop that
a transient solution would give.

Charge by region
~~~~~~~~~~~~~~~~

The script ``scripts/decap_droop.py`` takes the power of every instance from
sign-off's power check at the peak workload (typical corner) and places it in
one of four regions by the centre of the instance:

* the SRAM strips, which reach 120 um around each SRAM, so that at least one
  TopMetal1 strap (100 um pitch) lies between an SRAM's edge and the strip's,
  and a decap cell there shares the straps that feed the SRAM,
* the hub, the north-west arm and the south-east arm of the L, outside the
  strips, split at the inner corner of the notch.

Each instance's charge per ``clk_core`` cycle is its internal and switching
power over 1.2 V and 137 MHz. The part that falls in the first nanosecond after
the rising edge is taken as follows:

======================== ============================== =======================
Instances                Part in the first nanosecond   Reason
======================== ============================== =======================
SRAMs                    1 / 3.07                       the read access takes
                                                        3.07 ns at the typical
                                                        corner (Liberty)
Registers                half the internal power, all   the clock pins switch
                         the switching power            on both edges; outputs
                                                        switch on the rising
                                                        one
Clock buffers and gates  half                           the clock falls half a
                                                        cycle later
Other logic              1 / 4.3                        data settles 4.3 ns
                                                        after the edge at the
                                                        typical corner (7.299
                                                        ns less 3.0 ns of
                                                        setup slack)
======================== ============================== =======================

The pads deliver the cycle's average current throughout, so the charge that the
region's own capacitance must give is the first nanosecond's charge less one
nanosecond of the average current.

The intrinsic capacitance of the logic that does not switch is the capacitance
of every net, from sign-off's typical extraction, times the chance that its
driver does not toggle in a cycle (from the workload's activity). A quiet net
is held to one rail by its driver, so its capacitance lies between the rails.
The cells' internal nodes, their diffusion and the wells are left out, and the
SRAMs are taken to hold none, which makes the figure small.

Decap cells
~~~~~~~~~~~

The kit's two decap cells were simulated with the kit's transistor models at
1.2 V and 25 C (``make decap-cells``, which also holds the settings of the flow
to these values):

================ ======= ============= ================ ====================
Cell             Sites   Capacitance   Leakage (model)  Leakage (Liberty)
================ ======= ============= ================ ====================
sg13g2_decap_8   7       35.5 fF       0.80 nW          0.79 nW
sg13g2_decap_4   4       17.9 fF       0.40 nW          0.40 nW
================ ======= ============= ================ ====================

A full decap_8 is 2.8 fF per square micron. The whole budget below costs about
0.05 mW of leakage at 25 C.

Budget
~~~~~~

The budget from release 1.1 (``make decap-budget``) gives each region's need,
the decap that brings its droop to 60 mV:

.. include:: decap_budget.rst

The flow places a tenth more than the need in each region, for the differences
of a new placement, and stops if a region cannot hold its need:

============== ========= ========== =============================== ===========
Region         Need      Placed     Decap that fits in release 1.1  Share used
============== ========= ========== =============================== ===========
Hub            0.285 nF  0.314 nF   0.369 nF                        85%
North-west arm 0.205 nF  0.226 nF   0.670 nF                        34%
South-east arm 0.127 nF  0.140 nF   0.434 nF                        32%
SRAM strips    1.062 nF  1.168 nF   1.335 nF                        87%
============== ========= ========== =============================== ===========

The decap that fits was counted by the placement script's own rules on release
1.1's final layout with its fill removed, blockages and the band included. The
SRAM strips need the most, because two thirds of the core's charge is drawn
there: the SRAMs draw a fifth of it, and more than half of the logic cells
stand within 120 um of an SRAM. The hub is the densest region and has the
least room to spare.

Placement
~~~~~~~~~

``flow/decap.tcl`` runs in the routing stage, after the clock tree, global
routing, the repair on global routes and the antenna repair, and before
detailed routing. Decap placed after detailed routing breaks the Metal1 spacing
rule M1.b, and placed before it the router keeps its wires clear. The script

#. solves the static drop of VDD with the supply pads as sources, at the slow
   corner and with the timer's default activity, since the workload's
   activity is known only to sign-off (the ranking needs the drop's shape,
   not its size),
#. finds the regions by query: the rows' extent, the notch at its centre and
   the SRAM instances,
#. collects every run of free sites in the rows, less a band of two sites at
   each end beside a placed cell, an SRAM halo or a blockage,
#. fills the runs from the worst drop down, with decap_8 and then decap_4, until
   the region holds its share, and
#. connects the cells to VDD and VSS and checks the placement.

The band keeps room beside every cell for the repair on sign-off's extraction
after routing, which resizes cells and adds buffers in place. That repair
removes and replaces the fill cells only, and the decap stays where it stands.
Runs too short for a decap_4 after the band are left free as well.

Decap is counted in neither the logic cells nor the utilization of the L. The
floorplan check reports it beside them, and the droop check ``make droop``
judges each region of the signed-off layout against the 60 mV target, and
fails when the static share is exceeded. ``make droop-test`` shows that the
same layout without its decap fails.

Droop of release 1.2
~~~~~~~~~~~~~~~~~~~~

The droop check on the signed-off layout of release 1.2 (run release-1.2,
``make droop``) gives, with each decap cell counted in the region of its
centre:

.. include:: decap_droop.rst

Reading the figures
-------------------

The figures below are generated from one sign-off run, which the first
paragraph names. You read them as follows.

* The power table gives each group of instances as the power report computes
  it. Only the core groups load VDD and VSS. The SRAM rows come from the SRAMs'
  Liberty views.
* The IR-drop table gives the worst and average drop of each rail at peak
  power and the worst drop scaled to 1.25 times peak power, which is the figure
  that the 2% limit applies to. For VSS the drop is the rise of the ground
  level above 0 V.
* The worst instances are the cells with the largest drop on each rail. The
  picture shows the same drop over the whole die, with one colour scale for
  both rails.
* In the current-density tables every current is already taken at 1.25 times
  peak power, and the last column is the share of the allowed density, which
  is half the DC limit. Any value up to 100% passes. The ring legs and the via
  stacks around the inner corner of the notch are listed on their own, because
  the ring turns there around the empty notch.
* The supply-pad table gives the current of each pad at peak power and at 1.25
  times peak power, with its source. Use it to size bond wires, package
  traces and board decoupling per pad.

Figures of the last run
-----------------------

.. include:: power_figures.rst

What is an estimate
-------------------

The figures above are computed, not measured, and rest on these models:

* The SRAMs' power comes from the internal-power tables of their typical
  Liberty views, which are the kit's own and are not checked against silicon
  here.
* The switching activity comes from a simulation without cell delays, so
  glitch power is left out.
* The drop is static. It uses the average current of the workload, with ideal
  supplies at the bond pads, and leaves out bond wires, the package, the board
  and any transient (di/dt) drop. The layout has no decoupling cells, since
  its rows are filled with plain fill cells.
* Power and drop are given at the typical corner only.
* The current of the IOVDD and IOVSS pads is the pads' power divided by 3.3 V
  and shared equally among the three pads of each net. Sign-off does not solve
  these nets, and the output drivers' switching peaks are far above this
  average.
* The eight ADC sites are given a large switching power by the pad model
  although nothing is connected to them. That power is part of the die's total
  in the sign-off report, and it is left out of every supply current here.
* Segments inside the pins of cells, SRAMs and pads are not judged for current
  density, because their width is not in the layout's DEF.

The static solution shares the current very unevenly among the core supply
pads. The pads nearest the hub and the FF slices carry most of it, and the two
middle pairs on the south side carry almost none. You must still bond and
decouple every supply pad, because the transient current of the clock edges is
shared by the nearest pads and is not in these figures.

Derivative at 192 taps
----------------------

The derivative draws its supply through the same twelve core pads, with six
FB slices and nine SRAMs. Its figures come from its own sign-off run (run
release-2.0 on release 2.0's layout) and are written by ``make FB_TAPS=192
power-report``. The core takes 93.0 mW of the 164.5 mW at the peak workload,
and the static drop at peak is 0.94% on VDD and 0.69% on VSS against 1.6%. The
ring segments along the notch carry at most 3.8% of their derated limit, the
via stacks near the inner corner at most 1.7% and the supply pad connections at
most 7.5%, at 1.25 times peak. The grid has no TopVia2 under the supply bond
pads' passivation openings (specification, section Closure: clock trees, metal
fill and supply pads).

.. include:: power_figures_192.rst

.. image:: ir_drop_192.png
   :width: 60%

The derivative's decap budget follows the method above. Its needs were drawn
from its own peak-workload run on the closure's placement (budget-192e in the
run table), and the routing stage places a fifth over them, with one site of
band in the SRAM strips. The table below is that budget (``make FB_TAPS=192
decap-budget``). On release 2.0's final layout every region keeps its droop
under 60 mV and holds at least a tenth over its need: the hub and both arms
1.20 times and the SRAM strips 1.13 times (runs record of release 2.0, finding
3).

.. include:: decap_budget_192.rst

Regenerating the figures
------------------------

When a new sign-off run has replaced the one in ``build/signoff``, you
regenerate the figures and the picture with::

    make power-report POWER_RUN=<run> POWER_COMMIT=<commit>

``POWER_RUN`` is the run's name in the run table and ``POWER_COMMIT`` the commit
of the layout and sources that it signed off. The target runs
``scripts/check_current.py`` on the run's current files, then
``scripts/power_report.py``, which rewrites ``doc/power_figures.rst`` and
``doc/ir_drop.png`` and writes the full report to ``build/pi/power_report.txt``.
It fails on a missing or unreadable input, on a line it cannot parse, when the
routed DEF is not the one that the run signed off, when a tracked input of the
run differs at the given commit, and when the run table gives other figures
for the named run. It also fails, after writing every file, when a limit is
exceeded. ``make power-report-test`` shows that the script fails on a copy of
the run with one log removed and on a copy with one broken line in a voltage
file.
