# Reference model self-test

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dfe_model as model
import gen_cases
import stimulus


def say(text):
    print(f"test_model: {text}", flush=True)


# Planted faults, each of which one check below must catch
class WrappingEqualizer(model.Equalizer):
    """Wraps on overflow instead of saturating after the dithered rounding."""

    def new_values(self, coefficients, gradients, shift, dither):
        scaled = coefficients * 256
        update = (gradients * 256) >> (shift + 6)
        total = (scaled + update + dither) >> 8
        return ((total + 32768) & 0xFFFF) - 32768


class EarlyErrorEqualizer(model.Equalizer):
    """Updates with the error of symbol m - 1 instead of m - 2."""

    def update(self, m):
        saved = self.errors[m - 2]
        self.errors[m - 2] = self.errors[m - 1]
        super().update(m)
        self.errors[m - 2] = saved


class UnflooredEqualizer(model.Equalizer):
    """Applies a requested shift below the floor as it stands."""

    def step_shift(self, region, slot):
        return self.requested_shift(region, slot)


class LowFloorEqualizer(model.Equalizer):
    """Keeps the floor of 2 at every length."""

    def step_shift(self, region, slot):
        return max(2, self.requested_shift(region, slot))


# First 32 bits of PN511 as ATSC A/53 Part 2, section Data Field Sync, gives them
PN511_FIRST_BITS = "0000 0001 0111 1111 1100 1010 1010 1110"


def pn511_period(bits_function):
    bits = bits_function(3 * 511)
    for period in range(1, 512):
        if all(bits[n] == bits[n + period] for n in range(2 * 511)):
            return period
    return -1


def pn511_starts_as_standard(bits_function):
    expected = [int(bit) for bit in PN511_FIRST_BITS.replace(" ", "")]
    return bits_function(len(expected)) == expected


def shift_feedback_pn(count):
    """A register that starts at 0x100 and feeds back r ^ (r >> 4), a 511-bit sequence that is not PN511."""
    register = 0x100
    bits = []
    for _ in range(count):
        bits.append(register & 1)
        register = (register >> 1) | (((register ^ (register >> 4)) & 1) << 8)
    return bits


def rail_update(equalizer_class):
    """A coefficient at a rail with an update towards it stays at the rail."""
    equalizer = equalizer_class()
    results = []
    for rail, gradient in ((32767, 40), (-32768, -40)):
        for dither in (0, 128, 255):
            value = equalizer.new_values(np.array([rail]), np.array([gradient]), 0, np.array([dither]))
            results.append(int(value[0]) == rail)
    return all(results)


def step_floor(equalizer_class):
    """Fixed and table shifts below the floor are applied as the floor, the registers keep their values."""
    results = []
    for fixed in range(16):
        equalizer = equalizer_class({"CTRL": 0x0009, "STEP_FIXED": fixed})
        shifts = {equalizer.step_shift(region, 0) for region in range(model.SLICES)}
        results.append(shifts == {max(model.STEP_SHIFT_FLOOR, fixed)})
        results.append(equalizer.registers["STEP_FIXED"] == fixed)

    # Put each table entry in a class of its own and add offsets 0 to 3 across the regions
    offsets = [region % 4 for region in range(model.SLICES)]
    region_offset = sum(offset << (2 * region) for region, offset in enumerate(offsets))
    for entry in range(16):
        step_class = entry % 4
        table = entry << (4 * step_class)
        equalizer = equalizer_class({"STEP_TABLE": table, "REGION_OFFSET0": region_offset})
        equalizer.window_classes = [step_class]
        shifts = [equalizer.step_shift(region, model.WINDOW + 8) for region in range(model.SLICES)]
        results.append(shifts == [max(model.STEP_SHIFT_FLOOR, min(15, entry + offset)) for offset in offsets])
        results.append(equalizer.registers["STEP_TABLE"] == table)
    return all(results)


def capture_packing():
    """Symbol i of a capture word in bits 10 i + 9 to 10 i, bits 63 to 60 zero."""
    soft = [-512, 511, -1, 0, 1, 341] * 2
    words = model.capture_words(soft)
    fields_ok = all(((words[w] >> (10 * i)) & 0x3FF) == (soft[6 * w + i] & 0x3FF)
                    for w in range(2) for i in range(6))
    return len(words) == 2 and fields_ok and all(word >> 60 == 0 for word in words)


def rail_run(equalizer_class, symbols=None):
    samples = gen_cases.rail_samples()
    symbols = symbols or gen_cases.RAIL_HOLD[model.FB_TAPS]
    equalizer = equalizer_class({"CTRL": 0x0009, "STEP_FIXED": 0x0000})
    pairs = stimulus.pairs(samples, 0, symbols)
    for pair in pairs:
        equalizer.step(pair)
    return equalizer


