#!/usr/bin/env python3
# Shaper testbench case generator

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import dpp_model as dm
import waveform as wf

GENERATOR = "model/make_shaper_cases.py"
MAGIC_STIM = 0x53484150
MAGIC_EXPECT = 0x45585054
SEED = 0x5A17

# The lane front gives its first sample 11 cycles after pass_start, then one every two cycles
SAMPLE_LEAD = 11
SAMPLE_CYCLES = 2
LAST_SAMPLE = SAMPLE_LEAD + SAMPLE_CYCLES * (dm.WINDOW_SAMPLES - 1)

# A load or reset inside a pass comes at the latest a few cycles ahead of its result
LATEST_CYCLE = LAST_SAMPLE + 8

# The reset word holds the cycle after pass_start in bits 15:0 and the length in bits 30:16, or bit 31
# for a reset as the result arrives
RESET_AT_RESULT = 1 << 31

# The scheduler starts a pass three cycles after the previous result at the earliest
MIN_GAP = 3


@dataclass
class Wave:
    baseline: int
    pulses: list = field(default_factory=list)
    noise: int = 3
    marks: list = field(default_factory=list)

    @property
    def rise_end(self):
        return max(start + rise for _, start, rise in self.pulses)


@dataclass
class Pass:
    title: str
    channel: int
    base: int
    flat: int
    log2: int
    m: int
    k: int
    t0: int
    kb: int
    wave: Wave
    band: object
    gap: int = MIN_GAP
    load: int = 0
    reset: int = 0
    reset_cycles: int = 0
    wants: dict = field(default_factory=dict)


# Stimulus

def samples(wave, rng):
    """Rebuilt samples y[0..511] of charges (amplitude, start, rise) that arrive as ramps and decay as the
    preamplifier does, and the overflow marks."""
    charge = 0
    values = []
    marks = []
    for n in range(dm.WINDOW_SAMPLES):
        charge -= (charge * wf.DECAY) >> 22
        for amplitude, start, rise in wave.pulses:
            if start <= n < start + rise:
                charge += (amplitude << 16) // rise
        value, clipped = dm.saturate(wave.baseline + (charge >> 16) + rng.randint(-wave.noise, wave.noise), 16)
        values.append(value)
        marks.append(clipped or n in wave.marks)
    return values, marks


def config_of(spec, rt_min=0, rt_max=1023):
    return dm.Config(gate_base=spec.base, gate_flat=spec.flat, gate_log2=spec.log2, rt_min=rt_min, rt_max=rt_max)


def check_layout(spec):
    length = 1 << spec.log2
    problems = []
    if not 1 <= spec.m <= 511:
        problems.append(f"M {spec.m} outside 1..511")
    if spec.base < spec.m:
        problems.append(f"baseline gate at {spec.base} starts before M {spec.m}")
    if spec.base + length > dm.WINDOW_SAMPLES or spec.flat + length > dm.WINDOW_SAMPLES:
        problems.append("a gate runs past the window")
    if spec.flat + length > spec.wave.rise_end + spec.m:
        problems.append("the flat-top gate ends more than M samples after the rise")
    if problems:
        raise ValueError(f"{spec.title}: " + "; ".join(problems))


# Passes

