# Detector waveform synthesis

from dataclasses import dataclass

import numpy as np

# Preamplifier decay per sample is v * DECAY / 2^22, a time constant of 2,500 samples
DECAY = 1678
STATE_SHIFT = 16
MIX_SHIFT = 14 + STATE_SHIFT
CORE = 6
SEGMENTS = range(6)
MASK32 = 0xFFFFFFFF


@dataclass
class Pulse:
    """Charge injected on each channel as a linear ramp starting at `start`.

    slope is in 2^-16 LSB per sample and lasts `rise` samples. The core
    channel also collects the charge of every segment.
    """
    start: int
    slope: list
    rise: list

    @classmethod
    def from_charges(cls, start, charges, rises):
        slope = [0] * 8
        rise = [0] * 8
        for c in range(8):
            if charges[c] and rises[c]:
                slope[c] = int(charges[c] * (1 << STATE_SHIFT) / rises[c])
                rise[c] = rises[c]
        return cls(start, slope, rise)


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def noise_sequence(seed, length):
    values = np.zeros(length, dtype=np.int64)
    state = seed
    for n in range(length):
        state = xorshift32(state)
        values[n] = (state & 3) + ((state >> 8) & 3) - 3
    return values


def synthesize(length, pulses, baselines, cross, cross_diff, seeds):
    """ADC codes of the eight channels for samples 0..length-1 (numpy int64, 8 x length)."""

    # Injection rate per channel
    delta = np.zeros((8, length + 256), dtype=np.int64)
    for pulse in pulses:
        for c in range(8):
            if pulse.rise[c]:
                delta[c, pulse.start] += pulse.slope[c]
                delta[c, pulse.start + pulse.rise[c]] -= pulse.slope[c]
    rate = np.cumsum(delta[:, :length], axis=1)
    rate[CORE] += rate[0:6].sum(axis=0)

    # Preamplifier charge state
    state = np.zeros((8, length), dtype=np.int64)
    for c in range(8):
        v = 0
        rate_c = rate[c].tolist()
        out = [0] * length
        for n in range(length):
            v = v - ((v * DECAY) >> 22) + rate_c[n]
            out[n] = v
        state[c] = out
    previous = np.concatenate([np.zeros((8, 1), dtype=np.int64), state[:, :-1]], axis=1)

    # Crosstalk, baseline and noise
    mix = np.array(cross, dtype=np.int64) @ state + np.array(cross_diff, dtype=np.int64) @ (state - previous)
    codes = np.array(baselines, dtype=np.int64)[:, None] + (mix >> MIX_SHIFT)
    for c in range(8):
        codes[c] += noise_sequence(seeds[c], length)
    return np.clip(codes, 0, 16383)
