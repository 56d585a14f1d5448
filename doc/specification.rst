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
The derivative at 192 feedback taps, built as its own level
``moorcroft_dfe_192``, is planned in section Derivative at 192 feedback taps.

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

The PN511 bits are those of ATSC A/53 Part 2 (RF/Transmission System
Characteristics), section Data Field Sync, from the generator
x\ :sup:`9` + x\ :sup:`7` + x\ :sup:`6` + x\ :sup:`4` + x\ :sup:`3` + x + 1 with
the pre-load 010000000. Held with its output stage in bit 0, the 9-bit register
*r* starts at 0x080. Bit *i* is *r* & 1, and then *r* becomes (*r* >> 1) |
(parity(*r* & 0x0DB) << 8). The first 32 bits are 0000 0001 0111 1111 1100 1010
1010 1110, and the sequence repeats every 511 bits.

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
symbols included. Its metric *M*\ :sub:`w` = (sum of \|\ *e*\ \|) >> 4 is
compared with the thresholds (16 bits, unsigned):

====================== ========
Condition              Class
====================== ========
*M* >= ``THRESH0``     0 (acquisition)
*M* >= ``THRESH1``     1
*M* >= ``THRESH2``     2
otherwise              3 (tracking)
====================== ========

The comparison takes place in cycle 22 of slot 1024\ *w* + 1023, when the
window's last error is known, and so in slot 1024(*w* + 1) while the input
runs. It uses the thresholds as they stand then, so a threshold written during
that slot may apply to window *w* or not.

The class of window *w* takes effect for the updates of slots
*m* >= 1024(*w* + 1) + 8. Until then the class is 0. With ``CTRL.STEP_AUTO`` at
1 the requested step shift of region *r* is min(15, ``STEP_TABLE``\[class] +
``REGION_OFFSET``\[*r*]); with it at 0 every region requests ``STEP_FIXED``.
The applied shift is max(floor, requested shift), at the same slot. The floor
is 2 at 128 taps and 3 at 192, and ``dfe_step_ctrl`` sets it to 3 above six
regions and to 2 otherwise. Shifts below the floor do not settle on the
heavy-multipath stream of the next section, so the die never applies them. The
loop gain of one update grows with the feedback length, since the updated
quarter holds 32 FB taps at 128 taps and 48 at 192 besides its eight FF taps.
The gain shows only that trend, and the floor of 3 rests on the acquisition
study at 192 taps (see Step floor). The registers keep and read back what was
written. The floor is
part of ``dfe_step_ctrl`` and is synthesized with the rest of the core. Release
1.0 applies the requested shift as it stands, and release 1.1 added the floor
to its layout (see ECO 1).

The lock flag is 1 when the two most recent complete windows both gave class 3,
and it changes at the same slot as the class. It travels with the symbols
through the output FIFO, so ``out_lock`` belongs to the symbol on ``out_soft``.
``STEP_CLASS`` and ``STATUS.LOCK`` change at the start of slot
1024(*w* + 1) + 8, so while the input is stopped before that slot they still
show the class and lock of the slot before.

Acquisition on multipath
~~~~~~~~~~~~~~~~~~~~~~~~

