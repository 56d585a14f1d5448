Moorcroft-DFE interface
=======================

This is what you see at the die's ports and registers, enough to drive and
check the die from outside. The arithmetic behind the soft symbols and
coefficients is in *Moorcroft-DFE specification*. The die is built at 128
feedback taps (release 1.2, level ``moorcroft_dfe``) and at 192 (the derivative,
level ``moorcroft_dfe_192``). Both have the same ports, SPI frame and register
map, and the few values that differ are listed under Feedback length.

Ports
-----

=================== ===== ======== ==================================================
Port                Dir   Clock    Function
=================== ===== ======== ==================================================
``clk_core``        in    --       core clock, 137 MHz
``smp_clk``         in    --       sample clock from the demodulator, 21.52 MHz
``smp_i[9:0]``      in    smp_clk  in-phase sample, two's complement; ``smp_i[3:0]``
                                   are the scan inputs in ``shift``
``smp_q[9:0]``      in    smp_clk  quadrature sample, two's complement
``smp_seg_sync``    in    smp_clk  1 on the on-time sample of a segment's first symbol
``smp_fld_sync``    in    smp_clk  1 with ``smp_seg_sync`` in a field-sync segment
``out_soft[9:0]``   out   smp_clk  soft symbol, two's complement, 32 per level step;
                                   ``out_soft[3:0]`` are the scan outputs in
                                   ``test_mode``
``out_dec[2:0]``    out   smp_clk  decision code *d*, level 2\ *d* - 7
``out_valid``       out   smp_clk  1 for one cycle with each new symbol
``out_seg_sync``    out   smp_clk  segment flag of the symbol
``out_fld_sync``    out   smp_clk  field-sync flag of the symbol
``out_lock``        out   smp_clk  lock flag of the symbol
``bist_done``       out   --       memory BIST finished, 0 from the second
                                   ``clk_core`` edge after ``bist_mode`` falls
``bist_fail``       out   --       memory BIST found a fault, gated like
                                   ``bist_done``
``spi_sclk``        in    --       SPI clock, up to 20 MHz
``spi_cs_n``        in    --       SPI chip select, active low
``spi_mosi``        in    spi_sclk SPI data in, sampled on the rising edge
``spi_miso``        out   spi_sclk SPI data out, launched on the rising edge
``rst_n``           in    async    chip reset, active low
``test_mode``       in    static   1 in scan: bypasses reset synchronizers and selects
                                   the scan outputs
``scan_en``         in    static   1 while scan chains shift; clock-gate test enable
``bist_mode``       in    async    1 runs memory BIST
=================== ===== ======== ==================================================

Output timing
~~~~~~~~~~~~~

Outputs change on the rising edge of ``smp_clk`` and are valid within 12 ns of
it into 10 pF. A new symbol is presented at most once every two ``smp_clk``
cycles. ``out_soft``, ``out_dec`` and the three flags hold their values until the
next symbol, and ``out_valid`` is 1 in the first cycle of each. After any reset
all outputs are 0.

Input timing
~~~~~~~~~~~~

Demodulator inputs have 22 ns of input delay and 2 ns of hold against the
rising edge of ``smp_clk``. ``spi_mosi`` and ``spi_cs_n`` have 20 ns of input
delay against the rising edge of ``spi_sclk``, and ``spi_miso`` is given 25 ns of
output delay.

SPI
---

The die is an SPI mode 0 slave (SCLK idle low, data sampled on the rising
edge), most significant bit first. A frame starts at the falling edge of
``spi_cs_n``, which must come at least 25 ns before the first rising edge of
``spi_sclk``. Edges are numbered from 1 at the first rising edge of the frame.

===================== ========================================================
Bits (rising edges)   Contents
===================== ========================================================
1 to 8                command: 0x02 write, 0x03 read; any other aborts the frame
9 to 24               address
25 to 40              write: data
25 to 32              read: dummy byte (``spi_mosi`` ignored)
33 to 48              read: data, sampled by the host on these edges
49 to 56              read: status byte, optional
===================== ========================================================

The die launches each ``spi_miso`` bit on a rising edge and you sample it on the
next rising edge, so data bit 15 is launched at edge 32 and read at edge 33.
``spi_miso`` is 0 outside the data and status bits. A write takes effect after
edge 40; you may raise ``spi_cs_n`` at any time after the falling edge that
follows it. A frame that ends early has no effect, apart from a read request
already issued at edge 24, which completes without being seen.

Status byte
~~~~~~~~~~~

===== ============ ============================================================
Bit   Name         Meaning
===== ============ ============================================================
7     VALID        the data is the register or memory word asked for
6     CORE_RESET   the core is in reset, so the data is 0
5     BIST         a memory read during memory BIST, so the data is 0
4     LATE         the core had not answered by edge 32, so the data is 0
3:0   --           0
===== ============ ============================================================

Reads of ``RESET_CTRL`` and writes to it are always served. Writes to other
registers during a core reset are dropped.

