Moorcroft-DFE integration notes
===============================

Moorcroft-DFE is a complete die with its own pad ring, so you integrate it in a
package, on a board and in the receiver's firmware rather than inside another
chip. The die is built at 128 feedback taps (level ``moorcroft_dfe``, releases
1.0 to 1.2) and at 192 (the derivative ``moorcroft_dfe_192``, release 2.0).
These notes give what the package, the board, the host software and the test
floor must provide for both. The sections before Derivative at 192 taps
(release 2.0) describe the 128-tap die, and that section gives what differs in
the derivative. The function of the ports and registers is in
*Moorcroft-DFE interface*, and the power figures behind the supply currents are
in *Moorcroft-DFE power integrity*.

Pads
----

The die is 2,801.28 um by 2,706.48 um and has 77 pads: 51 signal pads, six VDD
and six VSS pads for the core, three IOVDD and three IOVSS pads for the pad
ring, and eight ADC sites. Every pad except the ADC sites has a 70 um by 70 um
bond pad outside its I/O cell, centred on the I/O cell along the side. The ADC
sites have no connection and no bond pad in this revision, so nothing can be
bonded to them.

The table lists every pad of the routed layout by side, from the lower or left
end of the side, with its centre along that side. It is generated from the
layout.

.. include:: pad_map.rst

Supplies
--------

The core runs from 1.2 V on the VDD and VSS pads, and the pad ring from 3.3 V
on the IOVDD and IOVSS pads, which sit on the notch edges. The board must hold
VDD against VSS within 3% of 1.2 V at the pads, ripple included, because the
die's timing is signed off at 1.08 V and the rest of that margin goes to the
die's own static drop and first-order droop (see *Moorcroft-DFE power
integrity*, section Decoupling capacitance). Inputs are
``sg13g2_IOPadIn`` cells and outputs ``sg13g2_IOPadOut16mA`` cells, which are
timed into a 10 pF board load.

The table gives the current of each supply pad at the peak workload and at
1.25 times that load, from the last sign-off run. The core pads' currents come
from the static solution of the supply grid, and the I/O pads' from their power
divided by the supply voltage. Both are averages over the workload, so the board
must still decouple every supply pad for the clock edges and the output
drivers' switching.

.. include:: power_figures.rst
   :start-after: .. supply pad table
   :end-before: .. end of the supply pad table

Bond and decouple every supply pad. The static solution gives the two middle
pairs on the south side almost no current, but they share the transient
current of the logic above them.

Clocks
------

======================= ========================================================
Clock                   Board requirement
======================= ========================================================
``clk_core``            137 MHz (period 7.299 ns), free-running, from its own
                        pad; 20 MHz on the tester in ``shift``
``smp_clk``             21.52 MHz (period 46.468 ns) from the demodulator, with
                        data valid 22 ns after the rising edge at the latest and
                        held 2 ns
``spi_sclk``            up to 20 MHz (period 50 ns), idle low, only during
                        frames
======================= ========================================================

The three clocks are asynchronous to each other in ``func`` and ``bist``. The
die's timing reserves 3% of each period as setup uncertainty (0.219 ns for
``clk_core``) and 50 ps for hold, so the jitter of each clock source must stay
within that. ``smp_clk`` may stop; the core then waits with its state kept, and
pairs already taken are not lost.

Board timing
------------

The input and output timing of every signal pad at the board follows. It is
generated from the die's Liberty models.

.. include:: board_timing.rst

Reset and bring-up
------------------

``rst_n`` resets every domain. Each reset synchronizer asserts at once and
releases after two edges of its own clock, so both ``clk_core`` and
``smp_clk`` must run while ``rst_n`` is released. The SPI registers see
``rst_n`` without a synchronizer, so ``spi_sclk`` must be idle and ``spi_cs_n``
high around the release.

#. Hold ``rst_n`` low and ``spi_cs_n`` high, with ``test_mode``, ``scan_en``
   and ``bist_mode`` low, and start ``clk_core`` and ``smp_clk``.
#. Release ``rst_n`` while ``spi_cs_n`` is high. The core runs its
   initialization pass of 48 core cycles and then waits for the first sample
   with ``smp_seg_sync``. The first SPI frame after the release is served.
#. Read ``ID`` and ``CONFIG`` to check the part and its feedback length.
   ``ID`` reads 0xDF12 on release 1.2, and 0xDF01 on releases 1.0 and 1.1,
   which differ only in the step floor.
#. Write the adaptation settings (``CTRL``, ``STEP_TABLE``, thresholds,
   offsets), then write ``CTRL.RESTART`` so that they apply from the first
   symbol of the next segment.
#. Symbols leave on ``out_*`` with ``out_valid``, four symbols behind the input
   (the reference tap is FF tap 9).

``RESET_CTRL`` resets the core alone (bit 0) or the sample side alone (bit 1)
until you write the bit back to 0. Every SPI read ends with a status byte; a
read answered with CORE_RESET, BIST or LATE carries no data, and you repeat it.