The reference model acquires the heavy-multipath stream of the testbench's
``workload`` run at the reset values in about 37,000 symbols (3.4 ms of line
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
Reset values            none                             36,872         8.5    26.9
Reset values, seed 12   none                             46,088         8.4    26.5
Reset values, seed 13   none                             49,160         8.4    26.6
Adaptation off          ``CTRL`` 0x0000                  never          3.6    3.5
Workload                ``THRESH0`` 0x0000               never          8.5    25.7
Workload, 3,960 symbols ``THRESH0`` 0x0000               never          8.5    10.1
Largest step,           ``CTRL`` 0x0009, ``STEP_FIXED``  never          -7.6   -9.5
release 1.0             0x0000
Step shift 1,           ``CTRL`` 0x0009, ``STEP_FIXED``  never          7.3    -0.8
release 1.0             0x0001
Step shift 2            ``CTRL`` 0x0009, ``STEP_FIXED``  29,704         8.5    25.4
                        0x0002
Step shift 3            ``CTRL`` 0x0009, ``STEP_FIXED``  20,488         7.6    26.9
                        0x0003
Step shift 4            ``CTRL`` 0x0009, ``STEP_FIXED``  30,728         6.5    27.1
                        0x0004
Step shift 0,           ``CTRL`` 0x0009, ``STEP_FIXED``  29,704         8.5    25.4
release 1.1             0x0000
Step shift 1,           ``CTRL`` 0x0009, ``STEP_FIXED``  29,704         8.5    25.4
release 1.1             0x0001
Step table 0x1010,      ``STEP_TABLE`` 0x1010            29,704         8.5    25.4
release 1.1
Training off            ``CTRL`` 0x0005                  never          5.5    6.2
Leakage on              ``CTRL`` 0x000F                  never          8.6    16.1
Leakage on, weakest     ``CTRL`` 0x000F, ``LEAK_SHIFT``  36,872         8.6    27.1
                        0x000F
======================= ================================ ============== ====== =====

At the reset values the lock flag stays at 1 from the lock symbol to the end of
the run, with each of the three seeds. The lock symbol moves by several
thousand symbols with the noise samples alone.

The ``workload`` run writes ``THRESH0`` = 0, so every window gives class 0 and
the lock flag can never be set, however small the error. The model with that
setting reaches 25.7 dB without lock. The run's 3,960 symbols are also about
a tenth of the time to lock, and over them the metric falls only from
2,310 to 1,185.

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
channel, and the metric (about 940, class 2) hides a MER of about 6 dB. With
leakage at the reset ``LEAK_SHIFT`` of 4 the taps settle short of the
solution, because at step shift *sh* the leak weighs as much as a regressor
power of 2\ :sup:`sh + 6` (1,024 at shift 4) against about 23,500 for an FB
tap. At a ``LEAK_SHIFT`` of 15 the leak no longer matters.

You can reproduce the table with ``make convergence``, which takes about six
minutes with four jobs and writes it to ``build/convergence/convergence.rst``
together with the metric, class and MER of every window. The rows marked
release 1.0 run the model with the floor taken out.

At 192 feedback taps the model runs with the floor of 3 on the same stream and
windows. The rows marked no floor take the floor out, and the rows marked floor
2 keep the floor of release 1.2 (see Step floor).

============================ ================================ ============== ====== =====
Setting                      Registers                        Lock at symbol MER    MER
                                                                             before after
                                                                             (dB)   (dB)
============================ ================================ ============== ====== =====
Reset values                 none                             117,768        7.5    23.5
Reset values, seed 12        none                             64,520         7.4    26.1
Reset values, seed 13        none                             72,712         7.4    26.1
Adaptation off               ``CTRL`` 0x0000                  never          3.6    3.5
Workload                     ``THRESH0`` 0x0000               never          7.5    25.7
Workload, 3,960 symbols      ``THRESH0`` 0x0000               never          7.5    8.8
Largest step, no floor       ``CTRL`` 0x0009, ``STEP_FIXED``  never          -8.2   -9.9
                             0x0000
Step shift 1, no floor       ``CTRL`` 0x0009, ``STEP_FIXED``  never          5.2    -8.7
                             0x0001
Step shift 2                 ``CTRL`` 0x0009, ``STEP_FIXED``  never          7.5    11.0
                             0x0002
Step shift 3                 ``CTRL`` 0x0009, ``STEP_FIXED``  never          7.5    11.0
                             0x0003
Step shift 4                 ``CTRL`` 0x0009, ``STEP_FIXED``  55,304         6.5    27.1
                             0x0004
Step shift 0, floor 3        ``CTRL`` 0x0009, ``STEP_FIXED``  never          7.5    11.0
                             0x0000
Step shift 1, floor 3        ``CTRL`` 0x0009, ``STEP_FIXED``  never          7.5    11.0
                             0x0001
Step table 0x1010, floor 3   ``STEP_TABLE`` 0x1010            never          7.5    11.0
Training off                 ``CTRL`` 0x0005                  never          5.4    6.7
Leakage on                   ``CTRL`` 0x000F                  never          7.5    12.0
Leakage on, weakest          ``CTRL`` 0x000F, ``LEAK_SHIFT``  77,832         7.5    26.6
                             0x000F
Workload, floor 2            ``THRESH0`` 0x0000               never          8.1    8.3
Step shift 2, floor 2        ``CTRL`` 0x0009, ``STEP_FIXED``  never          8.1    6.9
                             0x0002
============================ ================================ ============== ====== =====

At the reset values the model locks at symbol 117,768 (10.9 ms of line time)
with seed 11, and at 64,520 and 72,712 with seeds 12 and 13, two to three times
as late as at 128 taps. Every setting that asks for a shift of 3 or less is
applied as shift 3, and on this stream a fixed shift of 3 does not settle: the
metric stays near 1,100 (class 1) and the MER at 11 dB. A fixed shift of 4
locks at symbol 55,304. The ``workload`` setting also updates at shift 3 in
every slot, since class 0 asks for 2, and it settles at 25.7 dB without lock.
It differs from the fixed shift of 3 only by the snapshot's eight slots without
update, so at 192 taps shift 3 stands at the edge of stability on this channel.
You can reproduce the rows with
``make FB_TAPS=192 convergence``, which takes about nine minutes with four jobs
and writes them to ``build/192/convergence/convergence.rst``. When you run the
script by hand, give it the folder as well (``python3 model/convergence.py
--taps 192 --jobs 4 --out build/192/convergence``), because without ``--out``
it overwrites the 128-tap table.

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
sample carries ``smp_seg_sync``; that pair is symbol 0. The capture SRAM is not
written.

After ``CTRL.RESTART`` the symbols of slots that started before the restart took
effect still leave on the outputs. The last such slot starts at most 6 core
cycles after edge 40 of the write. Its symbol is written into the output FIFO
in slot cycle 20, and the FIFO takes one more core cycle and up to four
``smp_clk`` cycles to present it, so the last old symbol leaves up to 0.42 us
after edge 40. Each symbol that was already waiting in the output FIFO, as
after ``smp_clk`` has stopped, adds two ``smp_clk`` cycles. ``out_valid`` then
stays low until symbol 0 leaves.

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
start stops a capture in progress when the request reaches the core, and
``CAPT_COUNT`` reads 0 from then on, until the new capture completes its first
word, whether or not a slot runs meanwhile. The host may read any word at any
time; words below ``CAPT_COUNT`` hold the current capture.

The capture unit writes a word into the SRAM at the end of cycle 22 of the slot
that carries its last symbol, two cycles after that symbol enters the output
FIFO, or a cycle later if a host read of the capture SRAM meets the write. A
core reset that comes before then cuts off the write, and the word keeps its
old value.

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
SRAM datasheet requires. The symbols of slots that have started still leave on
the outputs. The BIST controller then runs March C- over every SRAM at once (64
words for the coefficient SRAMs, 256 for the capture SRAM) with all-0 and all-1
data backgrounds. Each collar compares its own SRAM's read data and
keeps a fail flag, so only controls and fail flags cross the die.
``bist_done`` rises when the test ends, and ``bist_fail`` is the OR of the fail
flags. Both pads are gated by the synchronized ``bist_mode``, so they fall at
the second ``clk_core`` edge after the pin falls and stay 0 until the next run
ends. The result stays readable in ``STATUS`` and ``BIST_FAIL_MAP`` until the
next core reset or BIST run.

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
symbols are in flight, the last slot can start at the edge at which the hold
reaches the sequencer. The idle flag then waits for the sequencer's drain
count, 23 cycles from that start, and for the capture write of a word that the
slot's symbol completes. The drain can therefore take 28 cycles, so the run is
up to 23 cycles longer than with an idle datapath, and ``bist_done`` rises by
the 2,600th edge from the pin. An SPI read of a coefficient or capture word
during the drain can add up to 7 cycles.

When ``bist_mode`` falls, the SRAMs leave BIST with the same guard cycles and
the initialization pass runs, so the core restarts at the next segment sync. If
``bist_mode`` rises again less than 52 cycles after it fell, the pass can stop.
It then runs after the next exit, and until then ``STATUS`` keeps the snapshot
and capture bits of before the first run. SPI reads of SRAM words during BIST
are answered with the BIST status flag.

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
pins. In releases 1.0 to 1.2 ``dfe_combine`` had no region of its own, and the
placer put most of it in the south-east arm below the notch. From the
derivative's first full pass on, the floorplan gives it that band as its
region at both sizes (section RTL freeze and frozen outline of the derivative).
At 128 taps the band is 196 um high above FB 3's channel, and the 128-tap
layout has not been built with it.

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
heavy-multipath channel of the acquisition study at 128 taps. The loop-gain
argument there explains why shift 1 fails on that channel, since a gain of 0.5
with a two-symbol error delay is already near the edge of stability, but it
gives no bound for other channels. Nor does the floor of 2 hold for a longer
filter, because at 192 taps shift 2 does not settle on the same channel (see
Step floor). The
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

Derivative at 192 feedback taps
-------------------------------

The derivative ``moorcroft_dfe_192`` is built from the same RTL with ``FB_TAPS``
= 192 (``make FB_TAPS=192``). It has six FB slices and nine SRAMs, reads 24 FB
taps in each of the eight read cycles, and keeps the 12-cycle slot, the pipeline
of section Pipeline budget and the 77 pads with their sides and order. This
section is its plan before the first layout. Where a figure is marked as an
estimate, it is scaled from release 1.2 and is replaced by the derivative's own
runs.

Units and cells
~~~~~~~~~~~~~~~

Synthesis of ``moorcroft_dfe_192`` from the present RTL gives 64,111 logic cells
without buffers and ties (52,991 logic cells, 11,011 registers and 109 clock
gates, 1,038,745 um2) and nine SRAMs. Counted by instance name as for the
128-tap die, the units compare with release 1.2's netlist as follows:

=========================== =============== =============== ======= ==========
Unit                        128 taps        192 taps        Change  Registers
                                                                    at 192
=========================== =============== =============== ======= ==========
FB slices                   5,851 each,     5,917 each,     +12,099 5,466
                            23,404          35,503
FF slices (2)               18,618          18,638          +20     2,914
``dfe_combine``             3,211           3,474           +263    814
Input FIFO                  1,606           1,619           +13     449
Output FIFO                 1,288           1,288           0       328
``dfe_regs``                909             912             +3      278
``dfe_sequencer``           786             807             +21     234
``dfe_step_ctrl``           615             674             +59     111
Capture                     563             566             +3      254
``dfe_spi``                 283             280             -3      90
BIST controller             266             280             +14     67
Synchronizers and top level 67              70              +3      6
Whole die                   51,616          64,111          +12,495 11,011
=========================== =============== =============== ======= ==========

The two added FB slices account for all but 396 cells of the growth, and most of
the rest is in ``dfe_combine``, which takes two more partial sums, and in
``dfe_step_ctrl``, which keeps two more regions. The corrected estimate at 192
taps was 65,163 logic cells with 9,610 registers (synth-04). The present count
is 1,052 cells (1.6%) below it, with 1,401 more registers, which is the same
shift that release 1.2's RTL shows at 128 taps (8,004 registers in synth-05,
9,135 now). The count is 49% of the level's ceiling of 130,000 cells, and the
area fits the outline below at the 54% utilization target.

