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
