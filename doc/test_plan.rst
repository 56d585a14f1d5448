Moorcroft-DFE test plan
=======================

The self-checking testbench ``tb`` drives the die ``moorcroft_dfe`` at its pads
and compares everything that leaves it with the reference model. The model was
written from *Moorcroft-DFE specification* and *Moorcroft-DFE interface* alone,
independently of the RTL. Every run starts from ``rst_n`` with no SRAM preload,
and every soft symbol, decision, segment flag, field-sync flag and lock flag at
``out_valid`` is compared bit for bit, from the first symbol on. The only
exceptions are the symbols after a possible input overflow, listed under What
is not checked.

The bench runs at both levels of the die, release 1.2 at ``FB_TAPS`` = 128 and
the derivative at 192. The RTL takes the length from the define ``DFE_FB_TAPS``
and the bench reads the same define, so each build of the bench holds one
length. The model takes the length from ``FB_TAPS`` in the environment or from
``--taps``. SRAMs 0 and 1 belong to the FF slices at both lengths, and the
capture SRAM is bit 15 of ``BIST_FAIL_MAP``.

======================= ================= ================= ==================
Level                   FB slices         FB SRAMs          Case files
======================= ================= ================= ==================
``moorcroft_dfe``       4                 2 to 5            ``tests/cases``
``moorcroft_dfe_192``   6                 2 to 7            ``tests/cases_192``
======================= ================= ================= ==================

``ID`` and ``CONFIG`` read 0xDF12 and 0x0204 at 128 taps and 0xDF20 and 0x0206
at 192 (*Moorcroft-DFE interface*, section Feedback length).

How the testbench works
-----------------------

The reference model (``model/dfe_model.py``) processes one symbol per call.
It implements the soft symbol and the decision with the look-ahead for tap 1,
the error with the PN511 training reference, the delayed LMS update of one
quarter per slot (*D* = 2) with the bypass rule *C*\ (*m* + 1) = *C*\ (*m*) with
quarter *m* mod 4 replaced, the dither register of each slice, leakage,
saturation after the dithered rounding, the step classes of each 1,024-symbol
window from slot 1024(*w* + 1) + 8 on, the step floor, the lock flag, the
snapshot with its eight slots without update, and the capture packing.

``model/gen_cases.py`` writes the steps of each run as a small program for the
bench, and it runs the model through the same steps to write the expected
results next to it. All files are plain hex text that ``$readmemh`` reads, in
``tests/cases`` at 128 taps and in ``tests/cases_192`` at 192. The bench takes
the folder from ``+cases``, and without it the folder of its own length. It
stops at the first read of ``ID`` or ``CONFIG`` whose expected value belongs to
the other length, so a case set of the wrong length fails with that message
and not as a model mismatch.

=========================== ==========================================================
File                        Contents
=========================== ==========================================================
``stream_multipath.hex``    ten segments of the heavy-multipath stream, one 22-bit
                            word per sample (``smp_fld_sync``, ``smp_seg_sync``,
                            ``smp_q``, ``smp_i``)
``stream_rail.hex``         four segments of training levels with a job for each
                            symbol phase, for the saturation run
``stream_impulse.hex``      zeros with 16 single-sample impulses
``stream_clean.hex``        two segments of 8-VSB with no channel and no noise, each
                            a field-sync segment, for training on a clean stream
``stream_restart.hex``      six segments of the heavy-multipath stream with a
                            segment sync every 208 pairs and no field sync
``RUN_lagN_program.hex``    the steps of the run, five words each
``RUN_lagN_data.hex``       coefficient windows and restart tables of the run
``RUN_lagN_expect.hex``     expected output symbols of every epoch of the run
=========================== ==========================================================

The bench plays the stimulus at 2 samples per symbol on ``smp_clk``
(46.468 ns), with ``clk_core`` at the period that ``+period_ns`` gives. It is an
SPI mode 0 host at 20 MHz that samples ``spi_miso`` on the rising edge after
the die launches it, reads the status byte of every read, and raises
``spi_cs_n`` together with the last falling edge of every frame, 25 ns after
the last rising edge. It checks that ``spi_miso`` is 0 outside the data and
status bits, that ``out_valid`` is never high in two consecutive cycles, that
the outputs hold their values between symbols, that no output is unknown, and
that ``bist_done`` and ``bist_fail`` stay 0 while ``bist_mode`` is 0. The SRAM
models are fault-free, so ``bist_fail`` must also never rise once ``rst_n`` has
acted. The bench watches every edge of it, because a false fail flag can last a
single core cycle.

Stimulus
~~~~~~~~

The heavy-multipath stream carries 8-VSB segments of 832 symbols at two
samples per symbol, with a field-sync segment every second segment so that
training comes early in a short run. Segment sync is +5 -5 -5 +5. A field-sync
segment continues with PN511 and then a PN63 sequence as defined symbols, and
data segments carry random levels. The half-symbol samples come from a raised
cosine pulse with 11.5% roll-off, and the quadrature rail is a Hilbert-filtered
copy of the in-phase rail at a quarter of its amplitude. The channel has a
pre-echo and four post-echoes, typed into ``model/stimulus.py``:

================ ======== ========
Delay (T/2)      Gain     Phase
================ ======== ========
-5               -14 dB   40 deg
0                0 dB     0 deg
3                -10 dB   -70 deg
15               -3 dB    150 deg
27               -12 dB   60 deg
40               -16 dB   -120 deg
================ ======== ========

Noise is added for 28 dB SNR from a seeded generator, and the samples are
quantized to 10 bits at 32 per level unit. Because one quarter of the taps
adapts per slot, acquisition at the largest step that the die applies (shift 2
at 128 taps, 3 at 192) is slow. The error falls by about 4 dB in 5,000
symbols, and the equalizer does not lock on this channel within the length of
a run. The ``host`` run reaches lock by raising the thresholds.

The rail stream of the ``saturation`` run must reach both rails at that
largest step. It repeats the 515 training levels of a field-sync segment with
nothing between them, so every symbol is trained, and
it gives each of the four symbol phases its own job, because each tap learns
from one phase only. In phase 0 there is no on-time sample, so FF tap 9 stays
at 16384 and passes the other phases at unity gain. In phase 3 the on-time
sample is the level inverted at 511, which FF taps 6 and 21 (Q) cannot cancel,
so they drift to +32767 and -32768. Echoes of the phase 1 symbol 33 and 19
symbols back drive FB taps 33 and 19 to +32767 and -32768. The first
saturations come near slot 720 (984 at 192 taps).

Epochs
~~~~~~