The worst slack of synthesis, before placement and repair, is -1.30 ns in the
multiplier of FF slice 1 (-1.28 ns at 128 taps). All 20 worst endpoints are in
the multipliers and updates of the slices, from -1.00 to -1.30 ns, the kind of
path that the repair after the clock tree closed in release 1.2.

Floorplan
~~~~~~~~~

The floorplan script gives the first (``FB_TAPS``/32 + 1)/2 FB SRAMs to the
north-west arm, rounded down, and the rest to the south-east arm after the
capture SRAM. Each quarter's SRAMs are paired in that order, the lower one in MX
and the upper one in R0, so that both pin edges face the channel between them.
The channel is sized for the slices that it holds at a density of 0.6 after
growth, with at least 190 um:

=============== ======================== ============ ========================
Quarter         SRAMs, from the start    Channel (um) Slices in the channel
                edge of the stack
=============== ======================== ============ ========================
Hub             FF 0 (MX), FF 1 (R0)     661.50       FF 0 and FF 1
North-west arm  FB 0 (MX), FB 1 (R0),    415.80       FB 0 (211.68 um),
                hanging from the top                  FB 1 (204.12 um)
North-west arm  FB 2 (R0), alone, at the  207.90       FB 2
                foot of the stack
South-east arm  capture (MX) on the      241.92       capture (37.80 um),
                south edge, FB 3 (R0)                 FB 3 (204.12 um)
South-east arm  FB 4 (MX), FB 5 (R0)     412.02       FB 4 (207.90 um),
                                                      FB 5 (204.12 um)
=============== ======================== ============ ========================

Three FB SRAMs in the north-west arm leave FB 2's SRAM without a partner. A lone
SRAM at the foot of a stack that hangs from the top of its arm stands in R0,
with its pins facing down into a channel of its own that is sized for FB 2
alone (205.6 um of area at 0.6, rounded up to 55 rows). That channel opens into
the band of the north-west units below it. Placed in MX with its pins facing
up, the channel would end 41.5 um below the back of FB 0's SRAM, with 40% less
open height than FB 3's lone channel had at 128 taps, where 204 um of free rows
stood between it and the notch. A lone SRAM in a stack that grows from the
bottom edge, as FB 3's did at 128 taps, keeps MX with its channel above it, so
the 128-tap floorplan does not change. The south-east arm
holds four SRAMs, because the capture SRAM counts there, so it has two pairs and
no lone SRAM. The capture unit takes the 15% floor of its channel's share.

The outline follows the floorplan script's formulas with the synthesized netlist
at 192 taps. Release 1.2's own floorplan log is given beside it, and the same
formulas reproduce it exactly:

=============================================== =============== ===============
Step                                            192 taps        128 taps
=============================================== =============== ===============
Cells of the netlist, buffers and ties included 1,068,779 um2   871,476 um2
Scan flops still to come (14.52 um2 each)       159,827 um2     132,596 um2
Growth, (1 + scan / cells) x 1.14               1.3105          1.3135
Cells after growth                              1,400,610 um2   1,144,643 um2
SRAMs (8 x 50,489 um2 + 93,181 um2 at 192)      497,094 um2     396,115 um2
L needed at 54%                                 3,514,267 um2   2,853,255 um2
Height from the area, L / (1.5 x 1,000.32 um)   2,342.1 um      1,901.6 um
Tallest stack (south-east at 192, hub at 128)   1,033.4 um      810.2 um
Core, 2 x 1,000.32 um by 2 x rows of 3.78 um    2,000.64 by     2,000.64 by
                                                2,343.60 um     1,905.12 um
L                                               3,516,525 um2   2,858,594 um2
Die                                             2,801.28 by     2,801.28 by
                                                3,144.96 um     2,706.48 um
=============================================== =============== ===============

The area sets the height, because twice the tallest stack (2,066.8 um) is less
than the 2,342.1 um that the area needs. As at 128 taps, the 54% counts the
cells after the clock tree and repair over the L, and no decap. The arms stay
1,000.32 um wide, and the northeast quarter of the bounding box stays empty. The
core runs from (400.32, 400.68) to (2,400.96, 2,744.28) um with the notch above
(1,400.64, 1,572.48) um, so every quarter is 219.24 um taller than at 128 taps.
The die follows from the core and a margin of 400 um on each side (seal ring 70
um, bond pad 70 um, pad 180 um and 80 um to the ring). The pad rows would need
less, since the longest, the south row, needs 2,125 um of the 2,161.28 um that
it has. The die is 8,809,914 um2, 16.2% more than the 128-tap die.

The macro script's rules place the SRAMs at these lower left corners:

=========== =========== =======================
SRAM        Orientation Lower left corner (um)
=========== =========== =======================
FF 0        MX          (400.32, 759.78)
FF 1        R0          (400.32, 1,485.64)
FB 2        R0          (400.32, 2,086.56)
FB 0        MX          (400.32, 2,192.40)
FB 1        R0          (400.32, 2,672.56)
Capture     MX          (1,400.64, 408.24)
FB 3        R0          (1,400.64, 768.94)
FB 4        MX          (1,400.64, 876.96)
FB 5        R0          (1,400.64, 1,353.34)
=========== =========== =======================

