# Moorcroft-DFE reference model

import copy
import os

import numpy as np

# Feedback length, from the environment unless a script sets it
FB_TAPS_ACCEPTED = range(128, 225, 32)


def set_fb_taps(taps):
    global FB_TAPS, FB_SLICES, SLICES, STEP_SHIFT_FLOOR
    taps = int(taps)
    if taps not in FB_TAPS_ACCEPTED:
        raise ValueError(f"FB_TAPS {taps} is not one of {list(FB_TAPS_ACCEPTED)}")
    FB_TAPS = taps
    FB_SLICES = taps // 32
    SLICES = 2 + FB_SLICES

    # Shift 0 diverges and shift 1 never settles on multipath, so a requested shift below the floor is
    # applied as the floor. The gain of one update grows with the taps of its quarter, and above six
    # regions shift 2 no longer settles on that stream either.
    STEP_SHIFT_FLOOR = 3 if SLICES > 6 else 2

    # Keep the environment in step, so that worker processes started afresh take the same length
    os.environ["FB_TAPS"] = str(taps)


set_fb_taps(os.environ.get("FB_TAPS") or 128)

FF_TAPS = 32
REFERENCE_TAP = 9
DELAY_LINE = FF_TAPS + 4
SEGMENT = 832
WINDOW = 1024
CAPTURE_SLOTS = 1536

CTRL_ADAPT_EN = 0x001
CTRL_LEAK_EN = 0x002
CTRL_STEP_AUTO = 0x004
CTRL_TRAIN_EN = 0x008

RESET_REGISTERS = {
    "CTRL": 0x000D,
    "LEAK_SHIFT": 0x0004,
    "STEP_FIXED": 0x0006,
    "STEP_TABLE": 0x8642,
    "THRESH0": 0x0800,
    "THRESH1": 0x0400,
    "THRESH2": 0x0200,
    "REGION_OFFSET0": 0x0000,
    "REGION_OFFSET1": 0x0000,
}


# PN511 of ATSC A/53 Part 2, section Data Field Sync: x^9 + x^7 + x^6 + x^4 + x^3 + x + 1 with the
# pre-load 010000000, held with the output stage in bit 0
PN511_PRELOAD = 0x080
PN511_TAPS = 0x0DB


def pn511_bits(count):
    register = PN511_PRELOAD
    bits = []
    for _ in range(count):
        bits.append(register & 1)
        feedback = bin(register & PN511_TAPS).count("1") & 1
        register = (register >> 1) | (feedback << 8)
    return bits