Each stretch of output that one model run predicts is an epoch. A restart (a
reset, ``CTRL.RESTART`` or the exit from BIST) ends an epoch, and the next one
starts from the initialization pass at a segment sync that the bench chooses,
so the model knows where the core restarts. The bench feeds zeros without sync
flags around a restart and starts the new stream a few microseconds after the
reset ends, at the first sample of a segment. In some runs the stream runs on
instead, and the new epoch starts at its next segment sync.

When a reset ends an epoch, the symbols still in flight may be lost, but the
bench checks how many. After a core reset at most two old symbols may leave,
within three ``smp_clk`` cycles of the write that set ``RESET_CTRL.CORE``.
After a sample-domain reset and after ``rst_n`` no old symbol may leave at all.
Every later ``out_valid`` must carry the first symbol of the new epoch, so a
stale symbol, a false sync flag or an early start fails the run.

A sample-domain reset keeps the core state, and the core continues with the
next pair. How many pairs the core took before the reset depends on where they
were in the FIFO, so the model prepares a continuation for each possible
count. The bench reads ``SYMBOL_COUNT`` while the sample domain is in reset
and picks the matching one. A count outside the prepared set fails the run.

Where the model cannot tell which slot a request reaches, it gives one
candidate epoch for each slot that it may reach, all with the same first symbol
and length, and the output must follow one of them to the end. A symbol that
matches none fails the run, so a slot that takes part of a request fails it
too. The ``edge_cases`` run uses this for ``CTRL`` written in traffic and for a
restart whose sync pair meets the end of the initialization pass.

Settings that change the adaptation are otherwise written only before symbol
0, in the same write as ``CTRL.RESTART``, or while ``smp_clk`` is stopped. With the clock
stopped the sample side of the die still holds the pairs of its input registers,
which the core takes when the clock runs again. Every run therefore starts with a short
calibration. It plays 12 pairs, stops ``smp_clk`` and reads ``SYMBOL_COUNT``,
which tells how many pairs the sample side holds (one in the present RTL). It
then loads the case files for that number (``lag0``, ``lag1`` or ``lag2``). The
steps up to that point are the same in all three.

Coefficient reads
~~~~~~~~~~~~~~~~~

Live words 0 to 7 change every slot, so a live read during traffic must equal
*C*\ (*n*) of the model for some slot *n* between the symbol count at edge 24
minus 4 and the count at edge 32 plus 1. With the input stopped the read must
equal *C*\ (*k*) exactly, where *k* is the symbol count. Snapshot words 8 to 15
must equal *C*\ (``SNAP_AT``). A snapshot word read during its own copy may
return the word before or after the copy. Capture words are packed from the
model's soft symbols from ``CAPT_SYMBOL`` on, and ``CAPT_SYMBOL`` must lie
within three symbols of the count at edge 40 of the write that started the
capture.

Runs
----

