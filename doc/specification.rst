Moorcroft-DFE specification
===========================

Moorcroft-DFE is the decision-feedback equalizer die of an 8-VSB monitoring
receiver, built in IHP SG13G2 as one flat level named ``moorcroft_dfe``. The top
module holds the pad ring and one core module, ``dfe_core``. The core equalizes
the demodulator's T/2-spaced complex stream with a 32-tap complex feedforward
(FF) filter and a real feedback (FB) filter of ``FB_TAPS`` taps (128 in this
design, chosen from the cell counts within the accepted 128 to 224),
adapts both by partial-update LMS, and returns soft symbols and 3-bit decisions
on the sample clock. The core clock runs at 137 MHz and one symbol takes a slot
of 12 core cycles, so the core processes 11.42 MBd against the 10.76 MBd line
rate.

This document is the plan of record. Ports, registers and the SPI frame are in
the interface description (*Moorcroft-DFE interface*). The reference model in
``model/`` implements the arithmetic below bit for bit, and where this text and
the model disagree, the fault is reported and one of them is corrected.

Normal operation
----------------

You bring the die up as follows. Hold ``rst_n`` low with ``spi_cs_n`` high, start
``clk_core`` and ``smp_clk``, and release ``rst_n``. The core runs an
initialization pass of 48 core cycles that writes the start set into every
coefficient SRAM, and then waits for the first sample that carries
``smp_seg_sync``. That sample starts symbol 0. From then on every pair of
samples is one symbol, and one soft symbol and one decision leave on the sample
clock for every symbol that enters. You can change the adaptation settings over
SPI and then write ``CTRL.RESTART``, which runs the initialization pass again
with the new settings and restarts at the next segment sync.

Every symbol passes through these steps:

#. The input FIFO crosses the sample pair into ``clk_core``.
#. A slot of 12 core cycles starts when a pair is waiting and the previous slot
   has ended. The pair is shifted into the FF delay line, and the decision two
   symbols old is shifted into the FB decision history.
#. The FF and FB slices read their live coefficient words 0 to 7 in slot cycles
   0 to 7 and multiply and accumulate.
#. ``dfe_combine`` adds the partial sums, forms eight candidates for FB tap 1,
   slices them, and selects one with the previous decision.
#. The update unit of each slice updates one quarter of its taps with the error
   of the symbol two slots earlier.
#. The soft symbol, decision, sync flags and lock flag enter the output FIFO
   and leave on ``smp_clk``.

Symbol stream
-------------

Input samples arrive one per ``smp_clk`` cycle (21.52 MS/s, two per symbol) as
10-bit two's complement ``smp_i`` and ``smp_q``. ``smp_seg_sync`` is 1 on the
on-time sample of the first symbol of every data segment (832 symbols).
``smp_fld_sync`` is 1 together with ``smp_seg_sync`` when that segment is a
field-sync segment. The on-time sample is the even sample of a pair: the sample
with ``smp_seg_sync`` is sample 0 of a pair and the next is sample 1.

The sample sequence of one run is written *X*\[*t*], *t* = 0, 1, 2 and so on,
where *X*\[0] is the on-time sample of symbol 0. Symbol *n* brings samples
*X*\[2\ *n*] and *X*\[2\ *n* + 1]. The flags of symbol *n* are those of
*X*\[2\ *n*].

Signal levels
~~~~~~~~~~~~~

The 8-VSB level *L* (one of -7, -5, -3, -1, 1, 3, 5, 7) corresponds to an
input and soft-symbol value of 32 *L*. A decision code *d* (0 to 7) stands for
the level 2 *d* - 7.

Filter
------

Delay line
~~~~~~~~~~

At slot *n*, after the pair is shifted in, the FF delay line holds
*DL*\[*k*] = *X*\[2\ *n* + 1 - *k*] for *k* = 0 to 35, where samples before
*X*\[0] are 0. Taps 0 to 31 use *DL*\[0] to *DL*\[31]; the four extra entries
hold the regressor of the delayed update (2\ *D* with *D* = 2).

The FB decision history holds *H*\[*j*] = *L*\[*n* - 2 - *j*] for *j* = 0 to
``FB_TAPS``, the level of the decision of symbol *n* - 2 - *j*, and 0 for a
symbol before symbol 0. History entries are 4-bit levels, so that the cleared
history contributes nothing.

Coefficients
~~~~~~~~~~~~

Coefficients are 16-bit two's complement with 14 fraction bits (16384 is a gain
of 1). FF tap *k* (0 to 31) is complex, *cI*\ :sub:`k` + j\ *cQ*\ :sub:`k`. FB
tap *k* (1 to ``FB_TAPS``) is real, *b*\ :sub:`k`. The start set has
*cI*\ :sub:`9` = 16384 and every other coefficient 0. FF tap 9 is the reference
tap, and *DL*\[9] = *X*\[2\ *n* - 8] is the on-time sample of symbol *n* - 4.
Output symbol *n* therefore estimates the transmitted symbol that entered as
symbol *n* - 4, and it carries the flags of input symbol *n* - 4 (no flag for
*n* < 4).

*C*\ (*n*) is the set of coefficients that symbol *n* uses. *C*\ (0) is the
start set.

Soft symbol and decision
~~~~~~~~~~~~~~~~~~~~~~~~

With all products exact and the accumulator wide enough never to overflow
(34 bits)::

    acc(n) = sum over k = 0..31 of ( cI_k * re(DL[k]) - cQ_k * im(DL[k]) )
           + sum over k = 1..FB_TAPS of ( b_k * lev(k) ) * 32

    lev(1) = L[n-1]          (the previous decision, by look-ahead)
    lev(k) = H[k-2]          for k >= 2

    s(n)   = sat10( (acc(n) + 8192) >>> 14 )        soft symbol, -512..511
    d(n)   = clamp( floor( (s(n) + 256) / 64 ), 0, 7 )   decision code

