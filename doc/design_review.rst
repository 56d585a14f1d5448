Moorcroft-DFE design review
===========================

The plan was reviewed by reading only, against the requirements, before any
design work, and a second set of cases was taken after the specification was
written. Each row gives the failing case, its severity, the change made, and
the bench run, layout run or script that covers it. A row whose covering item
has not run yet says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 26 18

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - DR-01
     - The coefficient SRAMs power up as X in simulation and random in
       silicon, and X spreads through every update. All-zero taps after BIST
       are a stationary point of decision-directed LMS.
     - blocker
     - Initialization pass after every core reset, BIST exit and restart,
       writing the start set; training on the field-sync segment.
     - every bench run starts with no SRAM preload; ``bist`` and ``impulse``;
       gate simulation of every run from three random starts and from all
       ones, on both netlists (signoff-03, gatesim 20 of 20)
   * - DR-02
     - A self-clearing or core-domain soft reset bit locks the core in reset
       or gives a pulse shorter than a sample clock period.
     - blocker
     - ``RESET_CTRL`` in the SPI hold domain, reset only by ``rst_n``, level
       bits per domain.
     - bench ``reset_core`` and ``reset_smp``
   * - DR-03
     - A reset synchronizer on the stopped SCLK loses the first bits of the
       first frame.
     - major
     - SPI frame logic reset by ``rst_n`` or ``spi_cs_n`` high, released at the
       falling edge of ``spi_cs_n``.
     - bench ``reset_chip``
   * - DR-04
     - A reset of one side of an asynchronous FIFO leaves its pointer pair
       inconsistent, so stale samples and false flags follow.
     - major
     - Each FIFO is one reset domain; both sides clear, then release
       together.
     - bench ``fifo``, ``throughput``, ``reset_core`` and ``reset_smp``
   * - DR-05
     - A 60 um gap beside the northwest SRAMs cannot carry the north-south
       wiring.
     - major
     - Arms about 1,000 um wide with a corridor of at least 200 um; BIST
       collars compare locally.
     - global route of route-15 with no overflow, congestion map in
       ``doc/congestion.png``; ``scripts/corridor_nets.py`` on eco-03 counts
       172 nets through the corridor beside FB SRAM 0, on 19% of its 898
       vertical tracks (``make check-routed``)
   * - DR-06
     - MISO launched on the falling edge misses the host's 25 ns output
       budget.
     - major
     - MISO launched on the rising edge, sampled on the next rising edge.
     - bench SPI reads at 20 MHz in every run; ``spi_miso`` output setup met
       at every corner on the routed layout (signoff-03, slack 60 of 60)
   * - DR-07
     - A read with data straight after the address cannot meet the SRAM
       latency, and a snapshot copy could block it for 700 ns.
     - major
     - Dummy byte before read data; snapshot writes in slot cycle 10, host
       reads in cycle 11.
     - bench ``host``
   * - DR-08
     - The area allowance was spent on scan alone.
     - major
     - Allowance rebuilt bottom-up and derived again from the first
       synthesis; three units moved to the northwest arm.
     - ``scripts/check_floorplan.py`` by region (``make check-floorplan``
       and ``make check-routed``): after scan insertion (place-17) hub 54.7%,
       northwest arm 39.5%, southeast arm 59.1%; after the clock tree and
       repair (route-12) 57.9%, 41.4% and 62.0%, with 39.6% of the cells in
       the hub and 53.8% over the L; on the frozen outline (place-19 and
       eco-03) 54.3%, 39.0% and 58.5% placed, 56.5%, 41.0% and 61.4% routed,
       52.9% over the L
   * - DR-09
     - At 128 FB taps a square L gives arms narrower than an SRAM.
     - major
     - Arm width fixed by the SRAM and its corridor; height follows the area.
     - place-12 at 128 taps and place-13 at 192 taps, floorplan check passing
       on both; route-15 with arms of 1,000.32 um and the corridor count of
       DR-05
   * - DR-10
     - ``bist_mode`` is asynchronous, and the SRAM forbids access one cycle
       around an ``A_BIST_EN`` change.
     - major
     - ``bist_mode`` synchronized; one idle cycle each side; initialization
       pass on exit.
     - bench ``bist``; BIST on the routed netlist with a faulty SRAM
       (``make bist-netlist``, checks-01)
   * - DR-11
     - A coefficient at +32767 wraps to -32768 when the dither carries.
     - major
     - Saturation after the dithered rounding, in the model too.
     - bench ``saturation``
   * - DR-12
     - A drive-1 clock gate with eight sinks gives over 150 ps of clock slew.
     - minor
     - At most six sinks per gate, or a buffer after it.
     - sign-off clocks check passed, 27 of 27 items (signoff-01 to
       signoff-03)
   * - DR-13
     - Two samples per symbol pass between the FF slices, not one.
     - minor
     - 40 bits per symbol between FF slices.
     - bench ``impulse``
   * - DR-14
     - The south pad row of a square die had no room for fillers.
     - minor
     - Die set by the larger of core and pad rows; filler beside each supply
       pad; no supply pad on the east row.
     - pad-side check of the floorplan check (check-02); the kit's DRC
       (signoff-02 and signoff-03) found no marker on the ring beyond the
       markers where a bond pad meets its I/O cell, which sign-off does not
       count
   * - DR-15
     - Per-cut and per-area readings of via current limits differ 28 times.
     - minor
     - Read per cut.
     - ``scripts/check_current.py`` reads vias per cut (``make
       current-density``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 26 18

   * - Case
     - Failing case
     - Severity
     - Change
     - Covered by
   * - SR-1
     - ``spi_cs_n`` raised 25 ns after the last data bit resets the request,
       address and data before the core has taken the write.
     - major
     - Request toggle, address and write data in the SPI hold domain, reset
       only by ``rst_n``; the core adopts the toggle level on leaving reset.
     - bench ``reset_chip``
   * - SR-2
     - The asynchronous reset of one domain clears FIFO logic that the other,
       running domain reads.
     - major
     - The other side's reset passes a two-flop synchronizer, transfers stop,
       each side clears its own pointers synchronously.
     - bench ``fifo`` and ``reset_smp``
   * - SR-3
     - With no input, no slot runs, so a host read waits for ever and the
       data phase shifts out stale data.
     - major
     - Host reads are served in idle cycles; LATE and BIST status flags mark
       data that is not valid. A snapshot waits for its symbol and says BUSY.
     - bench ``host`` and ``reset_smp``
   * - SR-4
     - Scan capture with all three clocks pulsed in phase has unchecked hold
       paths between domains.
     - major
     - Each capture cycle pulses one clock pad while the others stay low.
     - rule in the specification, section Scan; scan simulation with one
       clock pulsed per capture on the routed netlist (checks-02)

Review of the signed-off layout
-------------------------------

The signed-off layout of signoff-03 was read again against the targets, with
its run records and reports. Each case below was found there, and the last
column names the run or script that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 26 18

   * - Case
     - Failing case
     - Severity
     - Change
     - Covered by
   * - LR-1
     - A core clock trunk drops to the minimum width for 0.33 um beside the
       Metal5 landing of a TopMetal1 strap's via stack. Every layout with
       clocks on Metal5 had one to three such jogs.
     - major
     - Clock nets route on Metal2 to Metal4.
     - route-16; ``make clock-tree`` on the release layout
   * - LR-2
     - The lockup latch opens 0.37 ns after the latest register, because
       the clock pad passes a falling edge 0.58 ns later than a rising one,
       and sign-off's skew over every sink reads 0.626 ns.
     - major
     - The tree stage hangs each latch's leaf buffer higher in the tree, and
       ``make clock-tree`` counts latches in the skew.
     - route-16; ``make clock-tree`` and sign-off's ``clock_skew_ns`` on the
       release layout
   * - LR-3
     - Sign-off extracts the DEF without fill. With the GDS fill drawn in as
       grounded metal, setup at the slow corner falls from +0.104 to
       -0.163 ns.
     - major
     - The repair after routing keeps 0.3 ns of setup on the extraction
       without fill.
     - fill-01, eco-04; ``make fill-timing`` in ``make signoff``
   * - LR-4
     - The run records give slack per mode and corner but no paths, so the
       next margin cannot be judged.
     - minor
     - ``make worst-paths`` lists the five worst setup and hold paths in
       ``func`` and ``bist`` with depth and distance.
     - ``make worst-paths`` in ``make signoff``; release-1.0
   * - LR-5
     - No document fixes the BIST run time, so a mutant that delays
       ``bist_done`` by three cycles survives, and three SRAM wrapper
       mutants show only on a faulty SRAM.
     - minor
     - The specification gives 2,575 cycles from the synchronized
       ``bist_mode``; the ``bist`` run checks it to the cycle, and a stuck
       bit is planted in every SRAM in turn.
     - bench ``bist``; ``make bist-netlist``, ``make bist-mutants``
   * - LR-6
     - The planned 32,000 cells are missed by 62% with no limit behind the
       plan.
     - minor
     - The area allowance gives the plan per unit against the synthesized
       count, with the reason the estimate was low.
     - specification, section Area allowance
   * - LR-7
     - About 1,000 by 380 um of the north-west band is empty while the hub
       and the south-east arm carry the repair buffers.
     - minor
     - ``dfe_combine`` in the band was tried and not taken, because the tree
       grew 0.42 ns longer and its skew rose to 0.46 ns.
     - place-20; specification, section Outline

Review of ECO 1
---------------

The plan of ECO 1 (the netlist difference, where the cells go, the frozen table
and the targets) was read against the requirements and the specification by a
reviewer who took no part in it, before sign-off judged the patched layout. The
reviewer worked each case through the patch table, the release netlist and a
trial of the patch stage. The rows from ECO-R6 on were found while the ECO was
built. Where a row names sign-off or a bench run on release 1.1, the covering
run is release-1.1, the clean rebuild of the ECO 1 run record (ECO
sign-off: SIGNOFF PASS with 30 checks).

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 26 18

   * - Case
     - Failing case
     - Severity
     - Change
     - Covered by
   * - ECO-R1
     - The ``saturation`` run writes ``STEP_FIXED`` 0. Its taps reached the
       rails only because shift 0 diverges, so with the floor the patched
       model stops with "rails not reached in both directions [0, 0]" and the
       run fails on the patched RTL. The saturation of DR-11 is then untested.
     - major
     - Release 1.1 gives the run a rail stream that reaches both rails at
       shift 2, in FF and FB slices. Its case files are the only release
       cases that change. The new ``step_floor`` run covers the floor.
     - bench ``saturation`` and ``step_floor`` in the ECO configuration;
       ``make step-floor-cases``
   * - ECO-R2
     - Two of the enable nets that the patch read already drove 8 loads, so
       the patch gave them 9, over the library's fanout limit of 8. Sign-off's
       extraction of the trial showed ``rebuffer67282/Y 9 (limit 8)``.
     - major
     - A layout net stands in for another only with a load to spare, and the
       patch table buffers a net that it would take over the limit and fails
       on any net left over it.
     - eco1-03 (no net over the limit); sign-off ``electrical`` on release
       1.1
   * - ECO-R3
     - Patch cells placed under a clock trunk's Metal2 made the router move the
       trunk ``clknet_11_8__f__022_`` and a leaf net, and the frozen clock-tree
       item compares cells, places and sinks but not wiring.
     - major
     - New cells keep 0.5 um clear of the trunks' Metal1 and Metal2 wiring,
       and the patch and repair stages fail when a trunk's wiring differs from
       release 1.0's. One leaf net (``clknet_leaf_100__022_``) is still
       rerouted, and its delay is in sign-off's timing.
     - eco1-03 (0 trunks rerouted); ``make step-floor-layout``
   * - ECO-R4
     - The targets counted fill cells (147 added, 105 removed), but sign-off's
       frozen figures count logic cells only, so up to 126 unplanned logic
       cells could pass.
     - major
     - The targets come from the patch table in logic cells: 20 added and 0
       removed, resized or moved.
     - sign-off ``goals`` on release 1.1
   * - ECO-R5
     - The interface gave ``STEP_FIXED`` and ``STEP_TABLE`` as the applied
       shift, and the ID register does not tell the releases apart.
     - minor
     - The interface gives them as the requested shift and says what is
       applied. The ID stays 0xDF01, because changing it would add logic
       that the change does not need.
     - *Moorcroft-DFE interface*, register ``ID``
   * - ECO-R6
     - The first patch tables read each input with its polarity inverted. The
       comparison of the patched layout with the resynthesized netlist still
       found 12 endpoints that differ.
     - major
     - The table's rows follow the inputs' values. The patch stage compares
       every endpoint after routing and fails on a difference.
     - eco1-01; ``make step-floor-layout``
   * - ECO-R7
     - The first repair stage ran the release's repairs on the patched layout.
       They resized 16 cells and padded 19 hold endpoints far from the patch
       on the repair commands' own default margins, and a resized hold
       buffer overlapped a release cell.
     - major
     - The repair runs only where a release margin (0.3 ns setup, 0.05 ns
       hold) is missed, which none is.
     - eco1-02, eco1-03 (0 cells changed by the repair)
   * - ECO-R8
     - The signatures hold ``scan_en`` and ``test_mode`` at 0, so a net could
       stand in for another that it equals only in functional mode.
     - minor
     - A net stands in for another only where the two also agree with every
       input free.
     - eco1-03
   * - ECO-R9
     - The ``step_shift`` registers still reset to 0, below the floor.
     - minor
     - None. They load the floored shift at the first slot start, before any
       update reads them, and every run compares from its first symbol.
     - bench, every run in the ECO configuration
   * - ECO-R10
     - With the floor, ``STEP_FIXED`` 0 or 1 under ``STEP_AUTO`` 0 gives the
       same shift as class 0 of the reset step table, so two mutants that keep
       ``STEP_AUTO`` at its reset value of 1 survived the first ECO sign-off
       run; release 1.0's ``saturation`` run had caught them.
     - minor
     - The ``step_floor`` run also writes ``STEP_FIXED`` 3, which is applied
       as written. A hand mutant with ``STEP_AUTO`` held at 1 fails it at
       symbol 450.
     - bench ``step_floor``; sign-off ``mutants`` on release 1.1

Release 1.2
-----------

Release 1.2 is synthesized from sources that carry ECO 1, so the step floor
is ordinary logic of ``dfe_step_ctrl`` and no longer a patch on a frozen
layout. It is a new layout of the same die with decap placed before detailed
routing. The decap plan (the budget, the regions, where the cells go, the sites
kept free and the frozen table) was read by a reviewer who took no part in it,
against the requirements and the specification, before the first layout run
with decap. The reviewer replayed the placement rules on release 1.1's layout
and recomputed the budget from its sign-off run. Rows R12-D1 to R12-D6 are its
findings; the plan was changed before the run.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 26 18

   * - Case
     - Failing case
     - Severity
     - Change
     - Covered by
   * - R12-1
     - The case of ECO-R5: releases 1.0 and 1.1 both read 0xDF01 from
       ``ID``, so the host cannot tell them apart or tell whether the part
       has the step floor.
     - minor
     - ``ID`` reads 0xDF12 in release 1.2, its low byte naming the release.
       The value is synthesized with the rest of the RTL, so it adds no
       patch logic.
     - bench, every run, which reads ``ID`` after ``rst_n`` and expects
       0xDF12; ``host`` reads it again after a sample-domain reset
   * - R12-D1
     - The table of free decap sites ignored the placement blockages that the
       placement script takes as used. Replayed with the script's rules on
       release 1.1, the SRAM strips held 0.992 nF, under their target of
       1.000 nF, and the hub would use 89%, not 83%.
     - major
     - The fit is counted by the script's own rules, blockages included, and
       the table gives those figures.
     - power-integrity guide, section Decoupling capacitance, Budget; the
       routing stage's decap report in the release 1.2 run
   * - R12-D2
     - The strips' target was 8.8% over their need, not the fifth that the
       guide stated, and a placement with 8% fewer free sites there would
       stop the flow. The strips carry 57% of the core's charge.
     - major
     - The strips reach 120 um around each SRAM instead of 100 um. Their
       need is 1.062 nF in 1.335 nF that fits. Every region gets a tenth over
       its need, as the guide now states, and the stage stops below the need.
     - the routing stage's decap report; ``make droop`` on release 1.2
   * - R12-D3
     - The margin stack is closed at peak power, while the specification
       judges the supply at 1.25 times peak. At 1.25 times the same stack is
       11.1% of 1.2 V. The static share of 2% for both rails is a budget that
       the Limits table did not state.
     - minor
     - No change to the stack. The factor of 1.25 belongs to the
       specification's static drop and current-density limits, and the droop
       target is the project's own, at the peak workload. Both budgets are
       now listed under Limits, beside the specification's.
     - ``make droop``, which fails when the static share is exceeded
   * - R12-D4
     - The droop check did not hold the given layout to the run that it
       read: release 1.1's layout with 6,077 cells of slice 2 deleted passed
       with changed figures.
     - minor
     - The check compares every cell but decap and fill with the run's
       layout and stops on a difference.
     - ``make droop-test``, whose second case removes one logic cell
   * - R12-D5
     - The guide said that the SRAMs draw a third of the core's charge. They
       draw 20.1% (14.65 of 72.82 mW).
     - minor
     - The sentence gives the SRAMs' fifth and the logic cells near the
       SRAMs as the reason for the strips' share.
     - power-integrity guide, section Decoupling capacitance
   * - R12-D6
     - The frozen table's reason names the pad ring, but no kept item
       compares the ring cells' places: a pad cell could move while its bond
       pad and pin stay. The ring DEF's generator claimed to keep the port
       nets and kept none.
     - minor
     - Sign-off's placement item compares no pad cell, so ``make ring-check``
       holds the 422 ring cells to release 1.1's places. The generator's
       claim is gone.
     - ``make ring-check`` and ``make ring-check-test`` (a pad moved by one
       site) in ``make signoff``

Derivative at 192 feedback taps
-------------------------------

The plan of the derivative (specification, section Derivative at 192 feedback
taps) was read by a reviewer who took no part in it, against the requirements,
before the derivative's first layout. The reviewer recomputed the outline from
the synthesized cell areas and the floorplan script's formulas, the SRAM
stacks, the pad rows, the channels and the corridor, traced the feedback sum
and the decision recursion through the RTL, scaled release 1.2's current files
for the ring segments along the notch and the inner-corner via stacks, and
redid the decap budget and its room by region. The outline, the SRAM places,
the pad pitches, the corridor count (239 wires against 539 tracks), the
six-input sum, the 12-cycle recursion, the current density (worst item the
Metal1 rail at 76.7% of the derated limit), the chains and the BIST run time
all reproduced. The four findings below are minor, and the plan was changed
before the first layout.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 26 18

   * - Case
     - Failing case
     - Severity
     - Change
     - Covered by
   * - D192-1
     - FB 2's SRAM, alone at the foot of the north-west stack, faced up
       into a channel that the back of FB 0's SRAM closed 41.5 um higher.
       That leaves 249 um of open height, 40% less than FB 3's lone channel
       had at 128 taps, so release 1.2's clean routing did not carry over.
     - minor
     - A lone SRAM at the foot of a hanging stack stands in R0 with its
       pins facing down, and its channel opens into the band of the
       north-west units. The 128-tap floorplan is unchanged.
     - global-route congestion map and router violations of the first
       layout (runs/derivative-192.rst)
   * - D192-2
     - The strips end 96 um short of the north-west arm's east edge, so 7 to
       14% of FB 2's slice lies outside them (7.1% of the lone slice did in
       release 1.2). The arm's need rises from 0.200 to 0.216 to 0.230 nF,
       and its target of 0.240 nF would keep less than a tenth over it.
     - minor
     - The arm's need is the upper end, 0.230 nF, and its target 0.276 nF.
     - ``make droop`` on the first layout, and the routing stage's decap
       report by region
   * - D192-3
     - The longest registered crossings are longer than the plan stated
       and longer than the 1 mm that the pipeline budget gives a wire:
       partial sums from FB 1 to the hub at least 1.71 mm, the decision hop
       from FB 2 to FB 3 at least 1.17 mm, BIST controls to the capture SRAM
       at least 1.05 mm. By estimate they need 3.0 to 3.8 ns of 7.299 ns.
     - minor
     - The plan gives these lengths and the estimate, and names the capture
       collar's control path as the longest BIST path.
     - setup in ``func`` and ``bist`` at the slow corner on the first
       layout (``make worst-paths`` and sign-off's slack check)
   * - D192-4
     - The plan counted 341 signal pins per 64x64 SRAM. The LEF has 342:
       ``A_DLY`` is a routed net, so each SRAM has 214 nets to the logic.
     - minor
     - Counts corrected. The share of the pin edge's tracks stays 21%.
     - none needed, a count from the LEF

Derivative: ``dfe_combine``'s band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass moved ``dfe_combine`` out of the hub into a band of its own
below the notch (runs/derivative-192.rst, route-192b and route-192c). A second
reviewer who took no part in the change read it against the requirements and
the specification, and measured the layouts of route-192a and route-192c and
release 1.2's floorplan. Every wire between ``dfe_combine`` and the units it
serves is registered at both ends, the longest at about 2.1 mm from centre to
centre (FB slice 1), the look-ahead select loop stays within about 0.5 mm inside
the band, and no region overlaps another at either size.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 26 18

   * - Case
     - Failing case
     - Severity
     - Change
     - Covered by
   * - C-1
     - The band at 192 taps was 147.4 um high for a need of 146 um, less
       than a row to spare. The floorplan stops when the need exceeds the
       band, and the unit grew 0.95% between two syntheses whose only change
       was in ``dfe_step_ctrl``.
     - major
     - The floorplan counts the band's height, with a row to spare, into the
       south-east stack that sets the core's height. The band is 163 um for
       146 um at 192 taps; the core is 30.24 um taller. The 128-tap outline
       is unchanged.
     - floorplan log of route-192d (``macros: notch-band units``)
   * - C-2
     - The SRAM strips took most of ``dfe_combine`` (2,825 of its 3,654
       routed cells), and held 1.449 nF of decap by the placing script's
       count against a need of 1.381 nF, 1.05 times, under the 1.1 times
       that the final layout must keep. The droop check could not judge it,
       since the run's power check stopped on the workload's name.
     - major
     - The workload's name is mended and the budget is drawn from the
       derivative's own run on route-192c (strips need 1.387 nF). The decap
       script counts each cell in the region of its centre, as the droop
       check does, and the targets are a fifth over the new needs.
     - ``make FB_TAPS=192 droop`` on route-192d
   * - C-3
     - The change also moves ``dfe_combine`` at 128 taps, where the
       specification still placed it in the hub; the 128-tap layout has not
       been built with it. At 128 taps the band is 196.6 um high, 7.5 um
       above FB 3's channel, for a need of about 133 um.
     - minor
     - The specification says where ``dfe_combine`` stands at both sizes and
       that the 128-tap layout has not been rebuilt with the band.
     - none in this job; the next 128-tap layout
   * - C-4
     - The run record gave the placed slack's gain but not the routed loss:
       +0.750 to +0.256 ns at global route and +0.727 to +0.127 ns on the
       flow's own extraction, level again (+0.315 and +0.301 ns) after the
       repair on sign-off's extraction.
     - minor
     - The run record's table gives each stage.
     - runs/derivative-192.rst
   * - C-5
     - Two figures of the plan's floorplan (FF 0's corner and the hub's
       channel) were route-192a's, not the frozen layout's.
     - minor
     - The frozen outline's figures are taken from route-192d's floorplan.
     - specification, section RTL freeze and frozen outline

