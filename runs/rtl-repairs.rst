RTL repairs: five functional faults and one new layout per level
==================================================================

Five functional faults were seen at the die's ports in simulation of the RTL
at both levels: the training reference was not the field-sync PN511 of ATSC
A/53 Part 2, a second BIST run showed the previous result on its pads for one
cycle, one ``CTRL`` write could take effect in two slots, a run whose first
pair met the end of the initialization pass kept two old samples in FF slice
1, and ``CAPT_COUNT`` kept the previous capture's count after a start. Each is
mended at its cause (commit 5190bf1), and both levels were laid out again from
synthesis. Every run was made on this machine on 2026-12-23, layouts at six
threads. Layouts are named by their final DEF's checksum (first 12 digits of
sha256).

The faults and their tests
--------------------------

The bench's twelfth run, ``edge_cases``, holds one section for each fault. To
see that each section fails without its repair, the bench was built at 128
taps on the RTL with all repairs but one, and once on the RTL before the
repairs:

=================================== ================================================
RTL                                 ``edge_cases`` at 128 taps
=================================== ================================================
before the repairs                  fails in the clean-stream section: ``epoch 1
                                    symbol 18: model soft 159 ... die soft 144``
every repair but the sequencer's    fails in the restart section: ``symbol 15: die
slice clear                         soft -202 ... follows none of the 2 candidate
                                    epochs`` (model -201)
every repair but the BIST pads      ``bist_done rose 2 clk_core cycles after
                                    bist_mode, expected 2577``
every repair but the step settings' fails in the ``CTRL`` section: ``symbol 224: die
delay                               soft -239 ... follows none of the 6 candidate
                                    epochs``
every repair but the capture start  ``read of 001e: 0100, expected 0000``
every repair                        passes, 14,134 symbols compared, 1,591 us
                                    simulated in 5.2 s
=================================== ================================================

The restart section first ran with a segment sync every 832 pairs and caught
the slice fault at a delay of 135 ns. With syncs every 208 pairs, to shorten the
run, the same delays no longer caught it, because the SPI edge's phase to
``clk_core`` varied from one restart to the next. The bench now starts each
restart write at one ``clk_core`` phase (step ``ALIGN_CORE``), and the fault
shows at the seventh of ten delays. The ``CTRL`` section first failed at its
tenth restart on every RTL, which was the bench's epoch table overflowing at 64
epochs (it now holds 256, and the generator refuses a case that does not fit).

CI on a clean clone of 5bd1488 failed sign-off's mutant check at 192 taps: 25
of 30 caught against the bar of 26. The new survivor is bit 1 of the step
table's entry stuck at 0 in ``dfe_step_ctrl``, which no run could see, because
every table entry that a run used had that bit at 0 or lay at the floor. The
``edge_cases`` run therefore ends with a sixth section, ``STEP_TABLE`` 0x8646
for 300 symbols, whose class 0 entry of 6 applies as written. The bench built
on the RTL with that mutant fails it (``epoch 130 symbol 10: model soft -204
... die soft -203``), and the section passes on the present RTL at both
levels.

With the PN511 of the standard, the saturation run's rail stream reaches its
rails at other symbols, so its input now stops at pair 1,033 (128 taps) and
1,792 (192 taps), the first pairs where every read tap stands at its rail for
every count of held pairs. Every other run passes unchanged at both levels.

Layouts
-------

=================== ===========================================================
Run                 What was run, and what it gave
=================== ===========================================================
repair-128a         ``make layouts THREADS=6`` of 5190bf1 at 128 taps: the
                    global router dropped the non-default rule of four clock
                    nets (GRT-0273) at the west end of the 44 um gap between FB
                    SRAMs 2 and 3, which the placer had filled with 809
                    sequencer and output FIFO cells to a density of 0.46
                    (1,401 to 2,185 by 833 to 877 um); the flow stopped
repair-192a         the same at 192 taps: routed with every rule kept; the
                    gaps between SRAM pairs held densities of 0.06 and 0.02
repair-128b         af2a470, the gap between two SRAM pairs a soft blockage and
                    decap allowed in soft blockages: routed, repair after
                    routing at +0.294 ns; SRAM strips 1.418 nF (need 1.289 nF)