``dfe_step_ctrl``, ``dfe_regs`` and the BIST controller keep their band between
the hub and the lowest SRAM of the north-west arm. The band is 302 um high and
they need 78 um of it. The hub's stack leaves 359 um free along the south edge
for the input FIFO, the output FIFO beside the south outputs and
``dfe_sequencer``. ``dfe_combine`` has a band of its own between FB 5's SRAM
and the notch, next to the inner corner (see RTL freeze and frozen outline
below for why). Estimated from release 1.2's routed quarters with one more FB slice
at growth in each arm, the utilization after the clock tree and repair is about
47% in the hub, 48% in the north-west arm and 65% in the south-east arm.

Corridor traffic
~~~~~~~~~~~~~~~~

Every wire between FB slices 0 to 2 and the hub, the north-west band or the
south-east arm passes the lowest SRAM of the north-west arm (FB 2's) in the
corridor between the SRAM's east edge and the notch, from x = 1,184.80 to
1,400.64 um. Counted from the ports of ``dfe_fb_slice`` and the wiring of
``dfe_core``, with one wire for a net that reaches several slices:

=============================== ============================== ======= =======
Signals                         From, to                       192     128
                                                               taps    taps
=============================== ============================== ======= =======
Sequencer controls (35 bits)    ``dfe_sequencer``, slices      35      35
Error ``update_error``          ``dfe_combine``, slices        11      11
Step shifts, 4 bits per slice   ``dfe_step_ctrl``, slices      12      8
Decision chain                  ``dfe_combine`` into slice 0,  8       8
                                last slice of the arm out to
                                the south-east arm
Partial sums, 24 bits           slices, ``dfe_combine``        72      48
Tap 1 coefficient               slice 0, ``dfe_combine``       16      16
Host readout, 16 bits           slices, ``dfe_sequencer``      48      32
BIST controls                   BIST controller, collars       16      16
BIST fail flags                 collars, BIST controller       3       2
Core reset and ``scan_en``                                     2       2
Scan chains (estimate)          4 chains, about 2 each         8       8
Clock trunks (estimate)         about 4 at double width and    8       8
                                spacing
Total                                                          239     194
=============================== ============================== ======= =======

The sequencer controls are ``slot_start``, ``init_clear``, ``sram_men``,
``sram_wen``, ``sram_ren``, ``sram_addr`` (4), ``sram_source`` (2),
``host_read``, ``host_load``, ``host_sram`` (4), ``host_word`` (4),
``host_lane`` (2), ``update_enable``, ``quarter`` (2), ``snap_copy``,
``snap_word`` (3), ``leak_enable`` and ``leak_shift`` (4). The corridor is
215.84 um wide. Metal2 and Metal4 are the vertical signal layers (Metal3 and
Metal5 are horizontal in the technology LEF), each with 449 tracks at 0.48 um
there, and 60% of the 898 tracks is 539. The TopMetal1 straps of both rails at
x = 1,200.32, 1,250.32, 1,300.32 and 1,350.32 um take about 35 tracks from each
layer with their via stacks, which leaves 828. The 239 tracks are 44% of the
539. If every broadcast net were split into one branch per slice by the repair,
the 64 control, error, BIST and reset wires would count three times, giving 367
tracks, 68% of the 539.

Coefficient reads
~~~~~~~~~~~~~~~~~

In slot cycles 1 to 8 the eight coefficient SRAMs deliver 8 x 64 = 512 bits per
cycle, 4,096 per slot. These bits never leave their channel. Each word passes
from the macro's ``A_DOUT`` pins into the read register beside the pins, then
through the bypass select into the coefficient register of its own slice, and
only the slice's 24-bit partial sum leaves the channel. Each 64x64 SRAM has 342
signal pins along its 784.48 um pin edge, of which 214 are nets to the logic
(``A_DOUT``, ``A_DIN`` and ``A_BIST_DIN`` with 64 bits each, two 6-bit
addresses, seven enables, two clocks and ``A_DLY``) and 128 are the bit masks
tied high.
The edge offers 1,634 tracks on each of Metal2 and Metal4, so one SRAM's pins
take 21% of one layer along it. A pair's channel holds 428 such nets from two
facing edges, as at 128 taps, and FB 2's lone channel holds 214, as FB 3's did
at 128 taps. The channels therefore carry what they carried in release 1.2,
which routed without a violation.

Feedback sum and decision recursion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each FB slice is unchanged. It reads one word of four taps per cycle and
registers its 24-bit partial sum in slot cycle 13, so six slices give 24 taps
per cycle and 192 taps in the eight read cycles. ``dfe_combine`` registers the
six partial sums in cycle 14 (``fb_input``) and adds all six in one stage into
the 27-bit ``fb_total`` in cycle 15, beside the FF total and the tap 1
multiples. Six 24-bit sums need at most 26 bits plus sign, so 27 bits never
overflow. Cycles 16 to 19 are as in section Pipeline budget: the total with
rounding, the eight candidates, their slicing and the select.

The six-input sum is the only stage that grows with ``FB_TAPS``. It has two more
operands than at 128 taps and is not among the 20 worst endpoints of synthesis
(all at -1.00 ns or below, in the slices), so it is expected to close with the
slice multipliers. The look-ahead select in cycle 19 picks one of eight
registered candidates by the registered previous decision, and the slicing in
cycle 18 works on each candidate alone, so neither depends on ``FB_TAPS``.

The recursion keeps the schedule of section Pipeline budget. With slots back to
back:

=============== ================================= =================================
Tap             Decision used                     Registered before the select of
                                                  slot *n* (cycle 19)
=============== ================================= =================================
1               symbol *n* - 1, by the look-ahead 12 cycles
                select
2               symbol *n* - 2, shifted into the  24 cycles
                history at the start of slot *n*
*k*, 2 to 192   symbol *n* - *k*                  12 *k* cycles
=============== ================================= =================================

A decision must be registered by cycle 20 of its own slot, as at 128 taps, and
it is registered in cycle 19. The history moves one slice further at every slot
start through a register in each slice, so each hop is a whole cycle. The hop
from FB 2 to FB 3 crosses from the north-west arm to the south-east arm over
at least 1.17 mm, about the length of the hop from FB 1 to FB 2 at 128 taps.
The longest partial-sum wire was planned from FB 1's half of its channel
(above y = 2,468 um) to ``dfe_combine`` in the hub's south band (below y = 760
um), at least 1.71 mm long and about 2.5 mm from centre to centre. With
``dfe_combine`` in the band below the notch (x = 1,400 to 2,400 um, y = 1,425
to 1,572 um) it is at least 0.90 mm long and about 2.1 mm from centre to
centre, and FF slice 0's (y = 828 to 1,158 um) at least 0.27 mm and about 1.5
mm. The longest BIST control
path runs from the controller's band (y = 1,572 um) to the capture SRAM's pin
edge (y = 527 um), at least 1.05 mm. Every one of these wires is registered at
both ends and has a whole cycle. At about 1 ns per mm with repeaters, a
clock-to-output of 0.46 ns, the uncertainty of 0.219 ns and up to 0.45 ns of
skew, they need 3.0 to 3.8 ns of the 7.299 ns period, which is an estimate that
the first layout's setup at the slow corner confirms or not.

