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

SRAM access power
-----------------

Sign-off's power engine undercounts the SRAMs. Their Liberty views give each
rising edge of ``A_CLK`` an energy under a condition on ``A_MEN``, ``A_WEN``
and ``A_REN`` (39.05 pJ for a read and 50.50 pJ for a write of a 64x64 at the
typical corner), and the engine weighs those energies by the pins' separate
duty cycles, although the enables move together and the clock gate passes an
edge only when the SRAM is enabled. On the workload it gave each 64x64 SRAM
about 2.43 mW, where its counted accesses take 4.25 mW.

Since release 2.0 the access power is counted and added to sign-off's figures:

#. ``tests/sram_access_monitor.sv`` is bound into both SRAM models. It counts
   the rising edges of ``A_CLK`` in each joint state of ``A_MEN``, ``A_WEN``
   and ``A_REN``, and those of ``A_BIST_CLK`` in each joint state of the BIST
   enables, with an edge at an unknown enable counted apart.
#. ``make sram-access-power`` runs the bench's workload with the monitor (the
   simulator's four-state run, 0 to 386,470.712 ns, the window of sign-off's
   power check) and ``scripts/sram_access_power.py``, which reads each clock
   pin's rise energies and their conditions from the SRAMs' typical Liberty,
   prices every edge, and sets the result against the engine's figure of each
   instance in the run's ``power/instances.tsv``. It fails on a missing or
   unread monitor line, an instance without a row or a row without a line, an
   edge in a state that the workload never reaches (``001``, ``010``, ``011``
   and ``111``) or at an unknown enable, a run of another length, and a
   configured per-macro power that lies below the largest difference of its
   master or more than 0.010 mW above it.
#. The largest difference of each master is sign-off's ``[power] macro_mw``
   in both levels' configurations, which sign-off adds to every instance of
   the master: 1.824 mW on each 64x64 and 0.024 mW on the capture SRAM at 128
   taps, 1.841 mW and 0.024 mW at 192 taps. It reaches the run's totals and
   the supply currents of its ir check (the supply pads carry the corrected
   current, as the power report checks), but not ``power/instances.tsv``,
   which keeps the engine's figures. ``scripts/decap_droop.py`` and
   ``scripts/power_report.py`` therefore add the configuration's per-macro
   power to each instance themselves, and both fail when the table and the
   configuration do not add up to the run's power (``make droop-test`` and
   ``make power-report-test`` show it with a configuration that lacks it).

``make sram-access-test`` holds the count to a known answer. The memory BIST
bench runs March C-, 5 reads and 5 writes a word on ``A_BIST_CLK``, over the
64 words of each coefficient SRAM (the collar skips addresses 64 to 255) and
the 256 of the capture SRAM, and the initialization pass after the reset and
after BIST writes words 0 to 15 of each coefficient SRAM on ``A_CLK``. The
count must give 320 reads, 320 BIST writes and 32 writes on each 64x64, 1,280
reads and writes on the capture SRAM, and 0.64383 and 3.07815 mW over the
bench's 47,018.7 ns, worked out by hand from the Liberty's energies. The same
target shows the script failing on a log without the capture SRAM's line, on
instance rows without one SRAM, on one edge in state ``111``, on three edges
at an unknown enable and on a line without one of its counts.

The workload writes each coefficient SRAM twice per symbol, not three times.
Slot cycles 8 and 9 write back the two updated words of the previous slot's
quarter, and cycle 10 copies a live word into the snapshot only in the eight
slots after the host arms a snapshot (specification, Snapshot), in which
updates pause. The workload arms one snapshot, at symbol 1,200, so cycle 10
is idle in nearly every slot. Each 64x64 makes about 31,800 reads (8 a slot,
and the host's live-tap reads in the FF SRAMs) and 7,960 writes, which include
the initialization pass's 16. The plan's estimate of three writes per symbol
at the full line rate is an upper bound for a host that snapshots without a
pause.

The figures per instance come from the runs named at their heads:

.. include:: sram_access.rst

At 192 taps:

.. include:: sram_access_192.rst

What the count leaves out: it prices the clock pins' access energies only. The
engine's figure for the data, address and BIST pins' internal power and the
leakage is replaced, not added to, since each instance's corrected figure is
the engine's plus the difference. Each master's largest difference is added
to all its instances, which over-counts the others by up to 0.04 mW each.

The grid at the counted power
-----------------------------

Sign-off's power and ir checks (``signoff run --only power,ir``) and the
project's droop and current-density checks were run on each level's final
layout of the tree before the correction with the engine's power (runs
power-before-128 and power-before-192), on the same layouts with the
per-macro power (power-after-128 and power-after-192), and on the layouts
rebuilt with the SRAM strips' larger decap (power-fix-128 and power-fix-192).
Current densities are at 1.25 times peak power as shares of the allowed
density; drops are at peak power.