Derivative: step floor
~~~~~~~~~~~~~~~~~~~~~~

The derivative applies a step-shift floor of 3 at 192 taps, where release 1.2
keeps 2 (specification, section Step floor). A reviewer who took no part in the
change read it against the requirements and the specification. The reviewer
simulated ``dfe_step_ctrl`` against the model at 6 to 9 regions (80 settings for
each length, 0 mismatches), built benches with floors of 2 and 4 at 192 taps,
both of which all 11 bench runs caught at symbol 5 or 6, and ran the model at
160 and 224 taps. The six findings below are minor.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 26 18

   * - Case
     - Failing case
     - Severity
     - Change
     - Covered by
   * - F-1
     - The documents gave the loop gain at 192 taps as about 1.5 times that
       at 128. That is the FB share alone. With the FF taps of the quarter
       the ratio is about 1.35 (*K* of 1.390 against 1.031), and at shift 2
       the gain at 192 taps (0.348) is still below the 0.516 of shift 1 at
       128 taps that the specification calls near the edge.
     - minor
     - The specification gives *K* at every length and says that the gain
       shows the trend only and that the floor of 3 rests on the acquisition
       study. The model's comment no longer claims a proportional gain. The
       RTL's comment is left as it stands, since the RTL is frozen.
     - specification, sections Step sizes and Step floor
   * - F-2
     - Section ECO 1 claimed that the floor of 2 is the same bound for any
       channel.
     - minor
     - The claim is limited to the study's channel at 128 taps, and the
       section says that shift 2 does not settle on that channel at 192 taps.
     - specification, section ECO 1
   * - F-3
     - The rule gives a floor of 3 at 160 and 224 taps too, but only 192 taps
       has cases, bench runs and a layout, and the specification said
       nothing about the other two lengths.
     - minor
     - Section Step floor says so and gives the model's lock and MER at 160
       and 224 taps with floors 2 and 3, with the command that reproduces
       them. At 224 taps lock at shift 3 is marginal (last metric 500
       against a ``THRESH2`` of 512).
     - ``model/convergence.py --taps 160`` and ``--taps 224``
   * - F-4
     - The power-integrity document explained the peak workload by a shift
       of 2 only.
     - minor
     - It adds that at 192 taps the die applies its floor of 3, still the
       largest step it can apply, so the workload stays the peak case.
     - power integrity, section Limits
   * - F-5
     - The reproduction commands and folders did not agree. Section Step
       floor gave the command without ``--out``, which overwrites the
       128-tap table, and the specification named a folder that ``make
       FB_TAPS=192 convergence`` does not write.
     - minor
     - The specification names ``make FB_TAPS=192 convergence`` and its
       folder ``build/192/convergence``, and gives the script's command with
       ``--out``. The make target passes ``--taps`` from ``FB_TAPS``.
     - ``make -n FB_TAPS=192 convergence``
   * - F-6
     - The convergence script wrote ``windows.csv`` without quoting, so a
       setting name that contains a comma split into two fields.
     - minor
     - The file is written by a CSV writer, which quotes such names.
     - ``windows.csv`` of the runs at 160 and 224 taps read back with six
       fields in every row

