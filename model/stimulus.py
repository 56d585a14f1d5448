# Synthetic 8-VSB test stream

import numpy as np

from dfe_model import PN511, SEGMENT

LEVELS = np.array([-7, -5, -3, -1, 1, 3, 5, 7])
SEGMENT_SYNC = [5, -5, -5, 5]
FIELD_SYNC_EVERY = 2
ROLLOFF = 0.1152

# Heavy multipath: delay in half symbols, gain in dB, phase in degrees
MULTIPATH = [
    (-5, -14.0, 40.0),
    (0, 0.0, 0.0),
    (3, -10.0, -70.0),
    (15, -3.0, 150.0),
    (27, -12.0, 60.0),
    (40, -16.0, -120.0),
]
SNR_DB = 28.0


def pn63_levels(count):
    register = 0x20
    levels = []
    for _ in range(count):
        levels.append(5 if register & 1 else -5)
        register = (register >> 1) | (((register ^ (register >> 1)) & 1) << 5)
    return levels


FIELD_SYNC_TAIL = pn63_levels(SEGMENT - 4 - 511)


def segment_levels(kind, rng):
    if kind == "field":
        body = [5 if bit else -5 for bit in PN511] + FIELD_SYNC_TAIL
    else:
        body = list(rng.choice(LEVELS, SEGMENT - 4))
    return SEGMENT_SYNC + body


def symbol_levels(segments, seed, field_every=FIELD_SYNC_EVERY):
    """Levels and flags of whole segments; segment 0 is a field-sync segment."""
    rng = np.random.default_rng(seed)
    levels = []
    seg = []
    fld = []
    for index in range(segments):
        kind = "field" if index % field_every == 0 else "data"
        levels += segment_levels(kind, rng)
        seg += [1] + [0] * (SEGMENT - 1)
        fld += [int(kind == "field")] + [0] * (SEGMENT - 1)
    return np.array(levels), np.array(seg), np.array(fld)


def half_symbol_pulse(span=10):
    # Raised cosine at odd half-symbol offsets
    t = np.arange(-span, span) + 0.5
    pulse = np.sinc(t) * np.cos(np.pi * ROLLOFF * t) / (1.0 - (2.0 * ROLLOFF * t) ** 2)
    return t, pulse


def baseband(levels, quadrature_scale=0.25):
    """Complex T/2 baseband: symbols on the even samples, VSB quadrature rail."""
    count = len(levels)
    in_phase = np.zeros(2 * count)
    in_phase[0::2] = levels
    offsets, pulse = half_symbol_pulse()
    for offset, weight in zip(offsets, pulse):
        shift = int(offset - 0.5)
        shifted = np.roll(levels.astype(float), shift)
        if shift > 0:
            shifted[:shift] = 0.0
        elif shift < 0:
            shifted[shift:] = 0.0
        in_phase[1::2] += weight * shifted

    # Quadrature rail from a windowed Hilbert filter at T/2
    taps = np.arange(-15, 16)
    hilbert = np.where(taps % 2 != 0, 2.0 / (np.pi * np.where(taps == 0, 1, taps)), 0.0)
    hilbert *= np.hamming(len(taps))
    quadrature = quadrature_scale * np.convolve(in_phase, hilbert, mode="same")
    return in_phase + 1j * quadrature


def channel(signal, echoes):
    received = np.zeros_like(signal)
    for delay, gain_db, phase_deg in echoes:
        gain = 10.0 ** (gain_db / 20.0) * np.exp(1j * np.deg2rad(phase_deg))
        shifted = np.roll(signal, delay)
        if delay > 0:
            shifted[:delay] = 0.0
        elif delay < 0:
            shifted[delay:] = 0.0
        received += gain * shifted
    return received


def quantize(values):
    return np.clip(np.round(values), -512, 511).astype(np.int64)


def stream(segments, seed, echoes=MULTIPATH, snr_db=SNR_DB, scale=32.0, field_every=FIELD_SYNC_EVERY,
           quadrature_scale=0.25):
    """Samples as (i, q) per T/2 instant and the flags of each symbol."""
    levels, seg, fld = symbol_levels(segments, seed, field_every)
    received = channel(baseband(levels, quadrature_scale), echoes) * scale
    rng = np.random.default_rng(seed + 1)
    if snr_db is not None:
        power = np.mean(np.abs(received) ** 2)
        sigma = np.sqrt(power / 10.0 ** (snr_db / 10.0) / 2.0)
        received = received + sigma * (rng.standard_normal(len(received)) + 1j * rng.standard_normal(len(received)))
    return {
        "i": quantize(received.real),
        "q": quantize(received.imag),
        "seg": seg,
        "fld": fld,
        "levels": levels,
    }


def pairs(samples, first_symbol=0, count=None):
    """Input pairs (i0, q0, i1, q1, seg, fld) from a stream."""
    last = len(samples["seg"]) if count is None else first_symbol + count
    result = []
    for n in range(first_symbol, last):
        result.append((
            int(samples["i"][2 * n]), int(samples["q"][2 * n]),
            int(samples["i"][2 * n + 1]), int(samples["q"][2 * n + 1]),
            int(samples["seg"][n]), int(samples["fld"][n]),
        ))
    return result