``>>>`` is an arithmetic shift right (floor), and ``sat10`` clamps to the
10-bit range. The decision boundaries lie at multiples of 64 between the level
values, and a soft value on a boundary goes to the higher level.

Look-ahead for tap 1
~~~~~~~~~~~~~~~~~~~~

*b*\ :sub:`1` multiplies the previous decision, which is registered only 12
cycles before the current one. ``dfe_combine`` therefore adds the FF sum and the
FB sum of taps 2 to ``FB_TAPS`` into *P*\ (*n*), forms the eight candidates
*P*\ (*n*) + 32 *b*\ :sub:`1` *L*\ :sub:`j` for every level *L*\ :sub:`j`, and
rounds, saturates and slices each. When the decision of symbol *n* - 1 is
registered, it selects one candidate's soft value, decision and error, so the
select closes in one cycle. The result equals the formula above. *b*\ :sub:`1`
is stored in word 0 of FB slice 0 like the other taps, is multiplied by 0 in the
slice, and reaches ``dfe_combine`` in a register that is loaded from the same
read of word 0 that symbol *n* uses.

Error and training
~~~~~~~~~~~~~~~~~~

::

    e(n) = 32 * ref(n) - s(n)        11-bit, -735..736, never saturates

``ref(n)`` is the decision level *L*\[*n*] unless symbol *n* is a training
symbol and ``CTRL.TRAIN_EN`` is 1. Output symbol *n* is a training symbol when
its segment position *p* is at most 514 and its segment is a field-sync
segment. The position *p* is 0 at an output symbol whose segment flag is set,
and counts up by one per symbol after it; the field-sync flag of that symbol
marks the segment. Before the first segment flag reaches the output, no symbol
is a training symbol. The training reference is:

=========== ==========================================
Position    Reference level
=========== ==========================================
0 to 3      +5, -5, -5, +5 (segment sync)
4 to 514    +5 where PN511 bit *p* - 4 is 1, else -5
=========== ==========================================

The PN511 bits come from a 9-bit register *r* that starts at 0x100. Bit *i* is
*r* & 1, and then *r* becomes (*r* >> 1) | (((*r* ^ (*r* >> 4)) & 1) << 8).
The sequence repeats every 511 bits.

Adaptation
----------

Partial update
~~~~~~~~~~~~~~

Each coefficient SRAM holds eight live words. An FF word holds two complex
taps, and an FB word holds four real taps (see Memories). The taps fall into
four quarters, quarter *q* being live words 2\ *q* and 2\ *q* + 1 of every
SRAM. Slot *m* updates quarter *m* mod 4 when

* ``CTRL.ADAPT_EN`` is 1,
* *m* is at least 2, and
* slot *m* is not paused by a snapshot.

The update of slot *m* uses the error of symbol *m* - 2 (delayed LMS, *D* = 2)
and the regressor of symbol *m* - 2, and it applies from symbol *m* + 1::

    C(m+1) = C(m) with quarter (m mod 4) replaced by the update of slot m

Slot *m* + 1 writes the two updated words back in its cycles 8 and 9, after its
own filter reads. Its filter reads of those two words therefore take the new
words from a bypass register and not from the SRAM.

Update of one coefficient
~~~~~~~~~~~~~~~~~~~~~~~~~

For each coefficient *c* of the quarter, with step shift *sh* (0 to 15), leak
shift *lk* and dither *u* (0 to 255)::

    FF tap k, real part:       g = e(m-2) * re(DL_m[k+4])
    FF tap k, imaginary part:  g = -( e(m-2) * im(DL_m[k+4]) )
    FB tap k:                  g = e(m-2) * H_m[k] * 32

    v    = (g <<< 8) >>> (sh + 6)
    leak = LEAK_EN ? ((c <<< 8) >>> (lk + 10)) : 0
    t    = (c <<< 8) - leak + v + u
    c'   = sat16( t >>> 8 )

*DL*\ :sub:`m`\[*k* + 4] = *X*\[2(*m* - 2) + 1 - *k*] and
*H*\ :sub:`m`\[*k*] = *L*\[*m* - 2 - *k*] are the regressor entries of symbol
*m* - 2 as they stand in slot *m*. The update carries 8 fraction bits below the
coefficient LSB. The dither makes the rounding stochastic, so that an update
smaller than one LSB is not lost on average. Saturation comes after the
rounding, so a coefficient at +32767 with a positive update stays there.

Dither
~~~~~~

Each slice has a 16-bit register *z* that the initialization pass sets to
0xACE1 ^ (0x1111 * *i*), where *i* is the slice number (0 and 1 for the FF
slices, 2 + *s* for FB slice *s*). In a slot that updates, coefficient *j* of the
slice's quarter (0 to 7, in the order below) takes *u* = (*z* >> *j*) & 0xFF,
and then *z* advances once: if *z* & 1, *z* = (*z* >> 1) ^ 0xB400, else
*z* = *z* >> 1. *z* does not advance in a slot without update.

========================= =========================================
Coefficient *j*           FF slice / FB slice
========================= =========================================
0, 1, 2, 3                word 2\ *q*: FF *cI*, *cQ* of the first tap,
                          *cI*, *cQ* of the second / FB taps 1 to 4
                          of the word
4, 5, 6, 7                word 2\ *q* + 1, in the same order
========================= =========================================

Step sizes
~~~~~~~~~~

``dfe_step_ctrl`` sets the step shift of each tap region from windowed error
statistics. Region 0 is FF slice 0 (taps 0 to 15), region 1 FF slice 1 (taps 16
to 31), and region 2 + *s* is FB slice *s*, so there are 2 + ``FB_TAPS``/32
regions (six at 128 taps).