Derivative: balanced arms
~~~~~~~~~~~~~~~~~~~~~~~~~

The closure moves the capture SRAM and its unit from the south-east arm into
the north-west arm, beside FB 2's SRAM, and takes the growth allowance from the
derivative's own layouts (specification, section Closure: balanced arms). A
reviewer who took no part in the change read it against the requirements and
the specification's sizes, outline, pad and derivative sections. The reviewer
reproduced the outline (core 2,000.64 by 2,313.36 um, L 3,471,150 um2, 53.9%
predicted), the stacks, channels and bands, the pad pitches (86.45 to 176.77 um
against the 85 um that the south row needs, no core pad on the notch's edges),
the distances of the moved unit (each path registered at both ends and about
1.7 mm or less), the static drop and the current density near the inner corner,
and the 128-tap floorplan, which the rule leaves unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 26 18

   * - Case
     - Failing case
     - Severity
     - Change
     - Covered by
   * - CL-1
     - The closure changes the outline that was frozen at the derivative's
       RTL freeze. The die falls from 3,175.20 to 3,114.72 um in height and
       the notch's lower edge from y = 1,587.60 to 1,557.36 um, so the west
       pad pitch falls from 133.43 to 130.25 um, and the frozen ring, pad map
       and outline no longer match.
     - blocker
     - The outline is frozen again in one change: the ring DEF of the
       ``[frozen]`` table, the pad map, the specification's outline table and
       the configuration's die goal are regenerated from the closure's final
       layout, with the reason written in the specification. The 77 pads keep
       their sides and order, and the locked die-area goal of the first freeze
       still bounds the die.
     - sign-off's frozen and goals checks on the closure's layout;
       ``make FB_TAPS=192 check-routed`` (pad sides and notch edges)
   * - CL-2
     - The decap needs came from route-192d, where FB 4 and FB 5 shared a
       channel. With FB 3 and FB 4 paired and FB 5 alone, the south-east
       arm's share of slice charge outside the strips rises by up to 8.8%,
       so a fifth over the old need would leave 1.05 of the new need.
     - major
     - The needs are drawn again from the derivative's peak-workload run on
       the closure's own placement, and the final layout places a fifth
       over them.
     - ``make FB_TAPS=192 droop`` on the final layout, every region at least
       1.1 times its own need by cell centre
   * - CL-3
     - The capture unit's wires (about 100) join the north-west corridor
       traffic. Counted with broadcast nets split, 467 wires would exceed 60%
       of the corridor's tracks if the grid's fallback of a 50 um strap pitch
       were taken.
     - major
     - The grid keeps its 100 um pitch, since the static drop measured by
       sign-off stays within the limit, and the corridor's nets are counted
       on the routed layout.
     - sign-off's ir check; ``make FB_TAPS=192 check-routed`` (corridor nets)
   * - CL-4
     - Nothing in the plan brought the core clock's skew down to 0.35 ns,
       and the capture registers, their gate and the capture SRAM's clock
       pins now stand near the north-west inner corner, where a unit raised
       the skew from 0.27 to 0.46 ns in place-20.
     - major
     - The tree builder's skew bound falls from 0.3 to 0.15 ns, tried first
       on the closure's placement (0.305 ns against 0.109 ns over every sink
       before routing), and the clock-tree check holds the derivative to
       0.35 ns.
     - ``make FB_TAPS=192 clock-tree`` on sign-off's extraction
   * - CL-5
     - The memory BIST section named the capture SRAM, about 1.05 mm from
       the controller, as the end of the longest BIST control path. With the
       closure it is FB 3's collar, at least 1.09 mm away.
     - minor
     - The section names FB 3's collar and its distance.
     - sign-off's slack check at the slow corner in bist
   * - CL-6
     - The first freeze's decap estimate gave the south-east arm 0.42 of an
       added slice instead of about 0.76, and the north-west target as
       0.80 nF instead of 0.84 nF.
     - minor
     - The specification records both slips beside the estimate, which the
       derivative's own budgets have replaced.
     - the closure's decap budget (CL-2)

Release 2.0: SRAM access power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The finding below came from counting the SRAMs' accesses in the workload
against sign-off's power engine (power-integrity guide, section SRAM access
power). Its change is in both levels' configurations and layouts.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 26 18

   * - Case
     - Failing case
     - Severity
     - Change
     - Covered by
   * - SP-1
     - Sign-off's power engine gave each 64x64 SRAM about 2.43 mW on the
       workload, where its counted accesses at the Liberty's energies take
       4.25 mW, so the core was 11.0 mW (128 taps) and 14.8 mW (192 taps)
       under its power, and the IR drop, current density and droop rested
       on that. At the counted power the SRAM strips drooped 64.8 and
       63.2 mV against the 60 mV target.
     - major
     - The count is a make target and an own check at sign-off, the
       configurations add the largest difference per master as per-macro
       power, the droop and power-report scripts add it to the engine's
       instance table, and the strips get more decap with a narrower repair
       band (56.6 and 59.4 mV). Their decap stays at 1.08 and 1.01 times
       the need, listed as open.
     - the record run of release 2.0 (``make signoff-record``): sign-off's
       power and ir checks with the per-macro power, and the own checks
       ``sram-access-power``, ``droop`` and ``current-density``