================================ ========== ========== ========== ========== ========== ==========
Figure                           Before 128 After 128  Fixed 128  Before 192 After 192  Fixed 192
================================ ========== ========== ========== ========== ========== ==========
Whole die (mW)                   143.75     154.72     154.72     164.47     179.23     179.48
Core (mW)                        72.29      83.26      83.26      93.02      107.77     108.03
SRAMs (mW)                       14.65      25.62      25.62      19.46      34.22      34.26
Static drop VDD                  0.93%      1.04%      0.98%      0.94%      1.05%      1.03%
Static drop VSS                  0.60%      0.68%      0.68%      0.69%      0.79%      0.79%
Both rails together (budget 2%)  1.54%      1.72%      1.67%      1.64%      1.85%      1.82%
Worst current density, Metal1    57.4%      66.5%      69.4%      84.0%      97.7%      98.0%
SRAM straps, Metal5              21.1%      26.9%      27.0%      22.2%      28.4%      28.7%
Vias over the SRAMs, Via4        5.3%       6.2%       6.2%       6.1%       6.6%       6.6%
Vias over the SRAMs, TopVia1     27.8%      35.4%      35.6%      29.2%      37.5%      37.9%
Droop hub (mV)                   53.4       53.4       53.4       51.8       51.8       51.8
Droop north-west arm (mV)        53.1       53.1       53.1       52.2       52.2       52.2
Droop south-east arm (mV)        46.0       46.0       46.0       52.2       52.2       52.2
Droop SRAM strips (mV)           56.4       64.8       56.6       54.3       63.2       59.4
Decap over need, hub             1.16       1.16       1.16       1.20       1.20       1.20
Decap over need, north-west arm  1.17       1.17       1.17       1.20       1.20       1.20
Decap over need, south-east arm  1.49       1.49       1.49       1.20       1.20       1.20
Decap over need, SRAM strips     1.08       0.91       1.08       1.13       0.94       1.01
================================ ========== ========== ========== ========== ========== ==========

The static drop stays under the specification's 1.6% a rail and the
project's 2% for both rails, and every supply wire and via under the allowed
density. With the engine's power the SRAM strips held their droop; with the
counted power they droop 64.8 mV at 128 taps and 63.2 mV at 192, over the
60 mV target, since the SRAMs' charge lies almost wholly in the strips. The
routing stage now places the strips' decap from the new needs (1.289 nF and
1.640 nF) with a tenth over them as targets, and keeps a band of one site
(128 taps) or none (192 taps) for the repair after routing in the strips,
against two and one before. The rows there cannot hold more: at 192 taps the
strips took 1.659 nF of the 1.804 nF target with no band, and a lower
placement density (0.55 for 0.62, tried and not kept) left them 1.511 nF with
a band of one, because the slices' logic stays beside its SRAMs. Both levels
now keep the 60 mV target (56.6 and 59.4 mV), but the strips hold only 1.08
and 1.01 times their need, short of the tenth that the other regions have;
this is listed as open. The repair after routing placed its cells with no
band in the strips at 192 taps.

The worst current-density items
-------------------------------

The worst item at 192 taps is a VSS Metal1 rail piece at (764.96, 408.24) to
(765.29, 408.24), the third row of the hub from the core's bottom edge, at
84.0% of the allowed density with the engine's power and 98.0% with the
counted power on the final layout. Its neighbours are decap cells
(``decap_43030`` and ``decap_43031``) and a filler, and no logic cell. The
nearest via stack from the rail to TopMetal1 stands 14.6 um west at x =
750.32 and carries 0.019 mA; the next ones stand at x = 650.32 and 850.32. The
rail has a stack at every TopMetal1 strap, every 100 um, as every rail on the
die does, so no strap or stack is missing there.