Window *w* covers the errors of symbols 1024\ *w* to 1024\ *w* + 1023, training
symbols included. At its end the metric *M*\ :sub:`w` = (sum of \|\ *e*\ \|) >> 4
is compared with the thresholds (16 bits, unsigned):

====================== ========
Condition              Class
====================== ========
*M* >= ``THRESH0``     0 (acquisition)
*M* >= ``THRESH1``     1
*M* >= ``THRESH2``     2
otherwise              3 (tracking)
====================== ========

The class of window *w* takes effect for the updates of slots
*m* >= 1024(*w* + 1) + 8. Until then the class is 0. With ``CTRL.STEP_AUTO`` at
1 the requested step shift of region *r* is min(15, ``STEP_TABLE``\[class] +
``REGION_OFFSET``\[*r*]); with it at 0 every region requests ``STEP_FIXED``.
The applied shift is max(2, requested shift), at the same slot. Shifts of 0
and 1 make the update loop unstable, as the next section shows, so the die never
applies them. The registers keep and read back what was written. The floor is
part of ``dfe_step_ctrl`` and is synthesized with the rest of the core. Release
1.0 applies the requested shift as it stands, and release 1.1 added the floor
to its layout (see ECO 1).

The lock flag is 1 when the two most recent complete windows both gave class 3,
and it changes at the same slot as the class. It travels with the symbols
through the output FIFO, so ``out_lock`` belongs to the symbol on ``out_soft``.

Acquisition on multipath
~~~~~~~~~~~~~~~~~~~~~~~~

The reference model acquires the heavy-multipath stream of the testbench's
``workload`` run at the reset values in about 44,000 symbols (4.1 ms of line
time). The stream carries random 8-VSB data with a field-sync segment in every
second segment, shaped by a raised-cosine pulse (roll-off 0.1152) with a
quadrature rail at a quarter of the in-phase level. It passes through six
paths, gets Gaussian noise 28 dB below the received power, and is scaled by 32
and rounded to 10 bits.

============ ========= ===========
Delay (T/2)  Gain (dB) Phase (deg)
============ ========= ===========
-5           -14       40
0            0         0
3            -10       -70
15           -3        150
27           -12       60
40           -16       -120
============ ========= ===========

The run is 144 segments (119,808 symbols) with seed 11, the bench's seed. Its
first 10 segments carry the data of the bench's stream, but not its noise
samples, because the noise is drawn for the whole stream at once. The MER of a
window is 10 log10(sum of (32\ *a*)\ :sup:`2` / sum of
(*s* - 32\ *a*)\ :sup:`2`), where *s* is the soft symbol of output *n* and *a*
is the level sent as symbol *n* - 4. MER before is taken over symbols 4 to
1,023, and MER after over the last eight complete windows (symbols 111,616 to
119,807). The lock symbol is the first output symbol with the lock flag at 1.
Every setting is written before the restart and leaves the other registers at
their reset values.

======================= ================================ ============== ====== =====
Setting                 Registers                        Lock at symbol MER    MER
                                                                        before after
                                                                        (dB)   (dB)
======================= ================================ ============== ====== =====
Reset values            none                             44,040         8.4    26.6
Reset values, seed 12   none                             47,112 (held   8.2    26.2
                                                         from 54,280)
Reset values, seed 13   none                             46,088         8.3    26.5
Adaptation off          ``CTRL`` 0x0000                  never          3.6    3.5
Workload                ``THRESH0`` 0x0000               never          8.4    25.2
Workload, 3,960 symbols ``THRESH0`` 0x0000               never          8.6    9.4
Largest step,           ``CTRL`` 0x0009, ``STEP_FIXED``  never          -7.6   -9.4
release 1.0             0x0000
Step shift 1,           ``CTRL`` 0x0009, ``STEP_FIXED``  never          6.7    -3.0
release 1.0             0x0001
Step shift 2            ``CTRL`` 0x0009, ``STEP_FIXED``  30,728         8.4    25.3
                        0x0002
Step shift 3            ``CTRL`` 0x0009, ``STEP_FIXED``  19,464         7.9    27.1
                        0x0003
Step shift 4            ``CTRL`` 0x0009, ``STEP_FIXED``  32,776         6.7    27.4
                        0x0004
Step shift 0,           ``CTRL`` 0x0009, ``STEP_FIXED``  30,728         8.4    25.3
release 1.1             0x0000
Step shift 1,           ``CTRL`` 0x0009, ``STEP_FIXED``  30,728         8.4    25.3
release 1.1             0x0001
Step table 0x1010,      ``STEP_TABLE`` 0x1010            30,728         8.4    25.3
release 1.1
Training off            ``CTRL`` 0x0005                  never          6.1    6.4
Leakage on              ``CTRL`` 0x000F                  never          8.6    14.9
Leakage on, weakest     ``CTRL`` 0x000F, ``LEAK_SHIFT``  40,968         8.6    27.0
                        0x000F
======================= ================================ ============== ====== =====

At the reset values the lock flag stays at 1 from symbol 44,040 to the end of
the run. The lock symbol moves by several thousand symbols with the noise
samples alone. With seed 12 the metric stays near ``THRESH2`` for eight
windows, so the flag comes and goes until symbol 54,280.

The ``workload`` run writes ``THRESH0`` = 0, so every window gives class 0 and
the lock flag can never be set, however small the error. The model with that
setting reaches 25.2 dB without lock. The run's 3,960 symbols are also less
than a tenth of the time to lock, and over them the metric falls only from
2,253 to 1,300.

