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

The peak workload is the testbench run ``workload``. It acquires the
heavy-multipath stream with every region at step class 0, the largest step of
the step table, so every tap adapts. Class 0 asks for a shift of 2, and from
release 1.1 the die applies no shift below 2 (specification, Step sizes), so the
workload runs at the largest step that the die applies. It keeps the capture running and reads live taps,
snapshot and capture words over SPI without pause, so every slice, SRAM and
FIFO is busy. Sign-off's power check
takes the switching activity of that run, in mode ``func`` at the typical
corner, and its ir check solves the static drop of VDD and VSS with each rail
fed at its supply pads' bond pads.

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