Pad ring
~~~~~~~~

The 77 pads keep their sides, order and masters, and each side's pads are spread
evenly over its row. The west side and the two east rows grow with the height.
Rows begin 320 um from the die edge.

=========================== ===== ============== =========== ===========
Side                        Pads  Row at 192     Pitch at    Pitch at
                                  taps (um)      192 (um)    128 (um)
=========================== ===== ============== =========== ===========
West                        19    2,504.96       131.8       108.8
North, west of the notch    11    1,080.64       98.2        98.2
North, notch edge           7     1,080.64       154.4       154.4
South                       25    2,161.28       86.5        86.5
East, below the notch       8     1,252.48       156.6       129.2
East, notch edge            7     1,252.48       178.9       147.6
=========================== ===== ============== =========== ===========

Every core supply pad keeps its place in its side's order, so none lies on the
notch's edges. The ring check holds the derivative's pads to release 1.1's
sides, order and masters only.

Power grid
~~~~~~~~~~

The estimate of the core's power at the peak workload is 90.7 mW at the typical
corner, 1.25 times release 1.2's 72.6 mW. It adds two FB slices of 8.97 mW each
to release 1.2's figure, from the means of that run's four slices (5.13 mW of
slice logic, 2.43 mW of SRAM, 1.16 mW of clock tree for its 923 sinks and 0.25
mW of repair cells), and 0.12 mW for the growth of ``dfe_combine`` and
``dfe_step_ctrl``. Each rail then carries 75.6 mA at peak and 94.4 mA at 1.25
times peak, from the same six VDD and six VSS pads. The largest pad current at
1.25 times peak rises from 29.8 to 37.2 mA.

Scaled by 1.25 from release 1.2's figures at 1.25 times peak, the grid stays
inside the derated limits:

=================================== =================== ================ ======
Item                                Release 1.2         Estimate at 192  Limit
=================================== =================== ================ ======
Metal1 rail (worst item)            61.4%               76.7%            100%
TopVia1, per cut                    27.2%               34.0%            100%
TopMetal2 strap                     20.8%               26.0%            100%
TopMetal1 ring                      16.3%               20.4%            100%
Via1 to Via4, per cut               5.9%                7.4%             100%
VDD TopMetal2 leg along the notch   6.23 mA, 7.8%       7.78 mA, 9.7%    100%
VDD TopMetal1 leg along the notch   0.69 mA, 0.9%       0.86 mA, 1.1%    100%
VSS TopMetal2 leg along the notch   2.46 mA, 3.1%       3.07 mA, 3.9%    100%
VSS TopMetal1 leg along the notch   1.10 mA, 1.5%       1.37 mA, 1.9%    100%
VDD via stacks at the inner corner  2.2% (Via2)         2.7%             100%
VSS via stacks at the inner corner  2.7% (Via2)         3.4%             100%
=================================== =================== ================ ======

The shares are of 50% of the technology LEF's DC limits (TopMetal1 7.5 mA/um,
TopMetal2 8 mA/um, TopVia1 0.7 mA and Via1 to Via4 0.2 mA per cut). A ring leg
is 10 um wide, so 7.78 mA is 0.78 mA/um against 8 mA/um. The upright legs along
the notch are 219 um longer than at 128 taps, so their currents are the least
certain of these estimates.