Applied as written, as in release 1.0, the largest step that the registers
allow, a shift of 0 (``STEP_FIXED`` 0, or ``STEP_TABLE`` 0x0000 with
``STEP_AUTO``), diverges, and a shift of 1 never settles. The likely cause is the loop gain. One update at step shift *sh*
changes the output by about 1.03 x 2\ :sup:`-sh` times the error, summed over
the quarter that is updated. A shift of 0 therefore overcorrects, and with the
error two symbols late a gain of 0.5 (shift 1) is already near the edge of
stability. Shifts 2 to 4 lock, and a fixed shift of 3 locks soonest. From
release 1.1 on the die applies those settings as shift 2 (rows marked release
1.1), so they lock exactly as shift 2 does. The other rows hold for every
release.

Without training the decisions are too often wrong for the taps to find the
channel, and the metric (about 990, class 2) hides a MER of about 6 dB. With
leakage at the reset ``LEAK_SHIFT`` of 4 the taps settle short of the
solution, because at step shift *sh* the leak weighs as much as a regressor
power of 2\ :sup:`sh + 6` (1,024 at shift 4) against about 23,500 for an FB
tap. At a ``LEAK_SHIFT`` of 15 the leak no longer matters.

You can reproduce the table with ``make convergence``, which takes about six
minutes with four jobs and writes it to ``build/convergence/convergence.rst``
together with the metric, class and MER of every window. The rows marked
release 1.0 run the model with the floor taken out.

Slot schedule
-------------

A slot starts at a core clock edge when a complete pair is waiting in the input
FIFO, the previous slot has ended, and the output FIFO has room for this
slot's symbol and the one still in the pipeline. The output FIFO holds 16
symbols, more than the input FIFO and the pipeline hold together, so it fills
only when ``smp_clk`` stops, and then the pairs wait in the input FIFO instead
of being lost. Each coefficient SRAM sees the same
schedule in every slot:

============ ================================================================
Slot cycle   SRAM operation
============ ================================================================
0 to 7       read live word *c* (filters), and capture the two words of the
             current quarter for the update
8, 9         write back the two updated words of the previous slot's quarter
10           snapshot copy (write word 8 + *j*)
11           host read
============ ================================================================

While no pair is waiting, the sequencer is idle between slots. In an idle cycle
it serves a waiting host read, and it writes back an update that is still
pending, which the bypass makes invisible to the arithmetic. Host reads
therefore wait at most 12 cycles for a free SRAM cycle, with or without input.

Pipeline budget
~~~~~~~~~~~~~~~

The only recursion is the decision chain. A decision must be registered by slot
cycle 20 of its own slot (cycle 8 of the next) so that it is in the history
when the slot after next starts, because tap 2 uses the decision two symbols
old. The error of symbol *n* - 2 is needed from cycle 0 of slot *n*. A symbol
is also written into the output FIFO before the slot after next starts, so at
most one symbol is in the pipeline when a slot starts, as the FIFO's room count
assumes.

Every signal that passes between the hub and an arm leaves a register and
arrives in one, so that a wire of up to 1 mm has a whole period to itself. This
holds for the partial sums, the sequencer's controls, the error, the step
sizes, the decision chain, the BIST controls and fail flags, the host readout
and the status. Each slice, the capture unit and ``dfe_step_ctrl`` register the
sequencer's controls, so they run one cycle behind the sequencer, and the SRAM
schedule above holds in their own slot cycles. Each SRAM wrapper registers the
BIST controls. The logic between two registers is planned for about 5.5 ns of
cells at the slow corner (20 to 25 simple gates), which leaves the rest of the
period to wires and the clock tree. The SRAM read data passes into a register
beside the macro pins, since the macro's clock to output is 5.2 ns of the
7.3 ns period.

The table counts slot cycles from the sequencer's start of slot *n*, and a step
is registered at the clock edge that ends its cycle. Live word *w* is read in
cycle *w* + 1.

=============================================== ==============
Step                                            Slot cycle
=============================================== ==============
Read data registered beside the macro           *w* + 2
Coefficient registered ahead of the multipliers *w* + 3
Products registered                             *w* + 4
Word sum registered                             *w* + 5
Word added to the slice's sum                   *w* + 6
Partial sums registered in the slices           13
Partial sums registered in ``dfe_combine``      14
Totals, candidates and slicing                  15 to 18
Decision, soft symbol and error registered      19
Symbol written into the output FIFO             20
Updated words registered in the FB slices       13 and 14
Updated words registered in the FF slices       14 and 15
=============================================== ==============

The FF update leaves no spare cycle. When slot *n* updates quarter 0 and the
next slot starts in cycle 12, the next slot's coefficient registers take words
0 and 1 through the bypass in cycles 15 and 16, one cycle after each updated
word is registered.

Initialization pass
-------------------

After every core reset, every exit from memory BIST and every ``CTRL.RESTART``,
the sequencer runs the initialization pass. In four slots of 12 cycles it
writes words 0 to 15 of every coefficient SRAM with the start set, one word in
each of slot cycles 8 to 11. It clears the delay line, the decision history,
the tap 1 register, the step statistics (class 0, lock 0), the symbol counter
and the snapshot and capture state, and it sets the dither registers. Input
pairs are discarded during the pass and until the first pair whose on-time
sample carries ``smp_seg_sync``; that pair is symbol 0. ``out_valid`` stays low
meanwhile. The capture SRAM is not written.

Snapshot and capture
--------------------

Snapshot
~~~~~~~~

The host arms a snapshot for a chosen symbol so that the adaptation stays
predictable. When ``SNAP_CTRL.ARM`` is written, the snapshot starts at the
first slot *n* whose symbol count modulo 65536 equals ``SNAP_AT``. Slots *n* to
*n* + 7 make no update. In slot *n* + *j* every coefficient SRAM copies live
word *j* (as the filter reads it, bypass included) into word 8 + *j* in slot
cycle 10. Words 8 to 15 then hold *C*\ (*n*), one consistent set, and
``SNAP_SYMBOL`` reads *n* modulo 65536. ``SNAP_CTRL.BUSY`` is 1 from the arm
until the last copy. An arm while busy is ignored. A snapshot waits for its
symbol, so with the input stopped it stays busy.