def passes():
    # Title, channel, BASE, FLAT, G, M, K, T0, KB, samples, and RT_MIN..RT_MAX from the rise time
    return [
        Pass("core channel, band around the rise time", 6, 160, 240, 5, 150, 26, 20, 400,
             Wave(1500, [(8000, 200, 14)]), lambda r: (r - 2, r + 2), gap=40),
        Pass("loaded early in the previous pass, even rise time at RT_MIN", 0, 210, 300, 4, 200, 30, 0, -500,
             Wave(3000, [(12000, 250, 20)]), lambda r: (r, r + 6), load=14, wants={"in_band": True, "odd": False}),
        Pass("loaded while the previous pass finishes, 128-sample gates, even rise time at RT_MAX", 3, 140, 301, 7,
             140, 27, 25, 700, Wave(2500, [(9000, 290, 10)]), lambda r: (r - 4, r), load=1040,
             wants={"in_band": True, "odd": False}),
        Pass("single-sample gates, even rise time one below RT_MIN", 5, 105, 170, 0, 100, 25, 12, 300,
             Wave(6000, [(5000, 150, 9)]), lambda r: (r + 1, r + 9), load=600, wants={"oob": True, "odd": False}),
        Pass("rise time not found, overflow marks, small negative energy", 7, 300, 400, 4, 300, 26, 23, -1153,
             Wave(4000, [(7000, 330, 10)], marks=[77, 402]), lambda r: (0, 1000), load=300,
             wants={"rise": 1023, "oob": True, "over": True, "negative": True}),
        Pass("reset in the middle of the sample stream", 2, 170, 320, 5, 160, 26, 20, 100,
             Wave(2000, [(6000, 260, 12)]), lambda r: (0, 1023), load=200,
             reset=SAMPLE_LEAD + SAMPLE_CYCLES * 200 + 1, reset_cycles=6),
        Pass("right after the reset, energy saturated high before the correction", 1, 200, 390, 3, 200, 65535, 0, 0,
             Wave(-30000, [(60000, 210, 2)], noise=2), lambda r: (0, 1023),
             wants={"raw_saturated": True, "over": True}),
        Pass("loaded early, saturated by the correction, odd rise time one above RT_MAX", 4, 220, 430, 4, 220, 65535,
             0, 32767, Wave(1000, [(27000, 230, 50)]), lambda r: (r - 8, r - 1), load=25,
             wants={"raw_saturated": False, "corrected_saturated": True, "oob": True, "odd": True}),
        Pass("reset after the last sample, before the result", 6, 160, 330, 5, 150, 26, 20, 400,
             Wave(1500, [(10000, 210, 14)]), lambda r: (0, 1023), load=700,
             reset=LAST_SAMPLE + 7, reset_cycles=3),
        Pass("right after the reset, negative energy saturated by the correction", 0, 220, 430, 4, 220, 65535, 500,
             -2000, Wave(30000, [(-25000, 230, 20)]), lambda r: (0, 1023),
             wants={"corrected_saturated": True, "negative": True}),
        Pass("delay of one sample, reset as the result arrives", 5, 8, 257, 0, 1, 0, 40, 200,
             Wave(1200, [(4000, 250, 8)], marks=[300]), lambda r: (0, 1023), load=1000,
             reset=RESET_AT_RESULT, reset_cycles=4, wants={"over": True}),
        Pass("right after the reset, flat-top gate ending at the last sample", 7, 470, 496, 4, 470, 200, 1023, -30,
             Wave(500, [(3000, 480, 4)]), lambda r: (0, 1022), wants={"rise": 1023, "oob": True}),
        Pass("slow rise without noise, two-sample gates, odd rise time at RT_MIN", 3, 125, 250, 1, 125, 26, 90, 150,
             Wave(2200, [(1200, 130, 119)], noise=0), lambda r: (r, r + 20), load=160,
             wants={"in_band": True, "odd": True}),
        Pass("small slow rise of one code a sample", 6, 125, 250, 1, 125, 26, 90, 150,
             Wave(2200, [(130, 130, 119)], noise=0), lambda r: (r - 1, r + 1), load=300, wants={"in_band": True}),
        Pass("energy saturated low before the correction", 1, 200, 390, 3, 200, 65535, 0, 0,
             Wave(30000, [(-60000, 210, 2)], noise=2), lambda r: (0, 1023), load=900,
             wants={"raw_saturated": True, "over": True, "negative": True}),
        Pass("top below the baseline, 90% level crossed ahead of the 10% level", 4, 150, 310, 3, 150, 26, 40, 100,
             Wave(8000, [(-6000, 160, 2), (7000, 175, 40), (-7000, 230, 2)]), lambda r: (0, 1023), load=50,
             wants={"rise": 0, "falling": True}),
        Pass("negative baseline after an idle stretch", 2, 180, 320, 5, 170, 24, 30, 250,
             Wave(-3000, [(9000, 250, 16)]), lambda r: (r - 3, r + 3), gap=57, load=500, wants={"in_band": True}),
    ]