To read a consistent tap set, write ``SNAP_AT`` with a symbol count ahead of
``SYMBOL_COUNT``, write ``SNAP_CTRL.ARM``, wait until ``SNAP_CTRL`` reads 0, and
read coefficient words 8 to 15. For the MER display, write ``CAPT_CTRL.START``
and read capture words below ``CAPT_COUNT``.

Test
----

The die has three modes, which the tester selects with three static pins.
A scan test leaves every register in an arbitrary state, so reset the die as
in bring-up before you use ``func`` or ``bist`` after it.

=================== ======================== ========================== ========================
Pin                 ``func``                 ``shift`` and capture      ``bist``
=================== ======================== ========================== ========================
``test_mode``       0                        1                          0
``scan_en``         0                        1 to shift, 0 to capture   0
``bist_mode``       0                        0                          1 to run, 0 to leave
``rst_n``           1                        1                          1
``clk_core``        137 MHz                  one 20 MHz clock on all    137 MHz
                                             three clock pads; in a
                                             capture cycle one pad
                                             pulses, the others stay
                                             low
``smp_clk``         21.52 MHz                as ``clk_core``            21.52 MHz
``spi_sclk``        frames only              as ``clk_core``            frames only
``spi_cs_n``        frames                   1                          frames
``spi_mosi``        frame data               0                          frame data
``smp_i[3:0]``      sample bits              scan inputs, chains 0 to 3 ignored
``out_soft[3:0]``   soft symbol bits         scan outputs, chains 0     not used
                                             to 3
``bist_done``,      0                        0                          test finished, and
``bist_fail``                                                           fault found
=================== ======================== ========================== ========================

Scan
~~~~

Every register is a scan flop in one of four chains, of 2,283 or 2,284 flops
each. Chain *n* runs from ``smp_i[n]`` to ``out_soft[n]`` and does not invert. In ``shift`` the tester
drives one 20 MHz clock on all three clock pads, changes the scan inputs 20 ns
after each rising edge and holds them 2 ns, and strobes the scan outputs 25 ns
after it. For each capture cycle it sets ``scan_en`` to 0 and pulses one clock
pad alone, with the other two held low. Capturing on two clocks at once is not
allowed, because a register launched by one clock could change ahead of the
capture edge of another clock whose tree is longer, and no timing mode checks
those paths. Unload the chains after each capture, so that a path from one
clock domain to another is launched and captured in separate patterns. The
patterns themselves need an ATPG tool, which the project does not have.

Memory BIST
~~~~~~~~~~~

#. Reset the die as in bring-up, with ``clk_core`` at 137 MHz.
#. Set ``bist_mode`` to 1. The core ends its current slot, discards input
   pairs and runs March C- over all seven SRAMs at once.
#. Wait for ``bist_done`` to rise. From an idle datapath it rises at the
   2,577th rising edge of ``clk_core`` after ``bist_mode`` (18.81 us at
   137 MHz): two edges in the synchronizer and 2,575 cycles of BIST, derived in
   the specification's section Memory BIST. If symbols are in flight, it
   rises up to 23 edges later, by the 2,600th edge (18.98 us). ``bist_fail``
   is valid 12 ns after ``bist_done`` rises, and 1 means that at least one SRAM
   failed.
#. Read ``STATUS`` and ``BIST_FAIL_MAP`` over SPI while ``bist_mode`` is still
   1. ``STATUS`` bit 8 (BIST_DONE) and bit 9 (BIST_FAIL) repeat the two pads.
   ``BIST_FAIL_MAP`` names the failing SRAMs: bits 0 and 1 the FF SRAMs, bit
   2 + *s* FB SRAM *s*, and bit 15 the capture SRAM.
#. Set ``bist_mode`` to 0. Both pads return to 0, the initialization pass runs,
   and the core restarts at the next segment sync. The result stays readable in
   ``STATUS`` and ``BIST_FAIL_MAP`` until the next core reset or BIST run.

A good die reads ``bist_fail`` 0, ``STATUS`` bits 9:8 as 01 and
``BIST_FAIL_MAP`` 0x0000. SPI reads of SRAM words during BIST are answered with
the BIST status flag and no data.

Derivative at 192 taps (release 2.0)
------------------------------------

Release 2.0 is the derivative ``moorcroft_dfe_192``, which is built from the
same RTL with 192 feedback taps (``make FB_TAPS=192 ...``). It has six FB slices
and nine SRAMs. Its ports, SPI frame and register map are those of the 128-tap
die, and so are its supplies, clocks, reset and test modes. Everything above
applies to it except what this section gives.

Pads and supplies
~~~~~~~~~~~~~~~~~

The derivative's die is 2,801.28 um by 3,114.72 um, the outline frozen at the
closure. It is as wide as the 128-tap die and 408.24 um taller. The 77 pads keep
the sides and the order that they have on the 128-tap die. The north and south
rows do not move, and the west and east pads are spread over the longer sides,
so take every centre from the derivative's pad map below, which is generated
from its final layout.