Capture
~~~~~~~

When ``CAPT_CTRL.START`` is written, the capture unit stores the soft symbols of
the next 1,536 slots, starting at the first slot that begins after the request
reaches the core. Word *w* (0 to 255) of the capture SRAM holds symbols
6\ *w* to 6\ *w* + 5 of the capture, symbol *i* in bits 10\ *i* + 9 to 10\ *i*, and
bits 63 to 60 are 0. ``CAPT_SYMBOL`` reads the symbol count of the first
captured symbol, and ``CAPT_COUNT`` the number of complete words written. A
start during a capture starts it again at the next slot, with the count at 0.
The host may read any word at any time; words below ``CAPT_COUNT`` hold the
current capture.

Memories
--------

Every SRAM is a kit macro behind a wrapper that holds the macro, its read
register and its BIST collar. ``A_DLY`` is tied to 1 and the bit masks to all
ones.

=============================== ======= =========================================
SRAM                            Count   Contents
=============================== ======= =========================================
RM_IHPSG13_1P_64x64_c2_bm_bist  2       FF slice *f*: word *w* (0 to 7) holds
                                        taps 16\ *f* + 2\ *w* (bits 31:0) and
                                        16\ *f* + 2\ *w* + 1 (bits 63:32), each
                                        as *cI* (low 16 bits) and *cQ*
RM_IHPSG13_1P_64x64_c2_bm_bist  4       FB slice *s*: word *w* holds taps
                                        32\ *s* + 4\ *w* + 1 + *i* in bits
                                        16\ *i* + 15 to 16\ *i*
RM_IHPSG13_1P_256x64_c2_bm_bist 1       soft-symbol capture
=============================== ======= =========================================

Words 8 to 15 hold the snapshot in the same layout, and words 16 to 63 are
unused. The number of FB slices and FB SRAMs is ``FB_TAPS``/32 (4 here, and 4 to 7 for the
accepted range of 128 to 224 in steps of 32), and the FB taps per cycle are
``FB_TAPS``/8, so the 8-cycle read phase and the 12-cycle slot never change.

Resets and clock domains
------------------------

============ ==================== ============================================
Domain       Clock                Reset
============ ==================== ============================================
core         ``clk_core``         ``rst_n`` or ``RESET_CTRL.CORE``, through a
                                  reset synchronizer
sample       ``smp_clk``          ``rst_n`` or ``RESET_CTRL.SMP``, through a
                                  reset synchronizer
SPI frame    ``spi_sclk``         ``rst_n`` low or ``spi_cs_n`` high
SPI hold     ``spi_sclk``         ``rst_n`` only
============ ==================== ============================================

Each reset synchronizer asserts asynchronously and releases after two edges of
its clock. With ``test_mode`` at 1 it is bypassed and ``rst_n`` alone drives the
registers directly; the ``RESET_CTRL`` bits then have no effect, because their
flops are on a scan chain and would reset a domain while the chains shift.

A reset of the core alone puts every core register, the coefficient datapath
and the register file back to their reset values. On release the initialization
pass runs and the core restarts at the next segment sync. A reset of the sample
domain alone clears the write side of the input FIFO, the read side of the
output FIFO and the output registers (``out_valid`` low).

Each asynchronous FIFO is one reset domain. The reset of either side reaches
the other side through a two-flop synchronizer, and each side then clears its
own pointers synchronously, so a running domain sees only synchronous changes.
Transfers stop while either side is in reset and resume only when both sides
have seen the other side's clear and release. While the input FIFO is in
reset, the sample side discards samples. After a FIFO reset the write side
discards samples until the next ``smp_seg_sync``, so pairs stay aligned. A
sample-domain reset of a running core therefore leaves the core waiting for
input, with its state kept; when input returns, the core continues with the
next pair as the next symbol.

A reset reaches the other side of a FIFO only through that side's
synchronizer. After a core reset, up to two symbols that the core wrote before
the reset can still leave on the outputs within three ``smp_clk`` cycles, and
after a sample-domain reset the core can still take one pair. No symbol or pair
is split, and no symbol written before a reset appears after the outputs have
cleared.

The SPI frame logic is held in reset while ``rst_n`` is low or ``spi_cs_n`` is
high and leaves reset at the falling edge of ``spi_cs_n``, so the first SCLK
edge of a frame already shifts a bit. The host keeps ``spi_cs_n`` high around
the release of ``rst_n``. The request toggle, address and write data of the
handshake and the reset control register sit in the SPI hold domain, so raising
``spi_cs_n`` straight after the last data bit never loses a write. The core acts
on every change of the request toggle, and on leaving its own reset it takes the
toggle's present level without acting.

Memory BIST
-----------

``bist_mode`` is synchronized into ``clk_core``. When it rises, the sequencer
ends the current slot and stays idle, input pairs are discarded, and every SRAM
is held idle for one cycle before and after its ``A_BIST_EN`` changes, as the
SRAM datasheet requires. The BIST controller then runs March C- over every SRAM
at once (64 words for the coefficient SRAMs, 256 for the capture SRAM) with all-0
and all-1 data backgrounds. Each collar compares its own SRAM's read data and
keeps a fail flag, so only controls and fail flags cross the die.
``bist_done`` rises when the test ends, and ``bist_fail`` is the OR of the fail
flags. Both pads are 0 while ``bist_mode`` is 0, and the result stays readable
in ``STATUS`` and ``BIST_FAIL_MAP`` until the next core reset or BIST run.