def expected(spec, values, marks):
    result = dm.shape(values, spec.m, spec.k, spec.t0, spec.kb, config_of(spec))
    rt_min, rt_max = spec.band(result.rise)
    rt_min, rt_max = max(rt_min, 0), min(rt_max, 1023)
    result = dm.shape(values, spec.m, spec.k, spec.t0, spec.kb, config_of(spec, rt_min, rt_max))
    return result, rt_min, rt_max, any(marks) or result.saturated


def check_wants(spec, result, over):
    limit = (1 << 23) - 1
    seen = {
        "rise": result.rise,
        "oob": result.out_of_band,
        "in_band": not result.out_of_band,
        "over": over,
        "negative": result.energy < 0,
        "odd": result.rise % 2 == 1,
        "falling": result.top < result.baseline,
        "raw_saturated": result.energy_raw in (limit, -limit - 1),
        "corrected_saturated": result.energy in (limit, -limit - 1) and result.energy_raw not in (limit, -limit - 1),
    }
    wrong = [f"{key} is {seen[key]}, not {value}" for key, value in spec.wants.items() if seen[key] != value]
    if wrong:
        raise ValueError(f"{spec.title}: " + "; ".join(wrong))


def check_sequence(specs):
    for number, spec in enumerate(specs):
        previous = specs[number - 1] if number else None
        if spec.gap < MIN_GAP:
            raise ValueError(f"pass {number}: a gap of {spec.gap} cycles is under {MIN_GAP}")
        if spec.load and (previous is None or previous.reset):
            raise ValueError(f"pass {number}: no whole previous pass to load the coefficients in")
        if spec.load and not 1 <= spec.load <= LATEST_CYCLE:
            raise ValueError(f"pass {number}: load cycle {spec.load} is outside the previous pass")
        if spec.reset and not spec.reset & RESET_AT_RESULT and spec.reset > LATEST_CYCLE:
            raise ValueError(f"pass {number}: reset cycle {spec.reset} is too close to the result")


# Files

def write_hex(path, words, title):
    with open(path, "w") as out:
        out.write(f"// shaper: {title}\n// Generated by {GENERATOR}; do not edit.\n")
        for word in words:
            out.write(f"{word & 0xFFFFFFFF:08x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the shaper testbench cases into tests/cases/shaper.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases" / "shaper"))
    args = parser.parse_args()

    rng = random.Random(SEED)
    specs = passes()
    check_sequence(specs)
    stimulus = [MAGIC_STIM, len(specs), SAMPLE_LEAD]
    results = [MAGIC_EXPECT, len(specs)]

    # Build the stimulus and expected result of each pass
    for number, spec in enumerate(specs):
        check_layout(spec)
        values, marks = samples(spec.wave, rng)
        result, rt_min, rt_max, over = expected(spec, values, marks)
        check_wants(spec, result, over)
        reset_word = spec.reset | (spec.reset_cycles << 16) if spec.reset else 0
        stimulus += [
            spec.channel,
            config_of(spec).gates_word(),
            rt_min | (rt_max << 10),
            spec.m | (spec.k << 16),
            spec.t0 | (dm.to_unsigned(spec.kb, 16) << 16),
            spec.gap,
            spec.load,
            reset_word,
        ]
        stimulus += [dm.to_unsigned(value, 16) | (int(mark) << 16) for value, mark in zip(values, marks)]
        delivered = not spec.reset or bool(spec.reset & RESET_AT_RESULT)
        results += [int(delivered), spec.channel, dm.to_unsigned(result.energy, 24),
                    result.rise | (int(result.out_of_band) << 10) | (int(over) << 11)]

        # Print the outcome
        flags = ("oob " if result.out_of_band else "") + ("over" if over else "")
        outcome = f"energy {result.energy:9d} rise {result.rise:4d} band {rt_min}..{rt_max} {flags}" if delivered \
            else f"no result, reset at cycle {spec.reset & 0xFFFF}"
        print(f"pass {number:2d} channel {spec.channel} M {spec.m:3d} K {spec.k:5d} G {spec.log2}: {outcome}  ({spec.title})")

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    write_hex(out_dir / "stim.hex", stimulus, "passes and samples")
    write_hex(out_dir / "expect.hex", results, "expected results")
    print(f"{len(specs)} passes written to {out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