The static drop at peak power was 0.88% on VDD and 0.62% on VSS in release 1.2.
Scaled by the current alone it becomes 1.10% and 0.77%. If it also grows with
the longer path from the pads to the inner corner, in proportion to the core's
height (1.23 times), it becomes 1.35% and 0.95%. Either stays within the
specification's 1.6% at peak. The project's own static share of 2% for both
rails together is at risk, with 1.87% to 2.30%. If the sign-off ir check of the
first layout gives more than 2% together, the derivative's TopMetal1 and
TopMetal2 straps go to a 50 um pitch before the decap budget is drawn.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The budget follows the method of *Moorcroft-DFE power integrity*, section
Decoupling capacitance. A region's need is its charge in the first nanosecond
above the average, over 60 mV, less its intrinsic capacitance. The estimate
below scales release 1.2's regions. An added FB slice brings 54.5 pC per cycle
(39.7 pC of logic, clock tree and repair, and 14.8 pC of SRAM). In a pair's
channel of about 412 um, 172 um lie outside the two SRAMs' 120 um strips, so 42%
of the slice's logic charge falls in its arm. FB 3's channel beside the capture
SRAM lies wholly within the strips. FB 2's lone channel does not: the strips end
at x = 1,304.80 um, 96 um short of the arm's east edge, so 7 to 14% of FB 2's
slice lies outside them (7.1% of the lone slice's cells did in release 1.2).
Against release 1.2, the north-west arm therefore keeps its share of two slices
and takes up to 14% of FB 2's logic charge, the south-east arm gains 0.42 of a
slice (FB 4 and FB 5 in a pair, where FB 3 stood alone), and the strips take
the rest. Each region keeps
release 1.2's share of its charge that falls above the average in the first
nanosecond, and its intrinsic capacitance per picocoulomb.

============== =========== =========== =========== ========== ======== ========
Region         Charge per  Estimate at Above the   Intrinsic  Need     Target,
               cycle, 1.2  192 (pC)    average     (nF)       (nF)     a fifth
               (pC)                    (pC)                            over
============== =========== =========== =========== ========== ======== ========
Hub            73.8        74.2        23.0        0.087      0.296    0.355
North-west arm 45.3        51.0        17.0        0.053      0.230    0.276
South-east arm 36.8        53.5        17.7        0.108      0.188    0.226
SRAM strips    285.4       372.4       107.5       0.410      1.381    1.657
Whole core     441.3       551.1                              2.095    2.514
============== =========== =========== =========== ========== ======== ========

In release 1.2 a tenth over the need left the hub 2% on the final layout. Its
need on its own run was 3.5% above the budget, which came from release 1.1's
layout, and the droop check, which counts a cell in the region of its centre,
found 4.5% less in the hub than the placement script's runs held. To keep a
tenth on the final layout after both losses, the derivative places a fifth over
its need (1.2 x 0.955 / 1.035 = 1.107). The first layout places the targets
above. The budget is then drawn again from the peak-workload sign-off run and
the placement of that layout, and the final layout places a fifth over the new
needs. The droop check on the final layout must show every region holding at
least 1.1 times its own need. The north-west arm's need is the upper end of its
range, with 14% of FB 2's logic charge (5.4 pC) added to the arm's share of two
slices. The strips keep their need, which that charge would lower by about 4%.
The flow's settings hold these needs and targets for the derivative beside
release 1.2's.

The room for decap beside the repair band is estimated by quarter. On release
1.1's layout the placement script's rules (a band of two sites at each end of a
free run, runs too short for ``sg13g2_decap_4`` left free) found room for 2.808
nF in about 1,260,000 um2 of free row area, 80% of it at 2.795 fF/um2. Applied
to the free rows of each quarter at 192 taps, and with the strips' target shared
by the power of the slices and SRAMs in each quarter (31%, 34% and 35%), this
gives:

============== ============== ========== ==================== =========
Quarter        Free rows      Room       Target, a fifth over Share of
               (um2)          (nF)       (nF)                 the room
============== ============== ========== ==================== =========
Hub            600,700        1.34       0.87                 65%
North-west arm 571,100        1.27       0.80                 63%
South-east arm 368,000        0.82       0.81                 98%
============== ============== ========== ==================== =========

The review of the closure found two slips in this estimate. Against release
1.2 the south-east arm gains about 0.76 of a slice, not 0.42, which puts its
charge near 67 pC, and the north-west target with its share of the strips is
0.84 nF, not 0.80. The estimate was replaced by the derivative's own budget
before the first freeze's final layout, and the closure draws its needs again
from its own placement (section Closure: balanced arms).

The decap fits in every quarter with the band kept, but the south-east arm,
which holds four SRAMs and three slices, has almost no room to spare. The first
layout's decap report decides. If the south-east arm cannot hold its target
there, the capture SRAM and its unit move to the hub, whose stack then reaches
1,169.3 um of the 1,171.8 um height. That move needs a change of the floorplan
script's quarters.

Clock tree
~~~~~~~~~~

The core clock reaches 10,531 sinks that the skew limit counts: 10,512 registers
(11,011 less 409 on ``smp_clk`` and 90 on ``spi_sclk``), 18 SRAM clock pins
(``A_CLK`` and ``A_BIST_CLK`` of nine SRAMs) and one lockup latch. Its 109 clock
gates are listed apart. Release 1.2 had 8,651 sinks and 85 gates. ``smp_clk``
keeps 413 sinks (409 flops and four lockup latches) and ``spi_sclk`` 90.

At eight sinks per leaf the core clock needs at least 1,317 leaf buffers, and
scaled from release 1.2's 1,071 leaves and 552 ruled trunk nets it has about
1,304 leaves and 672 trunk nets. Every trunk net keeps the rule ``clock_trunk``
at twice the minimum width (0.40 um on Metal2 to Metal4) with each layer's own
spacing, and clock nets stay below Metal5. Each TopMetal1 strap reaches the
Metal1 rails through a via stack on every row, whose landings block Metal2 to
Metal5 there. With double spacing, a trunk that jogs one track beside such a
landing has no room at full width, and the router draws the jog at the minimum
width.

In release 1.2 the registers and SRAM pins lay between 2.086 and 2.405 ns from
the pad on sign-off's extraction (0.319 ns, release 1.1 0.308 ns). The taller L
adds about 0.44 mm to the path from the root at the hub's west edge to the top
of the north-west arm. At an assumed 1 ns per mm of buffered trunk at the slow
corner, the latest register reaches about 2.84 ns, within the 3.5 ns insertion
limit. The derivative aims at a skew of at most 0.45 ns over every ``clk_core``
sink, latches and SRAM pins included, which leaves 0.15 ns to the 0.6 ns limit.

The latch set the skew of release 1.2, whose stitch stage clocked a lockup latch
from the clock net of the flop before it. In chain 3 that flop was a capture
register behind the capture unit's clock gate, so ``scan_lockup_3_1`` hung in
the gate's subtree. The tree stage could move its leaf only up to the gate, and
left it 0.21 ns after the latest register (2.164 against 1.956 ns). On
sign-off's extraction it was the latest sink at 2.609 ns against 2.394 ns for
the registers, and the skew was 0.523 ns. In the derivative, the latch where
chain 3 leaves ``clk_core`` takes its ``GATE_N`` from an ungated net of the core
clock's tree, through a leaf buffer of its own beside it. The tree stage can
then hang it on any trunk net of the same polarity, and it must bring the
latch's falling-edge latency inside the registers' latencies before the repair.
The latch stays beside the last ``clk_core`` flop of the chain, next to the SPI
flops. With the clock gates held open by ``scan_en`` in ``shift``, a gated and
an ungated clock differ by the gate's delay only, which is far less than the
half period of 25 ns that the latch gives.

Scan chains
~~~~~~~~~~~

The 11,011 flops form four chains of 2,753, 2,753, 2,753 and 2,752 flops, one
flop apart (0.04%) against the 5% limit. Each chain opens with a quarter of the
409 ``smp_clk`` flops (103, 102, 102 and 102), and the last closes with the 90
SPI flops. That gives five lockup latches: one from ``smp_clk`` to ``clk_core``
in every chain, on ``smp_clk``, and one from ``clk_core`` to ``spi_sclk`` in
chain 3, on ``clk_core``. ``scan_en`` must reach 11,011 flops and 109 clock
gates through buffers alone.

At 20 MHz one load of the longest chain takes 2,753 x 50 ns = 137.65 us (114.2
us at 128 taps). Since each load also unloads the previous pattern, a pattern
with one capture pulse takes 2,754 cycles (137.7 us).

Memory BIST run time
~~~~~~~~~~~~~~~~~~~~

The BIST controller runs March C- over all nine SRAMs at once, and each collar
compares its own read data. It steps through 256 addresses whatever the SRAM, so
the run time does not change: 2,575 cycles (18.795 us) from the edge at which
the synchronizer's output rises, or 2,577 edges (18.81 us) from the pin, with an
idle datapath. ``BIST_FAIL_MAP`` gives the eight coefficient SRAMs in bits 0 to
7 (FF 0, FF 1, then FB 0 to FB 5) and the capture SRAM in bit 15. Every collar
registers the BIST controls, so the longest control path still has a whole
cycle. At the first freeze it ran about 1.05 mm from the band down to the
capture SRAM's pin edge. With the closure's floorplan the capture SRAM stands
beside the band, and the longest path runs down to FB 3's collar at the foot of
the south-east arm, at least 1.09 mm (from y = 1,557 um to 473 um).

Step floor
~~~~~~~~~~

The derivative applies no step shift below 3, where release 1.2 applies none
below 2 (see Step sizes). The acquisition study at 192 taps with the floor of 2
showed that shift 2 no longer settles on the heavy-multipath channel:

=============================== ============== =========
Setting                         Lock at symbol MER after
                                               (dB)
=============================== ============== =========
``THRESH0`` 0, shift 2 always   never          8.3
``STEP_FIXED`` 2                never          6.9
``STEP_FIXED`` 3                never          11.0
``STEP_FIXED`` 4                55,304         27.1
=============================== ============== =========

The rows are those of section Acquisition on multipath (floor 2, and step
shifts 3 and 4), and ``make FB_TAPS=192 convergence`` reproduces all four.
With the PN511 of ATSC A/53 in the study's stream, a fixed shift of 3 does not
settle either, while the ``workload`` setting settles at the same shift, so
the floor of 3 keeps the die out of the shifts that diverge but does not by
itself give a fixed step that settles on this channel. The floor at 128 taps
stays 2, so release 1.2's logic does not change.

The loop gain of one update at step shift *sh* is about *K* x 2\ :sup:`-sh`,
where *K* = (8 x 40,889 + ``FB_TAPS``/4 x 23,539) / 2\ :sup:`20` adds up the
regressor power of the updated quarter on the study's stream (40,889 for each
complex FF tap and 23,539 for each FB tap):