=================== ===========================================================
March C- element    Operation, addresses ascending (up) or descending (down)
=================== ===========================================================
1                   any order: write 0
2                   up: read 0, write 1
3                   up: read 1, write 0
4                   down: read 0, write 1
5                   down: read 1, write 0
6                   any order: read 0
=================== ===========================================================

The controller steps through all 256 addresses for every SRAM, and the
coefficient SRAMs ignore addresses 64 to 255, so the March takes ten cycles for
each of 256 words whatever the SRAM. With the datapath idle (no slot in
progress and the pipeline drained, as while the core waits for a segment sync
or after the input has stopped), the run time from the ``clk_core`` edge at
which the synchronizer's output rises to the edge at which ``bist_done`` rises
at the pad is

    *N* = 1 + 5 + 3 + 10\ *W* + 6 = 2,575 cycles for *W* = 256 words,

or 18.795 us at 137 MHz. The synchronizer adds two cycles in front of this,
because the first edge after the rise of the ``bist_mode`` pin loads its first
stage and the second edge its output. Counted from the pin, you therefore see
``bist_done`` rise at the 2,577th edge (18.81 us).

=========================== ======== ==============================================
Part of the run             Cycles   What sets it
=========================== ======== ==============================================
Start                       1        the controller raises the hold
Drain                       5        the idle flag returns through the sequencer's
                                     input register, its mode, its idle register
                                     and the controller's input register
Entry guard                 3        ``A_BIST_EN`` rises, one idle cycle, the
                                     collars' clear is released
March C-                    2,560    10 operations on each of 256 words
Flush                       6        the last compare reaches the collars and
                                     their fail flags come back
Synchronizer                2        from the pin, in front of the count above
=========================== ======== ==============================================

The drain's own guard count (four cycles) ends before the idle flag returns,
so with an idle datapath the flag sets the drain. If ``bist_mode`` rises while
symbols are in flight, the drain also waits for the current slot to end and
for its symbol to reach the capture unit, and the run is longer by a number of
cycles that depends on the slot phase.

When ``bist_mode`` falls, the SRAMs leave BIST with the same guard cycles and
the initialization pass runs, so the core restarts at the next segment sync. SPI
reads of SRAM words during BIST are answered with the BIST status flag.

Scan
----

Every register is a scan flop in four chains stitched after placement. Scan
inputs share ``smp_i[3:0]`` and scan outputs share ``out_soft[3:0]`` behind the
``test_mode`` multiplexer in the output FIFO. In ``shift`` mode ``test_mode``
and ``scan_en`` are 1 and the tester drives all three clock pads with one
20 MHz clock. A chain passes from one clock's registers to another's only
through a lockup latch, and no chain ends on a synchronizer's first stage.
Clock gates take their test enable from ``scan_en``.

Capture cycles (``test_mode`` 1, ``scan_en`` 0) pulse one clock pad at a time
while the other two are held low. With all three pulsed together, a crossing
register launched by one clock could change ahead of the capture edge of
another whose tree is longer, and no timing mode checks those hold paths.

Clocks and modes
----------------

================ =========== ========== ============================================
Clock            func, bist  shift      Loads
================ =========== ========== ============================================
``clk_core``     7.299 ns    50 ns      core registers, SRAM ``A_CLK`` and
                                        ``A_BIST_CLK``
``smp_clk``      46.468 ns   50 ns      input FIFO write side, output FIFO read
                                        side, output registers
``spi_sclk``     50 ns       50 ns      SPI frame and hold registers
================ =========== ========== ============================================

The three clocks are mutually asynchronous in ``func`` and ``bist``. Crossings
are bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, never with clock groups. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps.

Crossings
~~~~~~~~~

==================================== ============ ===========================
Signal                               Scheme       Notes
==================================== ============ ===========================
input FIFO write pointer (Gray)      synchronizer sample to core
input FIFO read pointer (Gray)       synchronizer core to sample
output FIFO pointers (Gray)          synchronizer both ways
FIFO words                           qualified    by the synchronized pointers
SPI request toggle                   synchronizer SPI hold to core
SPI address and write data           qualified    stable while the toggle
                                                  travels
input FIFO drop toggle               synchronizer sample to core
SPI acknowledge toggle               synchronizer core to SPI
read data and status to SPI          qualified    stable after the acknowledge
reset requests of the other domain   synchronizer both FIFO sides
``bist_mode``, ``rst_n`` releases    synchronizer reset synchronizers
``rst_n`` into the SPI registers     other        released while ``spi_sclk``
                                                  is idle
==================================== ============ ===========================

Sizes and budgets
-----------------

Area allowance
~~~~~~~~~~~~~~

The original plan allowed about 32,000 logic cells at 18 um2 and 83,000 um2 for
scan flops, clock leaves, hold cells into the SRAMs and repair, about
720,000 um2 in all. The 32,000 cells were the requirements' estimate for the
whole die at 192 feedback taps, with about 4,500 cells per FF slice and 2,300
per FB slice, which leaves about 9,200 for the other units. At ``FB_TAPS`` = 128 the
same estimate gives 27,400 cells. The synthesized netlist that sign-off checked
has 51,771 logic cells without buffers and ties (signoff-03), and this count,
with the allowance below, is the corrected plan. The ceiling of 64,000 cells in
the sign-off limits stays as locked.

Synthesis is flat, so the count of each unit is taken from the instance names
of the netlist, which keep the unit's path.

=========================== ================== ================== ==========
Unit                        Original estimate  Synthesized         Registers
                                               (signoff-03)