Registers
---------

All registers are 16 bits. ``RESET_CTRL`` lives in the SPI domain and is reset
only by ``rst_n``; every other register is in the core domain and returns to its
reset value on any core reset. ``DROP_COUNT`` and IN_OVERFLOW keep their values
through ``CTRL.RESTART`` and the exit from memory BIST. Only a core reset clears
``DROP_COUNT``, and only a core reset or ``STATUS_CLEAR`` clears IN_OVERFLOW.
Unused bits read 0, unmapped addresses read 0 with VALID set, and writes to
them are ignored.

=========== ================= ==== ======== =====================================
Address     Name              Type Reset    Bits
=========== ================= ==== ======== =====================================
0x0000      ID                RO   --       [15:8] 0xDF, [7:0] release or
                                            derivative
0x0001      CONFIG            RO   --       [7:0] FB slices (``FB_TAPS``/32),
                                            [11:8] update delay *D* = 2
0x0002      CTRL              RW   0x000D   [0] ADAPT_EN, [1] LEAK_EN,
                                            [2] STEP_AUTO, [3] TRAIN_EN,
                                            [8] RESTART (write 1; reads 0)
0x0003      LEAK_SHIFT        RW   0x0004   [3:0] *lk*, leak 2^-(*lk* + 10)
0x0004      STEP_FIXED        RW   0x0006   [3:0] requested step shift with
                                            STEP_AUTO 0
0x0005      STEP_TABLE        RW   0x8642   [4\ *c* + 3:4\ *c*] requested step
                                            shift of class *c*
0x0006      THRESH0           RW   0x0800   class 0 threshold
0x0007      THRESH1           RW   0x0400   class 1 threshold
0x0008      THRESH2           RW   0x0200   class 2 threshold
0x0009      REGION_OFFSET0    RW   0x0000   [2\ *r* + 1:2\ *r*] offset of region
                                            *r*, 0 to 7
0x000A      REGION_OFFSET1    RW   0x0000   [1:0] offset of region 8
0x0010      STATUS            RO   0x0000   [0] LOCK, [1] SNAP_BUSY,
                                            [2] CAPT_BUSY, [3] INIT_BUSY
                                            (1 while the initialization
                                            pass runs), [4] RUNNING (1 from
                                            symbol 0 of a run until a
                                            restart, a core reset or memory
                                            BIST, and kept through a
                                            sample-domain reset),
                                            [5] BIST_ACTIVE (1 while memory
                                            BIST runs, from the synchronized
                                            rise of ``bist_mode`` until
                                            ``bist_done`` rises or
                                            ``bist_mode`` falls),
                                            [6] IN_OVERFLOW (sticky),
                                            [8] BIST_DONE, [9] BIST_FAIL
0x0011      STATUS_CLEAR      W1C  --       write [6] clears IN_OVERFLOW;
                                            reads 0
0x0012      SYMBOL_COUNT      RO   0x0000   symbols processed since the last
                                            restart, modulo 65536
0x0013      DROP_COUNT        RO   0x0000   input pairs dropped at overflow,
                                            modulo 65536
0x0014      ERR_METRIC        RO   0x0000   *M* of the last complete window
0x0015      STEP_CLASS        RO   0x0000   [1:0] class in force
0x0016      BIST_FAIL_MAP     RO   0x0000   [0], [1] FF SRAMs, [2 + *s*] FB SRAM
                                            *s*, [15] capture SRAM
0x0018      SNAP_AT           RW   0x0000   symbol at which the snapshot starts
0x0019      SNAP_CTRL         RW   0x0000   write [0] ARM; read [0] BUSY
0x001A      SNAP_SYMBOL       RO   0x0000   symbol of the last snapshot
0x001C      CAPT_CTRL         RW   0x0000   write [0] START; read [0] BUSY
0x001D      CAPT_SYMBOL       RO   0x0000   symbol count of the first captured
                                            symbol
0x001E      CAPT_COUNT        RO   0x0000   complete capture words, 0 to 256
0x00F0      RESET_CTRL        RW   0x0000   [0] CORE, [1] SMP: 1 holds that
                                            domain in reset until written 0
0x1000 up   coefficient words RO   --       [11:8] SRAM (0, 1 FF slices,
                                            2 + *s* FB slice *s*), [5:2] word
                                            0 to 15, [1:0] 16-bit lane
0x2000 up   capture words     RO   --       [9:2] word 0 to 255, [1:0] lane
=========== ================= ==== ======== =====================================

A coefficient address with bits [7:6] not 0 or an SRAM number of
2 + ``FB_TAPS``/32 or more, and a capture address with bits [11:10] not 0, is
unmapped.