def convergence(symbols=4992):
    samples = stimulus.stream(6, seed=11)
    equalizer = model.Equalizer({"THRESH0": 0x0000})
    outputs = [equalizer.step(pair) for pair in stimulus.pairs(samples, 0, symbols)]
    soft = np.array([o["soft"] for o in outputs], dtype=float)
    truth = np.r_[np.zeros(4), samples["levels"][:symbols - 4]] * 32.0
    early = np.mean((soft[4:400] - truth[4:400]) ** 2)
    late = np.mean((soft[-832:] - truth[-832:]) ** 2)
    return 10.0 * np.log10(early / late), early, late


def read_hex(name):
    with open(os.path.join(gen_cases.CASES, name)) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    return [int(line, 16) for line in lines]


def regression(equalizer_class, symbols=1000):
    """The model against the committed expectation of the workload run."""
    program = read_hex("workload_lag0_program.hex")
    expect = read_hex("workload_lag0_expect.hex")
    epochs = {}
    for step in range(0, len(program), 5):
        if program[step] == gen_cases.OP["EPOCH"]:
            epochs[program[step + 1]] = (program[step + 2], program[step + 3])
    base, length = epochs[1]
    pairs = stimulus.pairs(gen_cases.multipath_samples(), 0, min(symbols, length))
    equalizer = equalizer_class({"THRESH0": 0x0000})
    equalizer.arm_snapshot(1200)
    for n, pair in enumerate(pairs):
        if gen_cases.expect_word(equalizer.step(pair)) != expect[base + n]:
            return n
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model self-test")
    parser.add_argument("--taps", type=int, default=model.FB_TAPS,
                        help="feedback taps (default: FB_TAPS from the environment, else 128)")
    parser.add_argument("--cases", help="case folder of the regression (default: that of gen_cases)")
    arguments = parser.parse_args(argv)
    gen_cases.configure(arguments.taps, arguments.cases)
    say(f"FB_TAPS {model.FB_TAPS}, {model.FB_SLICES} FB slices, cases in {gen_cases.CASES}")

    failures = 0
    checks = 0

    def check(name, condition):
        nonlocal failures, checks
        checks += 1
        say(f"{name}: {'ok' if condition else 'FAILED'}")
        if not condition:
            failures += 1

    say("PN511 period")
    check("PN511 repeats after exactly 511 bits", pn511_period(model.pn511_bits) == 511)
    check("PN511 begins with the standard's first 32 bits", pn511_starts_as_standard(model.pn511_bits))
    check("planted fault (another 511-bit register) is caught",
          pn511_period(shift_feedback_pn) == 511 and not pn511_starts_as_standard(shift_feedback_pn))
    check("training reference is the segment sync and 511 PN levels",
          model.TRAINING_LEVELS[:4] == [5, -5, -5, 5] and len(model.TRAINING_LEVELS) == 515)

    say("saturation after the dithered rounding")
    check("a coefficient at a rail stays there", rail_update(model.Equalizer))
    check("planted fault (wrap instead of saturation) is caught", not rail_update(WrappingEqualizer))
    equalizer = rail_run(model.Equalizer)
    say(f"rail stream: {equalizer.saturations[0]} positive and {equalizer.saturations[1]} negative saturations "
        f"by symbol {equalizer.symbol}, reference tap {equalizer.ff_i[model.REFERENCE_TAP]}")
    check("the rail stream reaches both rails", min(equalizer.saturations) > 0)

    check("capture words pack six soft symbols each", capture_packing())

    floor = model.STEP_SHIFT_FLOOR
    say(f"step shift floor of {floor} at {model.SLICES} regions")
    check(f"shifts below {floor}, fixed or from the table with offsets, are applied as {floor}",
          step_floor(model.Equalizer))
    check("planted fault (no floor) is caught", not step_floor(UnflooredEqualizer))
    if floor > 2:
        check("planted fault (floor of 2) is caught", not step_floor(LowFloorEqualizer))

    say("convergence on the heavy-multipath stream with training")
    gain, early, late = convergence()
    say(f"mean square error against the sent levels: {early:.0f} at the start, {late:.0f} at the end, "
        f"{gain:.1f} dB better")
    check("the mean square error falls by at least 3 dB", gain >= 3.0)

    say("regression against the workload case")
    if os.path.exists(os.path.join(gen_cases.CASES, "workload_lag0_expect.hex")):
        check("the model reproduces the workload expectation", regression(model.Equalizer) is None)
        wrong = regression(EarlyErrorEqualizer)
        check(f"planted fault (error of m - 1) is caught at symbol {wrong}", wrong is not None)
    else:
        check(f"workload case files exist in {gen_cases.CASES} (run make cases)", False)

    say(f"{checks - failures} passed, {failures} failed")
    return failures


def test_model():
    assert main([]) == 0


if __name__ == "__main__":
    sys.exit(1 if main() else 0)