=========================== ================== ================== ==========
FB slices (4)               2,300 each, 9,200  5,895 each, 23,581  3,648
FF slices (2)               4,500 each, 9,000  9,299 each, 18,598  2,914
``dfe_combine``                                3,207               766
Input FIFO                                     1,619               449
Output FIFO                                    1,303               328
``dfe_regs``                                   909                 278
``dfe_sequencer``                              788                 234
``dfe_step_ctrl``                              574                 103
Capture                                        569                 254
``dfe_spi``                                    281                 90
BIST controller                                272                 65
Synchronizers and top level                    70                  6
Other units together        9,200              9,592               2,573
Whole die at 128 taps       27,400             51,771              9,135
Whole die at 192 taps       32,000             65,163 (synth-04)   9,610
=========================== ================== ================== ==========

The other units came out close to the estimate, and the whole miss is in the
filter slices, at 2.6 times the estimate per FB slice and 2.1 times per FF
slice. The estimate was low for two reasons. The slices are register-heavy.
Each FB slice holds 912 flops and each FF slice 1,457, in the delay lines, the
two-stage multiplier pipelines and the quarter-word and result registers of the
update. The kit's flip-flops all have an asynchronous reset pin
(``sg13g2_dfrbpq``, 49 um2), so the 9,135 registers take 447,629 um2, 53% of
the logic area. The kit also has no full-adder or half-adder cell, so the
adders of the multipliers and accumulators are built from many small XOR,
XNOR and AND-OR-invert cells (1,732 ``xor2``, 2,164 ``xnor2``, 7,241
``a22oi``, 6,605 ``o21ai`` and 6,003 inverters in the netlist).

The area allowance is derived again from synthesis and placement at
``FB_TAPS`` = 128:

=================================================== ============ ============
Item                                                Cells        Area um2
=================================================== ============ ============
Logic cells without buffers and ties (signoff-03)   51,771       847,918
Placed cells with scan flops and repair (place-19)  60,889       1,050,814
Tree, hold cells, antenna diodes, repair (rel. 1.0) 6,936        70,280
All cells of the routed layout (release 1.0)        67,825       1,121,094
Six 64x64 SRAMs and the 256x64 SRAM                 7            396,115
=================================================== ============ ============

At 54% utilization after the clock tree and repair, the L needs about
2.8 mm2. The L of the frozen outline is 2.86 mm2, of which the routed layout
of release 1.0 uses 53.1% and the placed one 50.6%.

Outline
~~~~~~~

The SRAMs are 784 um wide strips that block Metal1 to Metal4, so each arm is
about 1,000 um wide (the SRAM plus a corridor of at least 200 um), and the
height follows from the area. The floorplan script derives the outline from the
synthesized area, with a growth allowance of 14% for clock leaves, hold cells,
antenna diodes at the SRAM pins and repair. The northeast quarter of the
bounding box stays empty for the next revision's receive ADC.

The outline is frozen at RTL freeze, at ``FB_TAPS`` = 128 (route-15 and its repair
eco-03):

=========================== ==============================================
Item                        Value
=========================== ==============================================
Die                         (0, 0) to (2,801.28, 2,706.48) um,
                            7,581,608 um2