signoff-128b        ``make signoff`` on repair-128b: SIGNOFF FAIL on crossings
                    (a lockup latch behind the output FIFO's write-pointer
                    synchronizer, ``scan_lockup_1_0``), frozen and goals (the
                    die 7.56 um taller: the area at the target asked for two
                    rows more) and record (power 154.84 mW and 17,586 excepted
                    endpoints against the recorded figures, which a record run
                    rewrites); the other 27 checks passed, DRC and LVS among
                    them, setup +0.401 ns and hold +0.093 ns
repair-128c, -192c  be26b50, both outlines held at their frozen core heights and
                    no clock's run of a chain ending on a synchronizer's first
                    stage: crossings, frozen and slack pass at both levels;
                    setup +0.206 ns (128 taps) and +0.455 ns (192)
fill-128c           ``make fill-timing`` on repair-128c: setup -0.083 ns at the
                    slow corner with the fill drawn in, 8 endpoints, from FF
                    SRAM 1's BIST pattern register to its ``A_BIST_DIN`` pins
                    through a chain of 15 buffers and three hold cells
repair-128d, -192d  0ae4c59, the BIST pattern registers moved to the middle of
                    their SRAMs' pin edges: repair after routing at +0.860 ns
                    (128 taps) and +0.768 ns (192); final DEFs 56a04a79aa51 and
                    89a0afee1a79; SRAM strips 1.418 nF (1.10 times the need) and
                    1.742 nF (1.06 times)
fill-128d, -192d    ``make fill-timing`` on repair-128d and -192d: setup +0.860
                    and +0.754 ns bare, +0.698 and +0.652 ns with the fill
                    drawn in, hold +0.092 and +0.055 ns bare
=================== ===========================================================

The 128-tap gap held logic because the new netlist moved the placement, not
because the repairs added logic there: the step settings' delay adds 78 flops
to ``dfe_step_ctrl`` in the north-west band, and the slice and capture repairs
a few gates each. With the gap kept clear, the strips' rows that the logic
left to the decap raised the 128-tap strips to their target, and the
192-tap strips from 1.677 to 1.742 nF.

Acquisition with the standard's sequence
----------------------------------------

``make convergence`` at 128 and 192 taps, and the script at 160 and 224 taps
for the rows of the step-floor section, gave the specification's tables. At 128
taps the reset values lock at symbol 36,872 (seed 11), 46,088 and 49,160,
where the old sequence gave 44,040 and later. At 192 taps a fixed shift of 3
no longer settles on the study's stream (11.0 dB, metric 1,114), while the
``workload`` setting, also at shift 3 but with the snapshot's eight slots
without update, settles at 25.7 dB, and a fixed shift of 4 locks at symbol
55,304. The floor of 3 is unchanged, since a new floor is not one of the five
repairs. The specification says what the tables show, and the README lists
shift 3 at 192 taps as a weakness.

Record run of 3f5b3a5
---------------------

A clean clone of 3f5b3a5 with an empty ``build/`` ran ``make signoff-record
THREADS=6 JOBS=12`` (runs record-3f5b3a5 and record-3f5b3a5-128). Both final
DEFs equal repair-128d's and repair-192d's (56a04a79aa51, 89a0afee1a79).

=================== =============================== ===============================
Item                192 taps                        128 taps
=================== =============================== ===============================
Sign-off            SIGNOFF PASS, 29 checks         SIGNOFF PASS, 29 checks
Own checks          18 of 18                        17 of 18, clock-tree failed
Setup, hold         +0.754 ns, +0.055 ns            +0.860 ns, +0.092 ns
With fill           +0.652 ns, +0.060 ns            +0.698 ns, +0.096 ns
Power, drop         177.91 mW, 1.09%                156.56 mW, 1.10%
Droop, worst        58.3 mV (SRAM strips)           59.4 mV (north-west arm)
=================== =============================== ===============================

The 128-tap clock-tree check reads::

    clock-tree: trunk width FAIL, 2 of 9533 segments of 773 ruled nets under twice the minimum width, first on clknet_2_0_0__028_ in Metal3, 0 ruled nets unrouted

The two pieces are a tapered jog of two Metal3 tracks at (1,047.8, 756.0) um.
Routing that net again alone in a scratch session gave the same jog, so the
item stays open. The release bars were not run on this tree.