From release 1.1 the step shift that the core applies is never below a floor,
which is 2 at 128 taps and 3 at 192. ``STEP_FIXED`` and ``STEP_TABLE`` keep the
value you write, and a read returns it unchanged, shifts below the floor
included. A fixed shift below the floor is applied as the floor, and so is a
table entry whose sum with the region offset lies below it. The floor acts on
that sum after it saturates at 15, so a table entry of 1 with a region offset
of 3 gives a shift of 4 at either length. Release 1.0 applies shifts of 0 and 1
as written, and they do not settle on the heavy-multipath channel, nor does
shift 2 at 192 taps (specification, Acquisition on multipath and Step floor).

The low byte of ``ID`` names the release from release 1.2 on, so release 1.2
reads 0xDF12 and the derivative at 192 taps reads 0xDF20. Releases 1.0 and 1.1
both read 0xDF01, and ``ID`` cannot tell you whether such a part has the floor.

Lane *i* of a 64-bit word is bits 16\ *i* + 15 to 16\ *i*. Coefficient words 0 to
7 are live and change while the filter adapts; words 8 to 15 hold the last
snapshot.

Feedback length
~~~~~~~~~~~~~~~

Each FB slice has its own SRAM and its own step region, so the feedback length
sets how many of them the die has. You can read the length from ``ID`` or
``CONFIG``.

=============================== ======================= =======================
Item                            128 taps                192 taps
=============================== ======================= =======================
``ID``                          0xDF12                  0xDF20
``CONFIG``                      0x0204                  0x0206
FB slices                       4                       6
Coefficient SRAMs               0 to 5                  0 to 7
SRAMs in memory BIST            7                       9
``BIST_FAIL_MAP`` bits in use   0 to 5, 15              0 to 7, 15
Step regions                    0 to 5                  0 to 7
Unmapped coefficient pages      0x1600 to 0x1FFF        0x1800 to 0x1FFF
=============================== ======================= =======================

Neither length has a region 8, so ``REGION_OFFSET1`` acts on nothing at
either of them.

Tap readout
~~~~~~~~~~~

Coefficient SRAM *m* has the page from 0x1000 + 0x100\ *m*. The live word of a
tap is at the address below, and its snapshot copy 0x20 higher. For FF tap *k*
the real part *cI* is at the address given and the imaginary part *cQ* at the
next one.

=============== ====== ================================ ===============
Taps            SRAM   Live address of tap *k*          Present at
=============== ====== ================================ ===============
FF 0 to 15      0      0x1000 + 2\ *k*                  128 and 192
FF 16 to 31     1      0x1100 + 2(*k* - 16)             128 and 192
FB 1 to 32      2      0x1200 + *k* - 1                 128 and 192
FB 33 to 64     3      0x1300 + *k* - 33                128 and 192
FB 65 to 96     4      0x1400 + *k* - 65                128 and 192
FB 97 to 128    5      0x1500 + *k* - 97                128 and 192
FB 129 to 160   6      0x1600 + *k* - 129               192
FB 161 to 192   7      0x1700 + *k* - 161               192
=============== ====== ================================ ===============

For example, the reference tap (FF tap 9) reads 0x4000 at 0x1012 after a
restart, and FB tap 1 stands at 0x1200. At 128 taps a read of 0x1600 or 0x1700
returns 0 with VALID, like any other unmapped address.

When requests meet
------------------

======================================= =======================================
Case                                    Outcome
======================================= =======================================
host read and snapshot copy on one      the copy uses cycle 10 and the read
SRAM                                    cycle 11 of the same slot, so both
                                        complete; a read of a word being copied
                                        returns the word before or after the
                                        copy, either order is allowed
snapshot armed during a snapshot        ignored; BUSY stays set for the first
capture start during a capture          the capture stops when the request
                                        reaches the core and starts again at
                                        the next slot; CAPT_COUNT reads 0 from
                                        the request
capture read during a capture           returns the SRAM word; words below
                                        CAPT_COUNT hold the current capture
SPI write to a register the core uses   takes effect from the next slot that
                                        starts two or more cycles after the
                                        write, the thresholds as the
                                        specification's section Step sizes
                                        says; ``CTRL.RESTART`` gives a defined
                                        start with the new value
host read with no input                 served in an idle cycle within 12
                                        cycles
``bist_mode`` in mid-traffic            the current slot ends, BIST runs, and
                                        on exit the core restarts at the next
                                        segment sync
SPI access during core reset            every read returns data 0 with
                                        CORE_RESET, unmapped addresses
                                        included, and every write is dropped,
                                        except at ``RESET_CTRL``, which is
                                        served
SPI write followed at once by           the write takes effect exactly once,
``spi_cs_n`` high                       because the handshake registers are
                                        reset only by ``rst_n``
``rst_n`` pulse                         every domain resets; keep ``spi_cs_n``
                                        high while ``rst_n`` is released, and the
                                        first frame afterwards is served
input FIFO full                         the newest pair is dropped whole,
                                        DROP_COUNT counts it and IN_OVERFLOW
                                        sets
output FIFO empty                       ``out_valid`` stays 0
======================================= =======================================