.. include:: pad_map_192.rst

The core is fed through the same 12 pads (six VDD and six VSS) and the pad ring
through the same three IOVDD and three IOVSS pads, with the requirements of
section Supplies. The current of each supply pad at the peak workload is given
in *Moorcroft-DFE power integrity*, section Derivative at 192 taps.

Clocks, reset and bring-up
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks, the reset and the bring-up sequence are those of the 128-tap die.
In the third step of bring-up, ``ID`` reads 0xDF20 and ``CONFIG`` reads 0x0206.
FB taps 129 to 192 are held in coefficient SRAMs 6 and 7, and the live and
snapshot address of every tap at 192 taps is given in *Moorcroft-DFE
interface*, section Tap readout.

The core applies no step shift below 3, where the 128-tap die applies none
below 2, because shift 2 does not settle on the heavy-multipath channel at 192
taps (*Moorcroft-DFE specification*, section Step floor). ``STEP_FIXED`` and
``STEP_TABLE`` still read back the value you write.

Board timing table
~~~~~~~~~~~~~~~~~~

The derivative has a board timing table of its own, which ``make FB_TAPS=192
board-timing`` generates from its hand-off views. Take the setup, hold and
output delays of the derivative from this table, not from the 128-tap table
above.

.. include:: board_timing_192.rst

Scan chains
~~~~~~~~~~~

The four chains run from ``smp_i[n]`` to ``out_soft[n]`` as on the 128-tap die,
and the shift and capture rules of section Scan apply unchanged. Each chain
begins with ``smp_clk`` flops and enters ``clk_core`` through a lockup latch
on ``smp_clk``. Chain 3 ends with the 90 ``spi_sclk`` flops, which it enters
through a second latch, on ``clk_core``.

===== ====== ============= ============== ============== ===========================
Chain Flops  ``smp_clk``   ``clk_core``   ``spi_sclk``   Lockup latches
             flops         flops          flops
===== ====== ============= ============== ============== ===========================
0     2,753  103           2,650          0              ``scan_lockup_0_0``
1     2,753  102           2,651          0              ``scan_lockup_1_0``
2     2,753  102           2,651          0              ``scan_lockup_2_0``
3     2,752  102           2,560          90             ``scan_lockup_3_0``,
                                                         ``scan_lockup_3_1``
===== ====== ============= ============== ============== ===========================

At 20 MHz one load of the longest chain takes 2,753 x 50 ns = 137.65 us. Each
load also unloads the previous pattern, so a pattern with one capture pulse
takes 2,754 cycles (137.7 us).

Memory BIST over nine SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Memory BIST runs as in section Memory BIST, with March C- over all nine SRAMs
at once. The run time is the same as on the 128-tap die, because the controller
steps through 256 addresses whatever the SRAM. With an idle datapath,
``bist_done`` rises 2,575 cycles (18.795 us at 137 MHz) after the edge at which
the synchronizer's output rises, which is the 2,577th rising edge of
``clk_core`` after ``bist_mode`` rises at the pin (18.81 us).

``BIST_FAIL_MAP`` names the failing SRAMs as follows, and a good die reads
0x0000.

======== =================
Bit      SRAM
======== =================
0        FF 0
1        FF 1
2 to 7   FB 0 to FB 5
15       capture
======== =================

Known limits
------------

* The kit's extra DRC rules were not run in sign-off, because they take over an
  hour on one core for a die of this size. Sign-off ran the kit's main deck
  with density.
* The SRAMs, the I/O cells, the bond pads, the corner cells and the pad fillers
  are black boxes in sign-off's DRC, which checks our metal against theirs but
  not against what lies inside them. ``make blackbox-drc`` runs the kit's main
  and maximal decks where our shapes enter those cells, on Metal1 and the layers
  above it, since all of our shapes inside them are there; the cells' front end
  is not checked against our shapes outside their outlines. The markers where a
  bond pad meets its I/O cell come from the kit's cells alone and are not
  counted.
* The power and every supply current rest on the typical corner, on activity
  from a simulation without cell delays and on the SRAMs' typical Liberty
  views. The SRAMs are timed with the kit's views at all three corners, but the
  kit's fast SRAM view is at -55 C, while the standard cells' fast corner is
  at -40 C.
* The IOVDD and IOVSS nets are not analysed for drop, and their pad currents
  are averages from the pads' power.
* Sign-off's timing does not count the metal fill. Drawn into the extraction
  as grounded metal, which over-states floating fill, the fill costs 0.283 ns
  of setup at the slow corner, and every timing check still passes with
  +0.169 ns (release 1.0, ``make fill-timing``). The Activ and GatPoly fill is
  not in that extraction.
* Sign-off's largest clock skew of any clock reads 0.663 ns, from the four
  lockup latches of ``smp_clk``, which open on its falling edge. The core
  clock's skew is 0.294 ns. No skew target is set for ``smp_clk``.