The rail's voltage rises smoothly by about 2.5 uV per um along the row, but
steps by 0.12 mV over the 2.7 um between the two decap cells, and in sign-off's
current file the 0.172 mA of the worst piece runs through a chain of three
short pieces whose end nodes pass less than 0.002 mA on to other pieces and
hold no cell terminal. ``scripts/current_balance.py`` (an analysis, not a
check) follows every Metal1 piece above 0.08 mA to the ends of its chain the
same way. In power-after-192 all 634 such pieces on VSS and all 756 on VDD,
and at 128 taps (power-after-128) all 66 on VDD and 771 on VSS, lie in chains
that do not conserve current, so their currents are not the cells' current.
The heaviest rail pieces whose chains do balance carry 0.058 mA (VSS) and
0.071 mA (VDD) at 192 taps, 32.7% and 40.2% of the allowed density, and 0.073
mA (41.3%) at 128 taps. The cause of the worst figure is therefore the solver's
current at a few nodes of the rails, not a missing strap or stack, and the
grid was not changed for it. The project's current-density check still judges
every piece as the current file gives it, and its figures above are those.

Decoupling capacitance
----------------------

From release 1.2 the rows hold decoupling cells (decap) as well as fill. The
static limits above say nothing about the first nanosecond after a clock edge,
when the clock tree, the registers and the SRAMs switch together. The bond
wires and the package let the pads deliver only about the cycle's average
current over that time, so the rest comes from the capacitance between VDD
and VSS on the die. This section gives the budget for that capacitance, the
target it is sized to, and where the cells go. The budget was first drawn from
the sign-off run of release 1.1, which has no decap, before the first layout of
release 1.2; since release 2.0 the SRAM strips' need comes from the counted SRAM
power (section The grid at the counted power).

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

``make decap-budget`` gives each region's need, the decap that brings its
droop to 60 mV, from the level's sign-off run. The table below comes from run
record-47b0902-128 of the 128-tap layout with the RTL repairs:

.. include:: decap_budget.rst

The flow places a tenth more than the need in each region, where the rows
hold it, and stops if a region cannot hold its need. At 128 taps the needs are
those of run power-128r, on the first layout of the repaired RTL, and the
targets are rounded up to the next 0.01 nF for the repair after routing. The
south-east arm keeps the higher target of release 1.1's need:

============== ========= ========== ========== ============
Region         Need      Target     Placed     Placed/need
============== ========= ========== ========== ============
Hub            0.285 nF  0.320 nF   0.320 nF   1.12
North-west arm 0.223 nF  0.250 nF   0.250 nF   1.12
South-east arm 0.093 nF  0.140 nF   0.140 nF   1.51
SRAM strips    1.322 nF  1.418 nF   1.418 nF   1.07
============== ========= ========== ========== ============

The SRAM strips need the most, because most of the core's charge is drawn
there: the SRAMs draw over a quarter of it at the counted power, and more than
half of the logic cells stand within 120 um of an SRAM. Their rows are full
with a band of one site beside each placed cell, so their target stays at
1.418 nF, 1.07 times the need. In release 1.2, at the engine's power, the
strips needed 1.062 nF and took 1.168 nF with a band of two.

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

Droop at the counted power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The droop check (``make droop``) on the 128-tap layout of run
record-47b0902-128 gives, with each decap cell counted in the region of its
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
  here, with the access energies counted from the workload as the section
  SRAM access power says.
* The switching activity comes from a simulation without cell delays, so
  glitch power is left out.
* The drop is static. It uses the average current of the workload, with ideal
  supplies at the bond pads, and leaves out bond wires, the package, the board
  and any transient (di/dt) drop. The decap cells' effect is judged only by
  the first-order droop above.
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
FB slices and nine SRAMs. Its figures come from its own run of sign-off's
power and ir checks with the counted SRAM power (run power-fix-192 on the
layout rebuilt with the strips' new decap) and are written by ``make
FB_TAPS=192 power-report``. The core takes 108.0 mW of the 179.5 mW at the
peak workload, and the static drop at peak is 1.03% on VDD and 0.79% on VSS
against 1.6%. The ring segments along the notch carry at most 4.4% of their
derated limit, the via stacks near the inner corner at most 1.8% and the
supply pad connections at most 8.8%, at 1.25 times peak. The grid has no
TopVia2 under the supply bond pads' passivation openings (specification,
section Closure: clock trees, metal fill and supply pads).

.. include:: power_figures_192.rst

.. image:: ir_drop_192.png
   :width: 60%

The derivative's decap budget follows the method above. The needs of the hub
and the arms were drawn from its own peak-workload run on the closure's
placement (budget-192e in the run table), with a fifth over them as targets,
and the SRAM strips' need from run power-after-192 at the counted SRAM power,
with a tenth over it as the target and no band in the strips. The table below
is the budget of run power-fix-192 (``make FB_TAPS=192 decap-budget``). Every
region keeps its droop under 60 mV; the hub and both arms hold 1.20 times
their need, and the SRAM strips 1.01 times (1.659 nF of the 1.804 nF target),
which is listed as open.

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
