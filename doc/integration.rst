Moorcroft-DFE integration notes
===============================

Moorcroft-DFE is a complete die with its own pad ring, so you integrate it on a
board and in the receiver's firmware rather than inside another chip. These
notes give what the board and the host software must provide. The function of
the ports and registers is in *Moorcroft-DFE interface*.

Supplies and clocks
-------------------

The core runs from 1.2 V on six VDD and six VSS pads, and the pad ring from
3.3 V on three IOVDD and three IOVSS pads on the notch edges. The eight ADC
pads on the notch edges have no connection and no bond pad in this revision,
so nothing can be bonded to them.

======================= ========================================================
Clock                   Board requirement
======================= ========================================================
``clk_core``            137 MHz (period 7.299 ns), free-running, from its own pad
``smp_clk``             21.52 MHz from the demodulator, with data valid 22 ns
                        after the rising edge at the latest and held 2 ns
``spi_sclk``            up to 20 MHz, idle low, only during frames
======================= ========================================================

The three clocks are asynchronous to each other. ``smp_clk`` may stop; the
core then waits with its state kept, and pairs already taken are not lost.

Bring-up
--------

#. Hold ``rst_n`` low and ``spi_cs_n`` high, with ``test_mode``, ``scan_en``
   and ``bist_mode`` low, and start ``clk_core`` and ``smp_clk``.
#. Release ``rst_n`` while ``spi_cs_n`` is high. The first frame afterwards is
   served.
#. Read ``ID`` (0xDF01) and ``CONFIG`` to check the part and its feedback
   length.
#. Write the adaptation settings (``CTRL``, ``STEP_TABLE``, thresholds,
   offsets), then write ``CTRL.RESTART`` so that they apply from the first
   symbol of the next segment.
#. Symbols leave on ``out_*`` with ``out_valid``, four symbols behind the input
   (the reference tap is FF tap 9).

To read a consistent tap set, write ``SNAP_AT`` with a symbol count ahead of
``SYMBOL_COUNT``, write ``SNAP_CTRL.ARM``, wait until ``SNAP_CTRL`` reads 0, and
read coefficient words 8 to 15. For the MER display, write ``CAPT_CTRL.START``
and read capture words below ``CAPT_COUNT``.

Resets
------

``RESET_CTRL`` resets the core alone (bit 0) or the sample side alone (bit 1)
until you write the bit back to 0. Every SPI read ends with a status byte; a
read answered with CORE_RESET, BIST or LATE carries no data, and you repeat it.

Test
----

Memory BIST runs while ``bist_mode`` is high; read ``bist_done`` and
``bist_fail`` on their pads, or ``STATUS`` and ``BIST_FAIL_MAP`` afterwards. In
scan, ``test_mode`` and ``scan_en`` are high, all three clock pads take one
20 MHz clock, scan data enters on ``smp_i[3:0]`` and leaves on
``out_soft[3:0]``, and each capture cycle pulses one clock pad at a time.