There are twelve runs, and both lengths run all twelve from their own case
files. Each is a few thousand symbols long, has its own watchdog
and ends with ``BENCH PASS`` or ``BENCH FAIL``. Where a run does something
different at 192 taps, its row says so. The IDs in the last column are
those of *Moorcroft-DFE design review* (DR for the plan review, SR for the
second review, ECO-R for the review of ECO 1 and R12 for release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - What it does and checks
     - Covers
   * - ``workload``
     - Acquisition on the heavy-multipath stream, 3,960 symbols, with every
       region at step class 0, whose table entry of 2 is applied as shift 2
       at 128 taps and as shift 3 at 192, the largest step that the die
       applies. The capture runs, and the SPI host reads live taps, snapshot
       words and capture words without pause. The live reads visit every
       coefficient SRAM in turn, eight of them at 192 taps. This run gives the
       activity for power.
     - DR-06
   * - ``throughput``
     - ``smp_clk`` at 40 ns, faster than the core. Prints ``FIGURE
       core_cycles_per_symbol`` over 1,100 output symbols, which must lie
       between 11.9 and 12.1. ``SYMBOL_COUNT``, ``DROP_COUNT`` and the held
       pairs must add up to the pairs presented, and ``IN_OVERFLOW`` must set
       and clear. A second stretch of 1,150 pairs at 40 ns runs with the
       adaptation off, then 150 pairs at the line rate, and then ``smp_clk``
       stops for 8 us. Every output must be a model symbol in order, and the
       pairs left out must equal the rise of ``DROP_COUNT``.
     - DR-04
   * - ``fifo``
     - Input gaps of 0.5 to 3 us and a slow stretch (underflow). A core reset
       and a sample-domain reset, each with the core clock stopped and 7 or 5
       samples, a segment sync among them, in the input FIFO. A core reset
       and a sample-domain reset with symbols waiting in the output FIFO
       behind a stopped ``smp_clk``. Last, an overflow burst at 20 ns with
       the adaptation off and eight stops of ``smp_clk`` at different slot
       phases, checked like the second stretch of ``throughput``.
     - DR-04, SR-2
   * - ``reset_chip``
     - Snapshot arm and capture start, written with the shortest chip select
       hold, act exactly once. ``rst_n`` in mid-traffic, then a write in the
       very first frame and a read back. Frames cut after 5, 13 and 39 bits,
       a frame with an unknown command and a read cut after edge 28 change
       nothing, and the next full frames work.
     - DR-03, SR-1
   * - ``reset_core``
     - ``RESET_CTRL.CORE`` written 1 then 0 in mid-traffic, twice, at
       different FIFO pointers. During the reset a register read returns 0
       with ``CORE_RESET``, a write is dropped and ``RESET_CTRL`` reads back.
       A register read follows the release at once, and every register is
       back at its reset value. After the first reset a write to ``THRESH2``
       (bits 3:0 at 0) is followed by two reads of ``CTRL``, so a read that
       writes the last write data into its register shows in the second read
       and in the symbols. ``CONFIG`` is read after each release.
     - DR-02, DR-04
   * - ``reset_smp``
     - ``RESET_CTRL.SMP`` in mid-traffic. During the reset the core answers
       register and tap reads (the tap equals *C*\ (*k*)). The core then
       continues at the next segment sync. A second sample-domain reset with
       the input stopped follows, with the stream running on to the next
       segment sync.
     - DR-02, DR-04, SR-2, SR-3
   * - ``host``
     - Register reads and capture reads started at 13 phases one core cycle
       apart, which covers the 12 slot phases, and snapshot reads the same
       way. A read of a snapshot word during its copy, a live read during
       another copy, an arm while a snapshot waits and an arm during a copy
       (both ignored), and a capture restarted during a capture. Thresholds
       are set so that the lock flag rises at symbol 2,056. With the input
       stopped, ``SYMBOL_COUNT``, ``ERR_METRIC``, ``STEP_CLASS``,
       ``STATUS.LOCK`` and taps are read, then again with the sample domain
       held in reset. Unmapped register, coefficient and capture addresses
       read 0 with VALID. Last, ``CTRL.RESTART`` is written while locked and
       with the input running, in the middle of a window. ``STATUS.LOCK``,
       ``STEP_CLASS`` and ``ERR_METRIC`` then read 0, class 3 is in force
       again at symbol 1,100 of the new start, and the lock flag rises again
       at symbol 2,056.
     - DR-07, SR-3
   * - ``bist``
     - ``STATUS`` and ``BIST_FAIL_MAP`` show no result before the first BIST.
       ``bist_mode`` is raised in mid-traffic, and only registers are read
       until ``bist_done`` rises, so that no SRAM read can be what lets the
       test start. ``STATUS.BIST_ACTIVE`` is set meanwhile, and ``bist_fail``
       never rises. With ``bist_mode`` still 1 a coefficient read and a
       capture read return 0 with the BIST flag, and ``BIST_FAIL_MAP`` is 0.
       ``bist_mode`` falls in mid-traffic, the core restarts at the next
       segment sync with the start set, and ``STATUS.BIST_DONE`` stays set
       until a core reset clears it. Last, BIST is entered at 13 phases one
       core cycle apart and left at once. The symbols in flight must be the
       model's, so no SRAM may enter BIST before its slot has ended. After
       the last exit, while the core waits for a segment sync, BIST runs
       once more from an idle datapath. ``bist_mode`` rises half a cycle
       before a ``clk_core`` edge, and ``bist_done`` must rise after exactly
       2,577 edges, the run time of the specification's section Memory BIST.
       The count is the same at 192 taps, where the test covers nine SRAMs,
       because the March steps through 256 addresses in every SRAM at once.
     - DR-01, DR-10
   * - ``saturation``
     - The rail stream with ``STEP_FIXED`` at 0, which every region applies
       as the floor (shift 2 at 128 taps), and leakage off. By symbol 960 the
       model saturates 30 times at +32767 (FF tap 6 in FF slice 0, FB tap 33
       in FB slice 1) and 36 times at -32768 (FF tap 21 Q in FF slice 1, FB
       tap 19 in FB slice 0) by symbol 1,033.
       These four taps, and FF tap 9 still at unity, are read at their rails
       with the input stopped. Leakage is then switched on at leak shift 0
       for 600 symbols. At 192 taps the floor of 3 halves the step, so the
       rail stream is five segments long (2,575 symbols) and the input stops
       at pair 1,792, after 123 and 76 saturations. The four taps leave their
       rails now and then, and at pair 1,033 (pair 1,792 at 192 taps) all
       four stand at their rails for every count of held pairs. Leakage then runs for the same 600
       symbols.
     - DR-11, ECO-R1
   * - ``impulse``
     - 700 symbols of training on the multipath stream, then 16 single
       samples of +511 or -512 on I or Q, on the even or the odd sample of a
       pair, each walking through all 36 delay-line entries. The first eight
       pass frozen taps, the last eight adapting taps.
     - DR-01, DR-13
   * - ``step_floor``
     - ``STEP_FIXED`` 0 with ``STEP_AUTO`` 0, then ``STEP_FIXED`` 1 at
       pair 300 and ``STEP_FIXED`` 3 at pair 450, which lies above the floor
       and is applied as written, then ``STEP_TABLE`` 0x3210 with region
       offsets 0, 1, 2, 3, 0, 1 and ``STEP_AUTO`` 1 at pair 600. Class 0 asks
       for shifts 0, 1, 2, 3, 0, 1 and gets 2, 2, 2, 3, 2, 2, and class 1
       from slot 1,032 asks for 1, 2, 3, 4, 1, 2 and gets 2, 2, 3, 4, 2, 2.
       At 192 taps the floor is 3, so ``STEP_FIXED`` 2 follows at pair 375
       and the write at pair 450 is ``STEP_FIXED`` 4. The offsets run 0 to 3
       twice over the eight regions, so class 0 asks for 0, 1, 2, 3, 0, 1, 2,
       3 and gets 3 in every region, and class 1 asks for 1, 2, 3, 4, 1, 2, 3,
       4 and gets 3, 3, 3, 4, 3, 3, 3, 4. Every write is read back exactly,
       and four live taps are read exactly at each stop, the last of them in
       the highest FB SRAM.
     - ECO-R1, ECO-R10
   * - ``edge_cases``
     - Six sections, each from a restart. (1) 1,400 symbols of the clean
       stream with a field sync in every segment, at the reset values: every
       output must be the model's, and the generator refuses the case unless
       every output, training symbols included, keeps its sent decision and
       lies within 2 LSB of 32 times its level, which holds only with the
       standard's PN511. (2) Restarts with the input stopped just before a
       segment-sync sample: ``CTRL`` is written 0x010D at one ``clk_core``
       phase and ``smp_clk`` starts again 100 to 163 ns after the write, in
       ten steps of 7 ns. The sync pair either starts the run or comes before
       the pass has ended and is discarded, so the output must follow one of
       the two epochs, and at the delay where the pair arrives in the first
       cycle after the pass it must be the run from that pair with a clear
       delay line. (3) A complete capture, then ``CAPT_CTRL.START`` with the
       input stopped, and again with the input stopped during the next
       capture: ``CAPT_COUNT`` must read 0 and ``CAPT_CTRL`` 1 after 1,000
       core cycles, and the new capture's words must be the model's. (4) Two
       timed BIST runs with ``bist_mode`` low for 205 core cycles between
       them: ``bist_done`` and ``bist_fail`` must stay 0 until ``bist_done``
       rises at exactly the 2,577th edge of each run. (5) ``CTRL`` written in
       traffic at five slot phases one core cycle apart, for the changes
       0x0005 to 0x0000, 0x0007 to 0x0001 and 0x0003 to 0x0005, each from a
       restart with ``STEP_FIXED`` 8. Every slot must take all of one write
       or none of it, so the output must follow one of six epochs that apply
       the new value from six consecutive slots. (6) ``STEP_TABLE`` 0x8646,
       whose class 0 entry of 6 lies above the floor and has both middle bits
       set, for 300 symbols: the entry must apply as written.
     - DR-01, DR-07, DR-10

Every run starts from ``rst_n`` without any SRAM preload and compares the
outputs from the first symbol, so every run also covers DR-01. Every run
reads ``ID`` after ``rst_n`` and compares it with 0xDF12 (0xDF20 at 192 taps),
which covers R12-1, and ``host`` reads it again after a sample-domain reset.
An access follows each reset at once. After a core reset it is a register read
in the next frame, after a sample-domain reset it is the sample in every
following ``smp_clk`` cycle (discarded up to the next segment sync), and after
``rst_n`` it is a write in the first frame, whose ``spi_cs_n`` falls as
``rst_n`` rises. A host request needs 24 SCLK edges, so after a core reset the
read reaches the core about 1.3 us (some 175 core cycles) after the write that
released it, while the core runs its initialization pass.

Exactly-once writes (SR-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every write of the bench raises ``spi_cs_n`` with the last falling edge, so
every configuration write of every run depends on SR-1. A lost write shows as
a wrong read back or as a model mismatch. A write that acted twice shows where
a second action changes something: a second snapshot arm after the copy leaves
``SNAP_CTRL.BUSY`` set, a second capture start moves ``CAPT_SYMBOL`` out of its
window, and a second ``CTRL.RESTART`` restarts the core away from the model.

Model self-test
---------------

``model/test_model.py`` checks the model itself and prints one line per check.
It takes the length from ``--taps`` (default ``FB_TAPS``, else 128) and the
case folder of the regression from ``--cases``. The rail stream runs up to the
pair at which the ``saturation`` run stops its input.

=================================================== ======================== ========================
Check                                               128 taps                 192 taps
=================================================== ======================== ========================
PN511 repeats after exactly 511 bits                passes                   passes
PN511 begins 0000 0001 0111 1111 1100 1010 1010     passes                   passes
1110, as ATSC A/53 Part 2 prints it
Planted fault: a register that starts at 0x100 and  caught                   caught
feeds back r ^ (r >> 4), 511 bits long
Training reference is the segment sync and 511 PN   passes                   passes
levels
A coefficient at a rail with an update towards the  passes                   passes
rail stays there, for three dither values
Planted fault: wrap instead of saturation           caught                   caught
The rail stream reaches both rails                  30 positive, 36          123 positive, 76
                                                    negative by symbol 1,033 negative by symbol 1,792
Capture words pack six soft symbols each            passes                   passes
Shifts below the floor (2 at 128 taps, 3 at 192),   passes                   passes
fixed or from the table with offsets, are applied
as the floor, and the registers keep the written
value
Planted fault: no step floor                        caught                   caught
Planted fault: floor of 2 at 192 taps               not run                  caught
Mean square error against the sent levels on the    5,290 to 1,095 (6.8 dB)  6,557 to 1,949 (5.3 dB)
heavy-multipath stream with training, over 4,992
symbols (at least 3 dB)
The model reproduces the first 1,000 expected       passes                   passes
symbols of the ``workload`` run
Planted fault: update with the error of *m* - 1     caught at symbol 6       caught at symbol 6
=================================================== ======================== ========================

Checks outside the testbench
----------------------------

The checks below cover what neither ``tb`` nor sign-off looks at. Each has its
own make target in one of the ``scripts/*.mk`` files and writes its logs under
``build/``. The benches run in the simulator in four states, with the
kit's cell and SRAM models and every register and SRAM word unknown at the
start. The netlist benches take ``build/flow/final.v`` once it exists, and the
placed netlist until then.

======================== ================================= ==========================================
Target                   Bench or script                   What it checks
======================== ================================= ==========================================
``xcheck``               ``tests/xcheck_tb.sv``            No control output is unknown after any
                                                           edge of ``clk_core`` or ``smp_clk``, from
                                                           reset through the initialization pass and
                                                           the first statistics window (1,243
                                                           symbols), on the RTL and the netlist. No
                                                           soft symbol or decision is unknown at
                                                           ``out_valid``, and ``spi_miso`` is known
                                                           throughout every read.
``xcheck-plant``         ``tests/xcheck_tb.sv``            The same bench must fail on ``out_lock``
                                                           for a copy of the RTL whose lock register
                                                           is never assigned.
``bist-netlist``         ``tests/bist_tb.sv``,             With good SRAMs ``bist_done`` rises
                         ``tests/sram_64x64_fault.sv``,    exactly 2,577 ``clk_core`` cycles after
                         ``tests/sram_256x64_fault.sv``    ``bist_mode`` and ``bist_fail`` never
                                                           does. Then one bit is stuck in each of
                                                           the seven SRAMs in turn, as listed
                                                           below. Each run takes the same time,
                                                           ``bist_fail`` rises with ``bist_done``,
                                                           and ``BIST_FAIL_MAP`` holds exactly that
                                                           SRAM's bit. Both results stay readable
                                                           after BIST.
``bist-mutants``         ``tests/bist_tb.sv`` on copies    The same bench on the RTL with a stuck
                         of the RTL                        bit in FF SRAM 0, FB SRAM 1 and the
                                                           capture SRAM passes. Copies of the RTL
                                                           with the three wrapper mutants of the
                                                           mutant table, each with the stuck bit in
                                                           its own SRAM, must fail with
                                                           ``bist_fail`` 0 at ``bist_done``, and a
                                                           copy whose flush ends one cycle early
                                                           must fail on the run time.
``scan-sim``             ``scripts/scan_chains.py``,       Each chain traced from its ``smp_i`` pad
                         ``tests/scan_tb.sv``              matches the chain list. A pattern shifts
                                                           through every chain, and a capture on
                                                           each clock pad alone leaves every flop of
                                                           the other two clocks unchanged.
``current-density``      ``scripts/check_current.py``      Every supply wire and via of the routed
                                                           grid stays within half the technology
                                                           LEF's DC limit at 1.25 times the
                                                           workload's current. The report lists the
                                                           ring legs along the notch and the via
                                                           stacks at the inner corner.
``current-density-test`` ``scripts/check_current.py``      The script passes a small grid in
                                                           ``tests/cases/current`` and fails it with
                                                           one strap over the limit.
``clock-tree``           ``scripts/clock_tree.tcl``        On the routed layout with sign-off's
                                                           extraction at the slow corner
                                                           (``CLOCK_TREE_SPEF``, which must match
                                                           the layout's nets): ``clk_core`` insertion from
                                                           the pad at most 3.5 ns, skew over every
                                                           register, lockup latch and SRAM clock
                                                           pin at most 0.6 ns (a latch from the
                                                           pad's falling edge), every segment of every net with the
                                                           trunk rule at least twice the minimum
                                                           width, and the rule on every net from
                                                           the pad down to the leaf buffers.
``clock-tree-test``      ``scripts/clock_tree.tcl``,       The unplanted layout is the baseline.
                         ``scripts/clock_tree_plant.py``   Copies with one trunk segment narrowed,
                                                           the rule taken off the pad's net, the
                                                           pad's wire slowed past the insertion
                                                           limit, one SRAM clock pin slowed past the
                                                           skew limit and one SRAM clock net without
                                                           parasitics must each fail that item where
                                                           the baseline passes it, or with a larger
                                                           count, with every other item as in the
                                                           baseline. The baseline reads the same
                                                           layout and parasitics as ``clock-tree``.
                                                           A run without its extraction, and one
                                                           whose extraction has an SRAM clock pin
                                                           moved to another net, must stop.
``droop``,               ``scripts/decap_droop.py``        Each region's first-order droop on the
``droop-test``                                             signed-off layout and its sign-off run is
                                                           at most 60 mV, and both rails' static
                                                           drops add up to at most 2%. The same
                                                           layout without its decap must fail the
                                                           target, and a layout with one logic cell
                                                           removed must be refused.
``ring-check``,          ``scripts/ring_def.py``           The 422 pad ring cells stand where release
``ring-check-test``                                        1.1 has them. A layout with one VDD pad
                                                           moved by a site must fail.
``blackbox-drc``         ``scripts/blackbox_drc.py``       Where our shapes enter a kit cell that
                                                           sign-off's DRC takes as a black box (I/O
                                                           cell, pad filler, corner, bond pad,
                                                           SRAM), the kit's main and maximal decks
                                                           give no marker that the kit cells alone
                                                           do not give, within 2 um of the cell's
                                                           outline. The windows are the box of our
                                                           shapes inside each outline, grown by 10
                                                           um, and hold Metal1 and the layers above
                                                           it; the check fails if a shape of ours on
                                                           another layer lies inside an outline.
``blackbox-drc-test``    ``scripts/blackbox_drc.py``       The same check on one VDD pad's window,
                                                           with a TopVia2 cut planted half a micron
                                                           off one of the pad's own cuts, must fail
                                                           on the kit's TopVia2 width rule (TV2.a).
``decap-cells``          ``scripts/decap_cells.spice``     The kit's models give each decap cell the
                                                           capacitance that the flow's settings use,
                                                           within 5%.
======================== ================================= ==========================================

The stuck bits of ``bist-netlist`` and ``bist-mutants`` come from
``tests/sram_64x64_fault.sv`` and ``tests/sram_256x64_fault.sv``. They take the
place of the kit's SRAM modules, keep the contents in the kit's array model,
and write the stuck value into the cell at every falling clock edge, so a read
returns the stuck value while a write-through returns the written data, as the
kit's model does. A model that spoils the read output instead lets the capture
wrapper's ``local_bist_wen`` mutant pass, because every BIST read then becomes
a write-through of the expected data. The plusarg ``+sram_fault`` names the
instance, and each run checks that exactly one SRAM took the fault.

================ =============== ====== ===== ===== =================
SRAM             Instance        Word   Bit   Stuck ``BIST_FAIL_MAP``
================ =============== ====== ===== ===== =================
FF SRAM 0        ``g_ff[0]``     0      0     0     0x0001
FF SRAM 1        ``g_ff[1]``     63     63    1     0x0002
FB SRAM 0        ``g_fb[0]``     9      12    0     0x0004
FB SRAM 1        ``g_fb[1]``     21     37    0     0x0008
FB SRAM 2        ``g_fb[2]``     40     50    1     0x0010
FB SRAM 3        ``g_fb[3]``     55     1     0     0x0020
Capture SRAM     ``u_capture``   200    29    0     0x8000
================ =============== ====== ===== ===== =================

``bist-mutants`` plants bit 37 of word 21 in FF SRAM 0 and FB SRAM 1 and the
capture SRAM's fault of the table, each stuck at 0.

Scan test (SR-4)
~~~~~~~~~~~~~~~~

In ``shift`` the bench holds ``test_mode`` and ``scan_en`` at 1 and drives all
three clock pads with one 20 MHz clock. Inputs change 20 ns after each rising
edge and outputs are strobed 25 ns after it. A pseudo-random pattern enters on
``smp_i[3:0]``, and every bit must leave ``out_soft[3:0]`` exactly one chain
length later. The bench then makes three capture cycles (``test_mode`` 1,
``scan_en`` 0), one on each of ``clk_core``, ``smp_clk`` and ``spi_sclk``, with
the other two clock pads held low. The chains are unloaded after each capture,
so a register that crosses from one clock domain to another is launched and
captured in separate cycles. The captured values are not compared with
expected ones, which needs an ATPG tool.

What is not checked
-------------------

* In the first stretch of the ``throughput`` run only the symbols before the
  first possible dropped pair are compared with the model (46 in the present
  RTL), because which pair is dropped depends on the synchronizer timing. The
  later symbols are counted and go into the figure, and the counts of
  processed and dropped pairs are checked. With the adaptation on, a dropped
  pair changes every later symbol, so they cannot be compared. The second
  stretch and the overflow of the ``fifo`` run, with the adaptation off, are
  compared in full.
* A live read during traffic is checked against a window of slots, not one
  slot.
* ``STATUS.INIT_BUSY`` and ``STATUS.RUNNING`` are masked wherever a test
  compares ``STATUS``, so their timing is not checked.
* ``LATE`` is never expected. A read that the core does not answer by edge 32
  fails the run.
* Scan, the netlist BIST simulation, timing and the layout checks are outside
  this testbench (see Checks outside the testbench).
* The SRAM models of ``tb`` are fault-free, so it shows only that a test of
  good SRAMs passes and ends on time, and the status that it leaves. Faults
  are planted only in ``bist-netlist`` and ``bist-mutants``, one stuck bit in
  one SRAM at a time. Coupling faults and faults in the functional port are
  not planted.
* The scan simulation checks that every chain shifts its full length and that
  a capture on one clock keeps every flop of the other two. It does not
  compare captured values with expected ones, which needs an ATPG tool, and
  34 ``clk_core`` flops capture an unknown value from unwritten SRAM outputs.
* The current density of the routed grid is open until sign-off's ir check
  writes its current files, which it did not for the first routed DEF.
* The run time of BIST is checked only from an idle datapath. When
  ``bist_mode`` rises in mid-traffic, the bench checks that ``bist_done``
  rises, not when.
* Only ``FB_TAPS`` = 128 and 192 are simulated. The other lengths of the
  accepted range (160 and 224) have no ``ID`` value, so ``gen_cases.py``
  refuses them.
* At 192 taps the bench shows that BIST over the nine SRAMs passes with
  fault-free SRAMs and ends on time. That the test reaches each of the nine
  SRAMs is shown only where a fault is planted, outside this testbench.

Mutants
-------

Sign-off draws mutants from the RTL (one bit of an operator, condition, constant
or register inverted or stuck, or a lost reset) and runs every run of the bench
on each, from registers that start at all ones. A mutant is caught when a run
fails. Each survivor is answered with a test, or with the reason why no test
can catch it. The design is never changed to remove a mutant. Line numbers move
with the RTL, so the table names the module and the signal.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Answer
   * - ``dfe_regs``, write strobe inverted in the write of ``cfg_adapt_en``
     - Caught by ``reset_core``. A read of ``CTRL`` after a write to
       ``THRESH2`` writes bit 0 of that data into ``ADAPT_EN``, so the second
       read of ``CTRL`` and the symbols differ.
   * - ``dfe_mbist``, ``fail`` never reset
     - Caught by ``bist``. From an all-ones start the flag is 1 until the
       first BIST clears it, and ``bist_fail`` is high for one core cycle
       when ``bist_mode`` reaches the controller. The bench watches every edge
       of ``bist_fail``. ``STATUS`` and ``BIST_FAIL_MAP`` cannot show it, since
       their own registers are reset.
   * - ``dfe_mbist``, the registered idle flag of the sequencer inverted
     - Caught by ``bist``. The test then starts before the last slot has
       ended, or never while the core stays idle. The bench reads no SRAM word
       until ``bist_done`` rises, since such a read would let the test start,
       and it enters BIST at 13 slot phases, where an early start changes a
       symbol still in flight.
   * - ``dfe_step_ctrl``, ``window_done`` set instead of cleared by the
       initialization pass
     - No output can change. The pass clears the pending class and lock as
       well, so every early application before the first window closes loads
       class 0 and lock 0, the values already in force. From the first window
       on, both designs hold the flag at 1. Sign-off has since proved it
       equivalent. The restart while locked in ``host`` checks that class,
       lock and metric start again.
   * - ``dfe_clock_gate``, test enable inverted at the operand clock gate of
       FB slice 1
     - No output can change. The operand register then loads in every cycle.
       Each load of the product register takes the operand loaded in the
       cycle before, and the gate is open in that cycle in both designs, so
       the extra loads are never used. The rule for clock-gate test pins does
       not set it aside, because the pin is inverted and not raised in scan.
   * - ``dfe_combine``, ``fb_input`` never reset
     - No output can change. The register loads at ``sums_ready`` and is read
       only in the next cycle by the stage that ``sums_ready`` starts, whose
       strobe is reset. After any reset it is therefore loaded before it is
       read.
   * - ``dfe_sequencer``, ``host_issue`` inverted as the load condition of
       ``host_word``, ``host_sram``, ``host_lane`` and ``host_capture``
     - No output can change. The registers then follow the request in every
       cycle but the issue cycle. The request's SRAM, word and lane are stable
       from the cycle before the request reaches the sequencer until the
       acknowledge, and only the read that the issue starts uses the
       registers, so they hold the same values whenever they are used.
   * - ``dfe_in_fifo``, ``pair_seg`` never reset
     - No output can change. It loads in the same cycle in which
       ``pair_valid`` rises, and the sequencer reads it only together with
       ``pair_valid``, which is reset.
   * - ``dfe_fb_slice``, ``slot_cycle <= 10`` stuck at 1 in the accumulator
       enable
     - No output could change. The accumulator also loaded in slot cycle 11,
       and that value was dropped in cycle 3 of the next slot, before the
       partial sum was taken again in cycle 10. The slice has since been
       pipelined again, and the mutant is no longer drawn.
   * - Capture SRAM wrapper, ``local_bist_men`` never reset
     - No output can change. The register loads the controller's
       ``bist_men``, which is 0 in reset, at every clock edge, so it is 0 from
       the first edge of any reset. Before that edge ``A_BIST_EN`` is 0, and
       the macro ignores its BIST pins.
   * - Coefficient SRAM wrapper, ``local_bist_men`` stuck at 0 (FF slice 0)
       and ``local_bist_en`` stuck at 0 (FB slice 1)
     - Caught by ``make bist-mutants``. BIST then skips that SRAM, so a
       stuck bit planted in it is not found and ``bist_fail`` stays 0 at
       ``bist_done``. With fault-free SRAMs no output can change, because the
       initialization pass rewrites words 0 to 15 after BIST and words 16 to
       63 cannot be read. Sign-off's bench cannot plant a fault, because
       it may not reach inside the die, so sign-off's mutant check still
       counts both as survivors.
   * - Capture SRAM wrapper, ``local_bist_wen`` stuck at 1
     - Caught by ``make bist-mutants``. Every BIST read becomes a write of
       the expected data, which the macro passes through to its output, so a
       stuck bit planted in the capture SRAM is never read and ``bist_fail``
       stays 0 at ``bist_done``. With a fault-free SRAM no output can change,
       so sign-off's mutant check still counts it as a survivor.
   * - Coefficient SRAM wrapper, bit 6 of ``local_bist_addr`` inverted in the
       check that skips addresses 64 to 255 (FB slice 4, drawn at 192 taps)
     - No output can change. The wrapper then takes BIST addresses 64 to 127
       in place of 0 to 63, and the macro sees only address bits 5 to 0, so
       the March visits the same 64 words in the same order in every
       element, 64 addresses later. The fail flag is therefore the same with
       any stuck bit, and the run time is set by the controller, which steps
       through all 256 addresses either way.
   * - ``dfe_regs``, the write of ``cfg_step_auto`` from ``CTRL``: the
       written value stuck at 1, or the address match stuck at 0 (drawn in
       release 1.1)
     - Caught by ``step_floor`` from release 1.1 on (see Release 1.1). Both
       keep ``STEP_AUTO`` at 1, and the run's ``STEP_FIXED`` 3 then gives way
       to class 0's shift 2 (``STEP_FIXED`` 4 and shift 3 at 192 taps).
   * - ``dfe_mbist``, bit 2 of ``guard_count`` inverted in the drain count
     - Caught by ``bist``. The guard count then runs to 7 instead of 3, so
       from an idle datapath the controller takes the idle flag three cycles
       after it has returned, and ``bist_done`` rises 2,580 ``clk_core``
       cycles after ``bist_mode`` instead of 2,577 (22 ns late).

Results
-------

These are the results of the bench at ``FB_TAPS`` = 128, in Verilator at a
``clk_core`` period of 7.299 ns. The same runs give the same results in the
simulator in four-state mode, and in Verilator from an all-ones start and from
random starts (seeds 1 to 3), as sign-off runs them for mutants and netlists.

============== ======== ============ ========= ==================== =========
Run            Result   Symbols      Reads     Simulated time       Run time
                        compared
============== ======== ============ ========= ==================== =========
``workload``   pass     3,971        125       386 us               1.3 s
``throughput`` pass     46 and 1,229 21        280 us               0.8 s
``fifo``       pass     2,874        12        357 us               1.0 s
``reset_chip`` pass     1,589        26        185 us               0.5 s
``reset_core`` pass     1,512        21        234 us               0.6 s
``reset_smp``  pass     1,224        7         187 us               0.5 s
``host``       pass     5,309        90        624 us               1.6 s
``bist``       pass     1,655        15        292 us               0.8 s
``saturation`` pass     1,644        7         186 us               0.5 s
``impulse``    pass     1,499        2         156 us               0.4 s
``step_floor`` pass     1,411        25        228 us               0.6 s
``edge_cases`` pass     14,459       27        1,625 us             5.3 s
============== ======== ============ ========= ==================== =========

The twelve runs take 13.9 s of Verilator run time together, and the build
about 20 s. The ``throughput`` run measures 12.00 core cycles per symbol, and its
second stretch ends with::

    tb: 277.404 us: 1300 pairs presented, 1205 processed, 94 dropped
    tb: 280.404 us: 1229 outputs matched the model in order, 94 pairs left out, DROP_COUNT rose by 94

The mutant check passes both bars. The RTL gained pipeline registers between
the two checks, so the drawn sets differ.

=============================== ========================== ==========================
Mutant check                    All mutants (bar 85%)      Control logic (bar 70%)
=============================== ========================== ==========================
Before, at ``FB_TAPS`` = 192    26 of 30, 1 equivalent     16 of 20, 1 set aside
Bench at ``FB_TAPS`` = 128      26 of 30, 2 equivalent     15 of 20, 1 set aside
Timed BIST in ``bist``          27 of 30, 2 equivalent     15 of 20, 1 set aside
Step floor in the RTL           27 of 30, 2 equivalent     15 of 20, 1 set aside
Repairs and ``edge_cases``      27 of 30, 2 equivalent     15 of 20, 1 set aside
=============================== ========================== ==========================

The row of the repairs comes from the 128-tap sign-off of layout repair-128b
(run signoff-128b, 12.8 minutes for the mutant check at twelve jobs), whose
RTL and bench are those of the present tree. Coverage in that run was 98.996%
of lines (1,577 of 1,593) and 98.282% of branches (515 of 524).

The last row comes from ``signoff run signoff/moorcroft_dfe.toml --only
bench,mutants -j 4``, which took 11.5 minutes with the bench check at 34 s
(6.5 s of it simulation) and the ``bist`` run catching the ``guard_count``
mutant. Its eight survivors are those of the mutant table from
``dfe_clock_gate`` to the capture wrapper's ``local_bist_wen``, two of them in
the row of the coefficient SRAM wrappers. Three of the eight are caught by
``make bist-mutants``. The accumulator enable of ``dfe_fb_slice`` is no longer
drawn.

The row of the step floor comes from ``make signoff-ci`` on release 1.2, with
the floor in the RTL and ``ID`` at 0xDF12, in 8.5 minutes at four jobs. It
leaves the same eight survivors, and the ``step_floor`` run catches the two
mutants of the ``cfg_step_auto`` write (see Release 1.1).

The checks outside the testbench gave these results in release 1.0 (the run of
``make signoff`` from a clean clone), on its netlists and layout.

======================== ============== =========================================
Target                   Result         Figures
======================== ============== =========================================
``xcheck``, RTL          pass           1,243 symbols, 18,743 output checks and
                                        12 reads, 3 s
``xcheck``, netlists     pass           the same, 24 s each, last on the final
                                        netlist of release 1.0
``xcheck-plant``         caught         ``out_lock`` unknown at the first symbol
``bist-netlist``         pass           final netlist of release 1.0: ``bist_done``
                                        2,577 ``clk_core`` cycles (18.81 us)
                                        after ``bist_mode`` in all eight runs,
                                        and ``BIST_FAIL_MAP`` 0x0000 with good
                                        SRAMs and 0x0001, 0x0002, 0x0004,
                                        0x0008, 0x0010, 0x0020 and 0x8000 with
                                        the stuck bit in FF SRAM 0 and 1, FB SRAM
                                        0 to 3 and the capture SRAM, 23 s
``bist-mutants``         caught         the three wrapper mutants with
                                        ``bist_fail`` 0 at ``bist_done``, the
                                        short flush with ``bist_done`` after
                                        2,576 cycles, and the unchanged RTL
                                        passes with each fault, 11 s
``scan-sim``             pass           four chains of 2,283 to 2,284 flops shift
                                        their full length on the final netlist
                                        of release 1.0, and each single-clock capture
                                        keeps the other clocks' flops. Before
                                        the reset fix, 114 bits were wrong
                                        (checks-01).
``current-density-test`` pass           worst item at 62.5%, the planted strap
                                        caught at 125%
``current-density``      pass           on the current files of release 1.0:
                                        worst Metal1 rail at 57.3% of the
                                        limit, notch ring legs at 7.8% at most,
                                        corner via stacks at 2.7% at most
``clock-tree``           pass           release 1.0: insertion 2.341 ns, skew
                                        0.267 ns over 8,651 registers, the
                                        lockup latch and SRAM pins, and 0 of
                                        8,773 trunk segments under twice the
                                        minimum width. On eco-03 it failed on
                                        one Metal5 jog (route-16)
``clock-tree-test``      pass           every planted fault caught against the
                                        baseline of release 1.0
======================== ============== =========================================

Results at 192 taps
~~~~~~~~~~~~~~~~~~~

The same twelve runs pass at 192 taps from ``tests/cases_192``, in Verilator at
a ``clk_core`` period of 7.299 ns. Their programs differ from those at 128 taps
in the values that the length sets and in two runs that the floor of 3
changes. The ``saturation`` run stops its input at pair 1,792 instead of 1,033,
and the ``step_floor`` run writes ``STEP_FIXED`` 2 at pair 375 and 4 in place
of 3 at pair 450, which adds a stop with a read back and four live reads.

============== ======== ============ ========= ==================== =========
Run            Result   Symbols      Reads     Simulated time       Run time
                        compared
============== ======== ============ ========= ==================== =========
``workload``   pass     3,971        125       386 us               1.5 s
``throughput`` pass     46 and 1,229 21        280 us               0.9 s
``fifo``       pass     2,874        12        357 us               1.4 s
``reset_chip`` pass     1,589        26        185 us               0.5 s
``reset_core`` pass     1,512        21        234 us               0.7 s
``reset_smp``  pass     1,224        7         187 us               0.4 s
``host``       pass     5,309        90        624 us               2.5 s
``bist``       pass     1,655        15        292 us               1.1 s
``saturation`` pass     2,403        7         256 us               0.8 s
``impulse``    pass     1,499        2         156 us               0.5 s
``step_floor`` pass     1,411        30        245 us               0.8 s
``edge_cases`` pass     14,459       27        1,625 us             5.2 s
============== ======== ============ ========= ==================== =========

The twelve runs take 16.5 s together in Verilator's own count of wall time.
The bench of the present RTL fails the ``workload`` and ``step_floor`` runs at
symbol 5 of their first epoch against cases written by a model with the floor
of 2 (``model soft -158`` against ``die soft -159``). Sign-off's bench check (``signoff run
signoff/moorcroft_dfe_192.toml --only lock,design,bench -j 4``) passed 16 of
16 items in 21 s, 6.2 s of it simulation, and records
``bench_core_cycles_per_symbol`` at 12.0. The ``throughput`` run measures 12.00
core cycles per symbol, and the timed BIST of the ``bist`` run over the nine
SRAMs ends with::

    tb: 283.255 us: bist_done 2577 clk_core cycles after bist_mode

Coverage (``--only coverage``, 23 s) and the mutant check (``--only mutants``,
9.0 minutes at four jobs) pass with these figures:

=============================== ==============================================
Check                           Result at 192 taps
=============================== ==============================================
Lines                           98.98% (1,560 of 1,576, bar 90%)
Branches                        98.27% (511 of 520, bar 90%)
All mutants                     26 of 30 (86.7%, bar 85%), 3 equivalent
Control logic                   15 of 20 (75%, bar 70%), 1 set aside
=============================== ==============================================

The nine survivors of the mutant check are the eight of the mutant table that
also survive at 128 taps and the BIST address check of FB slice 4, which only
the derivative has. The ``step_floor`` run catches the written value of
``cfg_step_auto`` stuck at 1, with its ``STEP_FIXED`` 4 against class 0's
shift 3.

The model acquires the heavy-multipath stream at 192 taps with the floor of 3
(*Moorcroft-DFE specification*, section Acquisition on multipath). The rows
with the floor of 2 that set the floor are in its section Step floor.

Running the tests
-----------------

You regenerate the case files with ``make cases``, and those of the derivative
with ``make FB_TAPS=192 cases``, which writes ``tests/cases_192``. The files are
the same on every run, since all seeds are fixed. You run the model self-test
with ``make model-test`` or ``make FB_TAPS=192 model-test``, or by hand::

    python3 model/test_model.py --taps 192 --cases tests/cases_192

``make bench`` builds the bench in Verilator into ``build/bench/``, runs the eleven
runs listed in ``design.json`` and stops at the first that fails. Each run
writes its log to ``build/bench/RUN.log`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. To run one case by hand, start the built bench from the
repository root::

    build/bench/obj/tb +test=host +period_ns=7.299

``make FB_TAPS=192 bench`` builds the bench of the derivative into
``build/192/bench/`` and runs the eleven runs of
``designs/moorcroft_dfe_192.json``, each with ``+cases=tests/cases_192``. The
bench built there reads ``tests/cases_192`` also without the plusarg::

    build/192/bench/obj/tb +test=host +period_ns=7.299

Sign-off runs the same eleven runs with::

    signoff run signoff/moorcroft_dfe.toml --only lock,design,bench --out build/signoff_bench -j 6

and at 192 taps with ``signoff/moorcroft_dfe_192.toml`` in its place, with an
output folder under ``build/192``.

and the mutant check, which takes about 6 minutes, with::

    signoff run signoff/moorcroft_dfe.toml --only mutants --out build/signoff_mutants -j 6

``mutants/mutants.csv`` in the output folder gives each mutant's verdict, and
``mutants/runs/NUMBER.log.cmd`` repeats its last run.

The checks outside the testbench run with ``make xcheck``, ``make
xcheck-plant``, ``make bist-netlist``, ``make bist-mutants``, ``make scan-sim``
and ``make current-density-test``. ``make current-density`` reads the current files of
sign-off's ir check, which ``make signoff`` writes to ``build/signoff/ir``.
``make clock-tree`` and ``make clock-tree-test`` run on the routed layout.

The targets take ``FLOW_DIR`` for the layout's folder, and ``scan-sim`` takes
``SCAN_NETLIST`` and ``SCAN_CHAIN_LIST`` where the stitched netlist and its
chain list stand elsewhere.

Release 1.1 (ECO 1)
-------------------

Release 1.1 applies no step shift below 2 (specification, Step sizes and ECO 1).
It added the ``step_floor`` run, gave the ``saturation`` run a new rail stream
and gave the model self-test its check of the floor. Release 1.1 built them from
patches on a copy of release 1.0's sources. From release 1.2 on they are part of
the bench, model and cases, and sign-off runs all eleven runs on the RTL.

The release 1.0 rail stream reached the rails only because shift 0 diverges,
so at shift 2 no tap came near them (ECO-R1). The model of release 1.1 wrote
the cases of the other nine runs byte for byte as release 1.0's. Release 1.2
changes only the ``ID`` value that every run reads. On the release 1.0 RTL the
``step_floor`` run fails at symbol 5 of its first epoch and the new
``saturation`` run at symbol 6, because that die applies shifts 0 and 1 as
written.

The first sign-off of release 1.1 drew two mutants of ``dfe_regs`` that
survived, both in the write of ``cfg_step_auto`` from ``CTRL``: the written
value stuck at 1 (all mutants) and the address match stuck at 0 (control
logic). Both leave ``STEP_AUTO`` at its reset value of 1. Release 1.0's
``saturation`` run caught them, because it wrote ``STEP_FIXED`` 0 with
``STEP_AUTO`` 0 and shift 0 differs from class 0's shift 2 of the step table.
With the floor every write below 2 is applied as 2, the same shift as class 0
of the table, so no run told the two registers apart (ECO-R10). The
``step_floor`` run therefore also writes ``STEP_FIXED`` 3 at pair 450. A hand
mutant that keeps ``cfg_step_auto`` at 1 fails it at symbol 450 (``die soft
-102`` against ``model soft -101``). The ``step_floor`` run catches both
mutants in the sign-off of release 1.1 and in ``make signoff-ci`` on release
1.2. The design was not changed.