Core (the L's bounding box) (400.32, 400.68) to (2,400.96, 2,305.80) um,
                            2,000.64 by 1,905.12 um
Notch (kept empty)          (1,400.64, 1,353.24) to (2,400.96, 2,305.80) um
Arms                        1,000.32 um wide
L                           2,858,594 um2
Utilization over the L      52.9% after the clock tree and repair, 50.6%
                            placed (target 54%)
=========================== ==============================================

Utilization counts every placed cell and SRAM but neither the fill cells nor,
from release 1.2, the decap cells, over the L's area, as
``scripts/check_floorplan.py`` measures it on the routed layout. The check
reports the decap beside the cells, by region. The decap's amount and place
come from the budget in *Moorcroft-DFE power integrity*, section Decoupling
capacitance.
In release 1.0 it is 56.8% in the hub, 41.0% in the northwest arm and 61.5% in
the southeast arm, which holds the capture SRAM.

The hub (southwest quarter) holds the input FIFO beside the west inputs, both FF
slices with their SRAMs against the west edge, ``dfe_combine``,
``dfe_sequencer`` and the output FIFO beside the south outputs. The northwest arm
holds FB slices 0 and 1, whose SRAM pairs hang from the top of the arm, and
``dfe_step_ctrl``, ``dfe_regs`` and the BIST controller in one band between the
hub and the lowest SRAM. The southeast arm holds FB slices 2 and 3, the capture
SRAM along the south edge and ``dfe_spi`` beside the east pads. The core reset
synchronizer stands at the inner corner of the L, among the registers that it
resets. SRAMs stay in R0 or MX, in pairs with their pin edges facing a logic
channel of about 190 um, and each slice sits in the channel at its own SRAM's
pins.

The band of the north-west units is 397 um high, of which they need 211 um,
so about 1,000 by 380 um of it stays empty beside the inner corner. Moving
``dfe_combine`` there gained 0.7 ns of setup at global route and evened out
the regions, but the core clock tree grew 0.42 ns longer and its skew rose
from 0.27 to 0.46 ns (place-20). The space is therefore left free. The repair
after routing keeps 0.3 ns of setup for the metal fill instead, and the skew
keeps its margin to the 0.6 ns target.

Pads
~~~~

=================================== =========================================== =====
Side                                Pads                                        Count
=================================== =========================================== =====
West, and north west of the notch   ``clk_core``, ``smp_clk``, ``smp_i[9:0]``,  30
                                    ``smp_q[9:0]``, ``smp_seg_sync``,
                                    ``smp_fld_sync``, 3 VDD, 3 VSS
South                               ``out_soft[9:0]``, ``out_dec[2:0]``,        25
                                    ``out_valid``, ``out_seg_sync``,
                                    ``out_fld_sync``, ``out_lock``,
                                    ``bist_done``, ``bist_fail``, 3 VDD, 3 VSS
East, below the notch               ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,   8
                                    ``spi_miso``, ``rst_n``, ``test_mode``,
                                    ``scan_en``, ``bist_mode``
Notch edges                         8 ADC no-connects, 3 IOVDD, 3 IOVSS         14
=================================== =========================================== =====

That is 51 signal pads, 12 core supply pads, 6 I/O supply pads and 8 ADC pads,
77 in all. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, which
drives 10 pF in about 4.8 ns at the slow corner, and the ADC sites
``sg13g2_IOPadAnalog`` with nothing connected and no bond pad. Every other pad
has a 70 um bond pad outside it.

The pad map below is part of the frozen outline. It lists every pad of the
routed layout (route-15) by side, from the lower or left end, with its centre
along that side.

.. include:: pad_map.rst

Power
~~~~~

The 1.25 times peak power is about 100 mW, or 80 mA per rail, of which the
coefficient SRAMs take about 36 mW at peak. The IR-drop limit of 2% at 1.25
times peak power is 1.6% at peak power, because static drop scales with
current. Current density is held to 50% of the technology LEF's DC limits, read
per micron of width for wires and per cut for vias (TopMetal1 7.5 mA/um,
TopMetal2 8 mA/um, TopVia1 0.7 mA and Via1 to Via4 0.2 mA per cut after
derating).

At the bench's ``workload`` run, sign-off measures 144.2 mW at the typical
corner, of which 71.5 mW is in the pads and the rest in the core, and an IR drop
of 0.86% on VDD and 0.62% on VSS with each rail fed at its supply pads
(signoff-03).

SPI read latency
~~~~~~~~~~~~~~~~

A read request leaves the SPI side at the 24th rising SCLK edge and its data is
loaded at the 32nd, 400 ns later. The core needs up to 3 cycles to synchronize
the request, at most 12 cycles for a free SRAM cycle and 6 cycles for the read
and the registers at both ends of its path, about 155 ns, and the acknowledge
needs two SCLK edges (100 ns) to be synchronized. That leaves about 145 ns of
margin.

ECO 1: step floor
-----------------

Release 1.1 is release 1.0 with one functional change, made on the signed-off
layout of release 1.0 and not by a new layout. The die applies a step shift of
at least 2 (see Step sizes). The floor is the smallest shift that locks on the
heavy-multipath channel of the acquisition study, and the loop-gain argument
there gives the same bound for any channel, because at shift 1 the gain of 0.5
with a two-symbol error delay is already near the edge of stability. The
``step_shift`` registers still reset to 0, but they load the floored shift at
the first slot start, before any update reads them.

Release 1.1 was built from patches of the RTL, model, bench and cases,
applied to a copy of release 1.0's sources, and its patch logic was placed on
release 1.0's final layout as described below. From release 1.2 on the sources
carry the floor, and it is synthesized, placed and routed with the rest of the
core. The patches and the patch stage stand in the tree of the commit that
signed off release 1.1, and ``make release-1.1-rebuild`` extracts that tree to
rebuild releases 1.0 and 1.1 and sign off release 1.1 again.

Netlist difference
~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the release's settings. Every register,
clock-gate, SRAM and pad input of that netlist is compared with the release
layout's by random simulation of 4,096 patterns from the registers and inputs
(``scripts/netlist_patch.py``), with ``scan_en`` and ``test_mode`` held at 0.
Exactly 12 of 29,630 endpoints differ: bits 0 and 1 of the six step-shift
registers. Bits 2 and 3 are unchanged, since the floor only raises 0 and 1 to 2.

Each changed bit is expressed over its own old next value and the fewest
other layout nets, which are the load enable of the step-shift registers and
the old next values of the higher bits of the same region:

============ ==================================================================
Bit          New next value, with *e* the load enable and *d* the old next values
============ ==================================================================
0            *d*\ :sub:`0` and (not *e* or *d*\ :sub:`1` or *d*\ :sub:`2` or *d*\ :sub:`3`)
1            *d*\ :sub:`1` or (*e* and not *d*\ :sub:`2` and not *d*\ :sub:`3`)
============ ==================================================================

Every combination of these inputs occurs in the simulation, so each table is
complete. A layout net stands in for another only where the two agree with
``scan_en`` and ``test_mode`` free as well, and only where it can take one more
load within the library's fanout limit of 8. The 12 functions are mapped by
synthesis as one module of 20 cells (102 sites) on 46 nets, 26 of them layout
nets that the patch reads. No release cell loses its load, so no cell is
removed. The equivalence checks of sign-off prove the patched layout against
the resynthesized netlist and the patched RTL.

Placement and targets
~~~~~~~~~~~~~~~~~~~~~

Each new cell goes into the fill of the row nearest the centre of its fan-in
drivers and fan-out loads, and only the fill cells that it covers are removed.
The leftover sites are filled again. A new cell keeps clear of the clock trunks'
wiring on Metal1 and Metal2 by 0.5 um, because the router otherwise moves a
trunk aside to reach its pins. The touched nets are routed incrementally. The
layout is then timed on sign-off's extraction, and repaired only where the
release's margins (0.3 ns setup, 0.05 ns hold) are missed.

Sign-off holds the patched layout to release 1.0's ports, pins, pin order,
outline, placement and clock tree, with no exception. Its frozen items count no
fill cell, so the 28 fill cells that the patch cells replace need none; a list
of them was tried first and failed as names that match no change. The ECO's
own targets count logic cells, as sign-off's
figures do, and were set from the patch table before sign-off judged the
patched layout:

=============== ======= ==========================================================
Figure          Target  Derivation
=============== ======= ==========================================================
cells_added     20      the patch cells
cells_removed   0       no release cell loses its load
cells_resized   0       every release margin is met, so the repair changes
                        nothing
cells_moved     0       no release cell moves
nets_rerouted   92      the 46 patch nets, and up to one neighbour net for each
                        that the router pushes aside
=============== ======= ==========================================================