======== ===== =============== ===============
FB taps  *K*   Gain at shift 2 Gain at shift 3
======== ===== =============== ===============
128      1.030 0.258           0.129
160      1.210 0.302           0.151
192      1.389 0.347           0.174
224      1.569 0.392           0.196
======== ===== =============== ===============

The FB share of *K* is 1.5 times larger at 192 taps than at 128, but *K* itself
is only about 1.35 times larger. At shift 2 the gain at 192 taps (0.347) is
still below the 0.515 of shift 1 at 128 taps, which section Acquisition on
multipath calls near the edge of stability, and at shift 3 (0.174) it is below
the 0.258 of shift 2 at 128 taps, which settles. The gain therefore shows the
trend only, and the floor of 3 rests on the acquisition study.

``dfe_step_ctrl`` sets the floor to 3 above six regions, so the rule also gives
3 at 160 and 224 taps. The project's cases, bench runs and layout exist at 192
taps only. The model on the same stream gives the following at the other two
lengths:

======= ===== ========================== ============== =========
FB taps Floor Setting                    Lock at symbol MER after
                                                        (dB)
======= ===== ========================== ============== =========
160     2     ``STEP_FIXED`` 2           never          9.6
160     2     ``THRESH0`` 0 (workload)   never          10.3
160     3     ``STEP_FIXED`` 3           30,728         26.3
160     3     ``THRESH0`` 0 (workload)   never          26.6
224     2     ``STEP_FIXED`` 2           never          3.3
224     3     Reset values               95,240         25.1
224     3     ``THRESH0`` 0 (workload)   never          11.6
224     3     ``STEP_FIXED`` 3           never          9.2
======= ===== ========================== ============== =========

At 224 taps shift 3 does not settle. With ``STEP_FIXED`` 3 the metric ends
the run at 1,180 (class 1), and with the ``workload`` setting at 1,042. The
reset values lock at symbol 95,240, once the step table's larger shifts of
classes 1 to 3 take over. You can reproduce a length *N* with ``python3
model/convergence.py --taps N --jobs 4 --out build/N/convergence``, and pick
rows with ``--only`` and the setting names of the script (for example
``"step shift 3"`` and ``"step shift 2, floor 2"``).

RTL freeze and frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at the step floor above, after its first full
pass (route-192d in the run table). Synthesis of the frozen RTL gives 63,935
logic cells without buffers and ties (35,335 in the six FB slices, 18,612 in
the two FF slices and 3,507 in ``dfe_combine``). A later change to the RTL needs
a reason from a report, a review or a failing test. The outline is frozen with
it, from the floorplan of route-192d:

=========================== ==============================================
Item                        Value
=========================== ==============================================
Die                         (0, 0) to (2,801.28, 3,175.20) um,
                            8,894,625 um2