PN511 = pn511_bits(511)
TRAINING_LEVELS = [5, -5, -5, 5] + [5 if bit else -5 for bit in PN511]


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def slicer(soft):
    return max(0, min(7, (soft + 256) // 64))


def dither_start(slice_index):
    return 0xACE1 ^ (0x1111 * slice_index)


def dither_advance(state):
    if state & 1:
        return (state >> 1) ^ 0xB400
    return state >> 1


def capture_words(soft_symbols):
    words = []
    for word in range(len(soft_symbols) // 6):
        packed = 0
        for lane in range(6):
            packed |= to_unsigned(soft_symbols[6 * word + lane], 10) << (10 * lane)
        words.append(packed)
    return words


class Equalizer:
    """One restart of the core, symbol by symbol."""

    def __init__(self, registers=None):
        self.registers = dict(RESET_REGISTERS)
        if registers:
            self.registers.update(registers)

        # Start set
        self.ff_i = np.zeros(FF_TAPS, dtype=np.int64)
        self.ff_q = np.zeros(FF_TAPS, dtype=np.int64)
        self.fb = np.zeros(FB_TAPS + 1, dtype=np.int64)
        self.ff_i[REFERENCE_TAP] = 16384
        self.dither = [dither_start(index) for index in range(SLICES)]
        self.saturations = [0, 0]

        # Histories, indexed by symbol
        self.samples_i = []
        self.samples_q = []
        self.in_seg = []
        self.in_fld = []
        self.levels = []
        self.errors = []
        self.soft = []

        # Training position of the output stream
        self.position = None
        self.position_field = False

        # Step statistics
        self.window_sum = 0
        self.window_classes = []
        self.window_metrics = []

        # Snapshot
        self.snap_armed = False
        self.snap_at = 0
        self.snap_pause = 0
        self.snap_symbol = 0
        self.snap_words = self.coefficient_words()

    @property
    def symbol(self):
        return len(self.levels)

    def write(self, name, value):
        self.registers[name] = value & 0xFFFF

    @property
    def snapshot_busy(self):
        return self.snap_armed or self.snap_pause > 0

    def arm_snapshot(self, snap_at):
        if not self.snapshot_busy:
            self.snap_armed = True
            self.snap_at = snap_at & 0xFFFF

    # Step class in force at slot m
    def window_in_force(self, slot):
        if slot < WINDOW + 8:
            return None
        window = (slot - 8) // WINDOW - 1
        if window >= len(self.window_classes):
            return None
        return window

    def step_class(self, slot):
        window = self.window_in_force(slot)
        if window is None:
            return 0
        return self.window_classes[window]

    def lock(self, slot):
        window = self.window_in_force(slot)
        if window is None or window < 1:
            return 0
        return int(self.window_classes[window] == 3 and self.window_classes[window - 1] == 3)

    def step_shift(self, region, slot):
        return max(STEP_SHIFT_FLOOR, self.requested_shift(region, slot))

    def requested_shift(self, region, slot):
        ctrl = self.registers["CTRL"]
        if not ctrl & CTRL_STEP_AUTO:
            return self.registers["STEP_FIXED"] & 0xF
        step_class = self.step_class(slot)
        base = (self.registers["STEP_TABLE"] >> (4 * step_class)) & 0xF
        if region < 8:
            offset = (self.registers["REGION_OFFSET0"] >> (2 * region)) & 0x3
        else:
            offset = (self.registers["REGION_OFFSET1"] >> (2 * (region - 8))) & 0x3
        return min(15, base + offset)

    def delay_line(self, symbol):
        # DL[k] = X[2 symbol + 1 - k], zero before X[0]
        newest = 2 * symbol + 1
        oldest = newest - DELAY_LINE + 1
        values_i = np.zeros(DELAY_LINE, dtype=np.int64)
        values_q = np.zeros(DELAY_LINE, dtype=np.int64)
        start = max(0, oldest)
        count = newest + 1 - start
        values_i[:count] = self.samples_i[start:newest + 1][::-1]
        values_q[:count] = self.samples_q[start:newest + 1][::-1]
        return values_i, values_q

    def past_levels(self, symbol):
        # lev[k] = L[symbol - k] for k = 0 .. FB_TAPS, zero before symbol 0
        result = np.zeros(FB_TAPS + 1, dtype=np.int64)
        start = max(0, symbol - FB_TAPS)
        count = symbol - start
        if count:
            result[1:count + 1] = self.levels[start:symbol][::-1]
        return result

    def step(self, pair):
        """Run slot n for one input pair (i0, q0, i1, q1, seg, fld)."""
        i0, q0, i1, q1, seg, fld = pair
        n = self.symbol
        self.samples_i += [i0, i1]
        self.samples_q += [q0, q1]
        self.in_seg.append(seg)
        self.in_fld.append(fld)

        # Filter with C(n)
        dl_i, dl_q = self.delay_line(n)
        lev = self.past_levels(n)
        acc = int(np.dot(self.ff_i, dl_i[:FF_TAPS]) - np.dot(self.ff_q, dl_q[:FF_TAPS]))
        acc += 32 * int(np.dot(self.fb[1:], lev[1:]))
        soft = sat((acc + 8192) >> 14, 10)
        decision = slicer(soft)
        level = 2 * decision - 7

        # Take the flags of input symbol n - 4
        out_seg = self.in_seg[n - 4] if n >= 4 else 0
        out_fld = self.in_fld[n - 4] if n >= 4 else 0

        # Pick the reference
        if out_seg:
            self.position = 0
            self.position_field = bool(out_fld)
        elif self.position is not None:
            self.position += 1
        training = (self.registers["CTRL"] & CTRL_TRAIN_EN
                    and self.position is not None
                    and self.position_field
                    and self.position <= 514)
        reference = TRAINING_LEVELS[self.position] if training else level
        error = 32 * reference - soft

        self.levels.append(level)
        self.errors.append(error)
        self.soft.append(soft)
        lock = self.lock(n)

        # Copy C(n), then pause eight slots
        paused = False
        if self.snap_armed and (n & 0xFFFF) == self.snap_at:
            self.snap_armed = False
            self.snap_pause = 8
            self.snap_symbol = n & 0xFFFF
            self.snap_words = self.coefficient_words()
        if self.snap_pause:
            paused = True
            self.snap_pause -= 1

        # Update with the error of symbol n - 2
        if self.registers["CTRL"] & CTRL_ADAPT_EN and n >= 2 and not paused:
            self.update(n)

        # Close the error window
        self.window_sum += abs(error)
        if n % WINDOW == WINDOW - 1:
            metric = self.window_sum >> 4
            self.window_sum = 0
            if metric >= self.registers["THRESH0"]:
                step_class = 0
            elif metric >= self.registers["THRESH1"]:
                step_class = 1
            elif metric >= self.registers["THRESH2"]:
                step_class = 2
            else:
                step_class = 3
            self.window_metrics.append(metric)
            self.window_classes.append(step_class)

        return {
            "soft": soft,
            "dec": decision,
            "seg": out_seg,
            "fld": out_fld,
            "lock": lock,
            "error": error,
        }

    def new_values(self, coefficients, gradients, shift, dither):
        registers = self.registers
        scaled = coefficients * 256
        update = (gradients * 256) >> (shift + 6)
        if registers["CTRL"] & CTRL_LEAK_EN:
            leak = scaled >> ((registers["LEAK_SHIFT"] & 0xF) + 10)
        else:
            leak = 0
        total = (scaled - leak + update + dither) >> 8
        self.saturations[0] += int(np.sum(total > 32767))
        self.saturations[1] += int(np.sum(total < -32768))
        return np.clip(total, -32768, 32767)

    def update(self, m):
        quarter = m % 4
        error = self.errors[m - 2]
        dl_i, dl_q = self.delay_line(m - 2)
        lev = self.past_levels(m - 2)
        j = np.arange(8, dtype=np.int64)

        # FF slices, coefficient j = 2 t + (0 for cI, 1 for cQ)
        for f in range(2):
            taps = 16 * f + 4 * quarter + np.arange(4)
            dither = (self.dither[f] >> j) & 0xFF
            shift = self.step_shift(f, m)
            self.ff_i[taps] = self.new_values(self.ff_i[taps], error * dl_i[taps], shift, dither[0::2])
            self.ff_q[taps] = self.new_values(self.ff_q[taps], -(error * dl_q[taps]), shift, dither[1::2])
            self.dither[f] = dither_advance(self.dither[f])

        # FB slices, coefficient j = tap - first tap of the quarter
        for s in range(FB_SLICES):
            taps = 32 * s + 8 * quarter + 1 + np.arange(8)
            dither = (self.dither[2 + s] >> j) & 0xFF
            shift = self.step_shift(2 + s, m)
            self.fb[taps] = self.new_values(self.fb[taps], error * lev[taps] * 32, shift, dither)
            self.dither[2 + s] = dither_advance(self.dither[2 + s])

    def coefficient_words(self):
        """Live words 0 to 7 of every coefficient SRAM as [sram][word][lane]."""
        words = np.zeros((SLICES, 8, 4), dtype=np.int64)
        for f in range(2):
            for word in range(8):
                tap = 16 * f + 2 * word
                words[f, word] = [self.ff_i[tap], self.ff_q[tap], self.ff_i[tap + 1], self.ff_q[tap + 1]]
        for s in range(FB_SLICES):
            for word in range(8):
                first = 32 * s + 4 * word + 1
                words[2 + s, word] = self.fb[first:first + 4]
        return words & 0xFFFF

    def metric(self):
        return self.window_metrics[-1] if self.window_metrics else 0

    def fork(self):
        return copy.deepcopy(self)


def run(pairs, registers=None):
    equalizer = Equalizer(registers)
    outputs = [equalizer.step(pair) for pair in pairs]
    return equalizer, outputs