Core (the L's bounding box) (400.32, 400.68) to (2,400.96, 2,774.52) um,
                            2,000.64 by 2,373.84 um
Notch (kept empty)          (1,400.64, 1,587.60) to (2,400.96, 2,774.52) um
Arms                        1,000.32 um wide
L                           3,561,899 um2
Utilization over the L      52.6% after the clock tree and repair, 50.1%
                            placed (target 54%), decap and fill left out
=========================== ==============================================

``dfe_combine`` stands in its own band between the south-east SRAMs and the
notch. Left free in route-192b, it was split between that band and the hub's
south-east corner, and its wires into the south-east arm crowded the gap
between the arm's two SRAM pairs until the global router dropped the clock
trunks' rule there. The floorplan counts the band's height, with a row to
spare, into the south-east stack: 1,033.4 um of SRAMs and channels and 153.4
um for the band. Twice that stack (2,373.6 um) is now more than the 2,340 um
that the area needs at 54%, so the stack sets the core's height, and the
utilization over the L is 52.6% instead of 54%. The band is 163 um high, of
which ``dfe_combine`` needs 146 um at the channel density. By region, the
routed layout uses 49.3% of the hub, 47.4% of the north-west arm and 60.9% of
the south-east arm.

The SRAMs of route-192d stand at these lower left corners:

=========== =========== =======================
SRAM        Orientation Lower left corner (um)
=========== =========== =======================
FF 0        MX          (400.32, 778.68)
FF 1        R0          (400.32, 1,500.76)
FB 2        R0          (400.32, 2,116.80)
FB 0        MX          (400.32, 2,222.64)
FB 1        R0          (400.32, 2,702.80)
Capture     MX          (1,400.64, 408.24)
FB 3        R0          (1,400.64, 768.94)
FB 4        MX          (1,400.64, 876.96)
FB 5        R0          (1,400.64, 1,353.34)
=========== =========== =======================

The sign-off configuration of the derivative held the ring, its pins, their
order and the outline against a DEF generated from route-192d's final layout,
and bounded the die's area to the frozen die. The closure froze the outline
again, 60.48 um lower, with the same pads on the same sides in the same order
(section Closure: balanced arms), and the configuration now holds that outline.

Closure: balanced arms
~~~~~~~~~~~~~~~~~~~~~~

The first freeze left the south-east arm with four SRAMs, three FB slices and
``dfe_combine``'s band, 60.9% full, against 49.3% in the hub and 47.4% in the
north-west arm. The closure moves the capture SRAM and its unit into the
north-west arm, where they pair with FB 2's lone SRAM at the foot of the
hanging stack. The capture SRAM stands in MX with its back to the band of
``dfe_step_ctrl``, ``dfe_regs`` and the BIST controller, and FB 2's SRAM stands
above it in R0, so that both pin edges face one channel. ``dfe_regs``, which
reads the capture out, is then the capture unit's neighbour, and the soft
symbols come from ``dfe_combine`` across the inner corner. The rule in the
floorplan script is that the capture SRAM pairs with a lone north-west SRAM,
and otherwise stands at the foot of the south-east stack, so the 128-tap
floorplan, with two SRAMs in the north-west arm, does not change. The south-east
arm keeps FB 3 and FB 4 as a pair and FB 5 alone in MX with its channel above
it, next to ``dfe_combine``'s band.

The growth from the placed scan netlist to the routed cells is taken from the
derivative's own layouts: 11.9% in route-192c and 12.0% in route-192d, so the
allowance is 12% at 192 taps (14% at 128 taps, from route-14). The stacks and
the outline then follow from the floorplan script:

=============================================== ===============================
Step                                            192 taps, closure
=============================================== ===============================
Cells of the netlist, buffers and ties included 1,067,295 um2
Scan flops still to come                        159,827 um2
Growth, (1 + scan / cells) x 1.12               1.2877
Cells after growth                              1,374,377 um2
SRAMs                                           497,094 um2
L needed at 54%                                 3,465,687 um2
Height from the area, L / (1.5 x 1,000.32 um)   2,309.7 um
Stacks: hub, north-west, south-east with band   798.9, 1,025.8, 1,020.1 um
Core                                            2,000.64 by 2,313.36 um
L                                               3,471,150 um2
Die                                             2,801.28 by 3,114.72 um
=============================================== ===============================

The area sets the height again, since twice the tallest stack (2,051.6 um) is
less than the 2,309.7 um that the area needs. The predicted utilization over
the L after the clock tree and repair is 53.9%. Each quarter's channels then
take the height that the area leaves in it past the quarter's stack, its band
of other units and a gap, so that the slices spread and leave rows beside the
SRAMs free for decap (133.1 um in the hub, 6.6 um in the north-west arm and
96.6 um in the south-east arm). The 128-tap floorplan keeps its channels. The
channels and bands are:

=============== ============================= ============ ====================
Quarter         SRAMs, from the start edge    Channel or   Units
                                              band (um)
=============== ============================= ============ ====================
Hub             FF 0 (MX), FF 1 (R0)          778.7        FF 0, FF 1
North-west arm  FB 0 (MX), FB 1 (R0),         412.0        FB 0, FB 1
                hanging from the top
North-west arm  capture (MX), FB 2 (R0)       238.1        capture (15%), FB 2
North-west band below the stack               140          step control,
                                              (76 needed)  ``dfe_regs``, BIST
South-east arm  FB 3 (MX), FB 4 (R0)          464.9        FB 3, FB 4
South-east arm  FB 5 (MX), alone              240.2        FB 5
Notch band      above FB 5                    208          ``dfe_combine``
                                              (143 needed)
=============== ============================= ============ ====================

The SRAMs stand at these lower left corners:

=========== =========== =======================
SRAM        Orientation Lower left corner (um)
=========== =========== =======================
FF 0        MX          (400.32, 627.48)
FF 1        R0          (400.32, 1,470.52)
Capture     MX          (400.32, 1,701.00)
FB 2        R0          (400.32, 2,057.92)
FB 0        MX          (400.32, 2,165.94)
FB 1        R0          (400.32, 2,642.32)
FB 3        MX          (1,400.64, 408.24)
FB 4        R0          (1,400.64, 937.54)
FB 5        MX          (1,400.64, 1,043.28)
=========== =========== =======================

The outline is frozen again at the closure, from route-192e's final layout:

=========================== ==============================================
Item                        Value
=========================== ==============================================
Die                         (0, 0) to (2,801.28, 3,114.72) um,
                            8,725,203 um2
Core (the L's bounding box) (400.32, 400.68) to (2,400.96, 2,714.04) um,
                            2,000.64 by 2,313.36 um
Notch (kept empty)          (1,400.64, 1,557.36) to (2,400.96, 2,714.04) um
Arms                        1,000.32 um wide
L                           3,471,150 um2
Utilization over the L      54.1% after the clock tree and repair (release
                            2.0), decap and fill left out
=========================== ==============================================

The capture unit's traffic to the rest of the die is about 100 wires: the soft
symbol, its write strobe and parity from ``dfe_combine``, the slot timing from
``dfe_sequencer``, the host's read controls and a 16-bit read word with
``dfe_regs``, 26 bits of status, and 16 BIST controls and the fail flag of the
capture SRAM's collar. The 77 pads keep their sides and order. The die is 60.48 um lower than
at the first freeze, and the west and east rows keep room for their pads.

Closure: clock trees, metal fill and supply pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first freeze's worst paths with the metal fill drawn in were control paths
of ``clk_core`` that carried hold cells. The hold cells came from scan shift,
where one tester clock drives all three clock pads: the core clock's tree ended
0.6 to 1.3 ns after the sample clock's and the SPI clock's, so every path from
a sample or SPI register into a core register missed hold in ``shift``. The
input FIFO's pair registers take such paths from the FIFO's sample registers,
and the hold cells on their inputs then lengthened the functional paths from the
output FIFO's handshake through ``dfe_sequencer`` to the same registers. The
tree stage now delays the sample and SPI clocks at their pads, with a chain of
buffers, until their registers' median latency reaches the core clock's. On the
first freeze's placement this took 13 and 10 buffers and removed about a third
of the hold cells that the tree stage inserts.

The tree builder keeps the skew bound that it is given. With 0.3 ns the
closure's placement came to 0.305 ns over every core-clock sink before routing,
and routing and sign-off's extraction add 0.1 to 0.15 ns. With 0.15 ns the same
placement came to 0.109 ns, and the tree ended 0.3 ns earlier. The derivative
must keep at most 0.35 ns on sign-off's extraction, over every ``clk_core``
sink with the SRAM pins and the lockup latch, with the insertion within 3.5 ns
and the trunks at twice the minimum width.

The metal fill kept 0.8 um from every wire. That put fill strips next to the
clock wires, which added up to 61% to a clock net's capacitance and 0.19 ns of delay along a launch clock path at the
slow corner. The GDS stage now marks a band of 1.5 um around every clock wire
on Metal1 to Metal5 with the kit's no-fill layers (``Metal1.nofill`` to
``Metal5.nofill``), and the fill keeps out of it.

The grid joined each supply bond pad's TopMetal1 and TopMetal2 with a 70 by 70
um TopVia2 array, under the passivation opening, where the kit's recommended
rules allow no TopVia2 (Pad.kR) and ask for 1.4 um of TopMetal1 around one
(Pad.gR). The derivative's ring is not released, so the grid script now takes
those 12 arrays out. Each bond pad still meets its pad cell's supply terminal
on every metal by abutment, and the pad cell joins the core ring through its
supply bar as before, so the supply path from the bond pad into the core is
unchanged. Release 1.2 keeps its ring as it was signed off.

The kit's VDD pad joins its TopMetal1 VDD rail to its TopMetal2 pin above it
with a TopVia2 array of its own. The grid's strap from the core ring lands on
that pin, and the grid draws no TopVia2 of its own there: an array at the
grid's pitch over the pad's cuts would merge with them into cuts that break the
kit's TopVia2 width and spacing rules (TV2.a, TV2.b). The grid script takes its
TopVia2 arrays off every place where a pad-ring cell's supply pin has
overlapping TopMetal1 and TopMetal2 shapes, and stops unless that takes exactly
one array off each VDD pad. Sign-off's DRC takes the pad-ring cells and the
SRAMs as black boxes and does not judge these rules inside them; ``make
blackbox-drc`` runs the kit's main and maximal decks where our shapes enter
those cells (test plan, section Checks outside the testbench).
