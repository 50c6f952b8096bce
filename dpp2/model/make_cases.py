#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import dpp_model as dm
import program as pg
import waveform as wf

GENERATOR = "dpp2/model/make_cases.py"
MAGIC_STIM = 0x5354494D
MAGIC_EXPECT = 0x45585054
PRETRIG = 112
KIND_LOCAL = 0
KIND_EXTERNAL = 1
EXT_BEFORE = 40
EXT_AFTER = 4

# Trigger spacing in samples: 25 kHz for the sustained workload, 50 kHz for the burst
SUSTAINED_SPACING = 2000
BURST_SPACING = 1000

# Back-to-back events of four records, by default 800 samples apart (62.5 kHz), above the rate
# of about 53,000 events/s of two lanes at 117.5 MHz. A faster core clock needs them closer.
BACK_TO_BACK = 12
BACK_TO_BACK_SPACING = 800

# Lanes run: events of four records at 50 kHz, which two lanes take with nothing refused
LANES_BACK_TO_BACK = 7
LANES_SPACING = 1000

# Distance from any other trigger of an event that RISE_BAND is set from
BAND_ISOLATION = 1500

# ts_sync with trig_in: trials, each with a trace of the core channel
SYNC_TRIALS = 5

# External triggers refused while a trace is held, past bit 14 of BUSY. Each pulse is high and
# low for 30 ns, the least that the interface allows, so no two rising edges share a frame.
BUSY_BURST = 16500
BUSY_PERIOD_NS = 60

# Restarts with the ADC clocks held through rst_n: adc3 edges of the first run, one more each time
RESTART_EDGES = 1300
RESTART_TRIALS = 4

# A step hits every channel and gives eight records. A recalibration's trace takes the step that
# comes this many samples after the trace is armed.
STEP_RECORDS = 8
RECALIBRATE_STEP = 40

# Reset values of the registers 0x0001 to 0x000B
RESET_VALUES = [0, 0, 0, 0, 0x100, 0x80, 64, 32 | (320 << 9) | (5 << 18), 0x000FFC00, 0, 0]

# trig_out run: steps on both channels of the core bus, each event a core and a pulser record.
# Two lanes take one round, about 470 samples at 117.5 MHz, for such an event. Accepted
# triggers come at least 1002 samples apart, at the first even spacing that moves each one a
# tenth of a cycle or more against the bench's core clock. The pile-up triggers of the two
# TRIG_CTRL writes come at least 20 and 494 samples after an accepted one, the later leaving
# time for a second write, each at the first even offset within a tenth of a cycle of the
# accepted trigger's phase. At 8.5106 ns these are 1002, 20 and 494 samples. At 7.5 ns three
# samples are exactly 8 cycles, so a trigger takes one of three phases only.
PLAN_CHARGE = 600
PLAN_SPACING_LEAST = 1002
PLAN_OFFSETS_LEAST = (20, 494)
PLAN_PHASE_CYCLES = 0.1
PLAN_PULSER_BASELINE = 2000
SEARCH_TRIALS = 12

# Reserve run: PRETRIG 16, 530 samples from one event of 8 records to the next, and 60 samples
# of margin around the releases that the rule model places
RESERVE_PRETRIG = 16
RESERVE_SPACING = 530
RESERVE_MARGIN = 60

# PRETRIG 0 run: a chain of events of a core and a pulser record, one round on two lanes, each
# placed so that its frame is written just before, in or just after the frame of the release of
# the window before it. That window is released 1,077 core cycles after its last word is
# written: 1,046 from the pass's first bank address to its records (LANE_CYCLES of the
# workload), and 31 to reserve, load both lanes' coefficients, start, write two records and
# release. The frame of the release comes three times in each pattern of five steps.
SWEEP_ROUNDS = 25
SWEEP_FRAMES = (-1, 0, 1, 0, 0)
SWEEP_GAP = 0.2
RELEASE_CYCLES = 1077


# Speed grade

@dataclass
class Grade:
    period_ns: float = dm.CORE_PERIOD_NS
    revision: tuple = dm.REVISION
    spacing: int = BACK_TO_BACK_SPACING

    def id_value(self):
        return dm.id_value(self.revision)

    def timing(self, round_cycles=dm.ROUND_CYCLES):
        return dm.RuleTiming(core_period_ns=self.period_ns, round_cycles=round_cycles)

    def phase(self, samples):
        """Distance in core cycles from `samples` to the nearest whole number of cycles."""
        cycles = samples * dm.SAMPLE_NS / self.period_ns
        return abs(cycles - round(cycles))

    def plan_spacing(self):
        spacing = PLAN_SPACING_LEAST
        while self.phase(spacing) < PLAN_PHASE_CYCLES:
            spacing += 2
        return spacing

    def bench_period(self):
        """Core period of the testbench, whose half periods are whole picoseconds."""
        return 2 * round(self.period_ns / 2, 3)

    def core_phase(self, sample):
        """Phase of a sample's time against the bench's core clock, in cycles from 0 to 1."""
        cycles = sample * dm.SAMPLE_NS / self.bench_period()
        return cycles - math.floor(cycles)

    def frame_phases(self):
        """Number of phases that frames take against the bench's core clock, 0 when they take any."""
        for frames in range(1, 13):
            cycles = frames * 2 * dm.SAMPLE_NS / self.bench_period()
            if abs(cycles - round(cycles)) < 1e-9:
                return frames
        return 0

    def release_sweep(self, first, pretrig):
        """Steps of a chain of triggers from `first` that puts each trigger's frame just before,
        in or just after the frame of the release of the window before it."""
        frames = dm.WINDOW_WORDS - 1 - pretrig + round(RELEASE_CYCLES * self.bench_period() / (2 * dm.SAMPLE_NS))
        chain = [2 * (frames + offset) for offset in SWEEP_FRAMES] * (SWEEP_ROUNDS // len(SWEEP_FRAMES))

        # The frame of the release must meet every phase that a frame can take against the core
        # clock, or come within SWEEP_GAP of any phase
        phases = []
        sample = first
        for step in chain:
            if step == 2 * frames:
                phases.append(self.core_phase(sample))
            sample += step
        count = self.frame_phases()
        if count:
            missing = set(range(count)) - {round(phase * count) % count for phase in phases}
            if missing:
                raise ValueError(f"sweep: the release's frame misses {len(missing)} of {count} frame phases")
        else:
            ordered = sorted(phases)
            gap = max([b - a for a, b in zip(ordered, ordered[1:])] + [1 + ordered[0] - ordered[-1]])
            if gap > SWEEP_GAP:
                raise ValueError(f"sweep: the release's frame leaves {gap:.3f} cycles between phases")
        return chain

    def plan_offsets(self):
        offsets = []
        for offset in PLAN_OFFSETS_LEAST:
            while self.phase(offset) > PLAN_PHASE_CYCLES:
                offset += 2
            if offset >= dm.PILEUP_SAMPLES:
                raise ValueError(f"no pile-up offset near the phase of the accepted trigger at {self.period_ns} ns")
            offsets.append(offset)
        return tuple(offsets)


GRADE = Grade()


def default_config():
    return dm.Config(chip_number=0xA5, trig_thresh=50, hit_thresh=20, pretrig=PRETRIG,
                     gate_base=168, gate_flat=320, gate_log2=5, rt_min=10, rt_max=30)


# Detector and coefficients

def detector(rng):
    # Baselines rise from the core through the segments, the order of an event's passes, so
    # that each segment's pass follows one of a channel some thousand codes lower
    levels = [4000, 5500, 7000, 8500, 10000, 11500, 1500, 8192]
    baselines = [level + rng.randint(-400, 400) for level in levels]
    baselines[6] = levels[6] + rng.randint(-200, 200)
    cross = [[0] * 8 for _ in range(8)]
    cross_diff = [[0] * 8 for _ in range(8)]
    for c in range(8):
        for s in range(8):
            if c == s:
                cross[c][s] = 16384 + rng.randint(-400, 400)
            else:
                limit = 20 if 7 in (c, s) else 80
                cross[c][s] = rng.randint(-limit, limit)
                cross_diff[c][s] = rng.randint(-300, 300)
    seeds = [rng.randint(1, 0xFFFFFFFF) for _ in range(8)]
    return baselines, cross, cross_diff, seeds


def inverse_coefficients(cross, cross_diff, rng, m_range=(144, 168)):
    xt = np.array(cross, dtype=float) / 16384
    xd = np.array(cross_diff, dtype=float) / 16384
    p = np.linalg.inv(xt)
    d = -p @ xd @ p
    p_q = [[int(round(v * 16384)) for v in row] for row in p]
    d_q = [[int(round(v * 16384)) for v in row] for row in d]
    m = [rng.randint(*m_range) for _ in range(8)]
    k = [26 + rng.randint(-1, 1) for _ in range(8)]
    t0 = [rng.randint(18, 30) for _ in range(8)]
    kb = [rng.randint(-600, 900) for _ in range(8)]
    return dm.CoefSet(p_q, d_q, m, k, t0, kb)


# Case description

@dataclass
class Case:
    name: str
    seed: int
    config: dm.Config = field(default_factory=default_config)
    trig_ctrl: int = 1
    contents: list = field(default_factory=list)
    pulses: list = field(default_factory=list)
    program: pg.Program = field(default_factory=pg.Program)
    description: str = ""
    sustained: tuple = None
    chip_number: int = 0xA5
    exact: list = field(default_factory=list)
    marginal: list = field(default_factory=list)
    marginal_hits: list = field(default_factory=list)
    records: list = field(default_factory=list)
    plan: object = None

    def __post_init__(self):
        self.config.chip_number = self.chip_number
        self.rng = random.Random(self.seed)
        self.baselines, self.cross, self.cross_diff, self.seeds = detector(self.rng)
        self.contents.append(inverse_coefficients(self.cross, self.cross_diff, self.rng))

    # Stimulus

    def event(self, start, segments=3, pulser=False, charges=(400, 1000), rises=(10, 48)):
        charge = [0] * 8
        rise = [0] * 8
        chosen = self.rng.sample(range(6), segments) if isinstance(segments, int) else list(segments)

        # One rise time for the whole event keeps the core's filter from crossing twice
        common = self.rng.randint(*rises)
        for c in chosen:
            charge[c] = self.rng.randint(*charges)
            rise[c] = common
        if pulser:
            charge[7] = self.rng.randint(600, 1500)
            rise[7] = self.rng.randint(8, 30)
        self.pulses.append(wf.Pulse.from_charges(start, charge, rise))
        return start

    def step(self, start):
        charge = [300 + 60 * c for c in range(6)] + [0, 800]
        self.pulses.append(wf.Pulse.from_charges(start, charge, [1] * 8))

    def core_only(self, start, charge=1000, rise=12):
        self.pulses.append(wf.Pulse.from_charges(start, [0] * 6 + [charge, 0], [0] * 6 + [rise, 0]))
        return start

    def pulser(self, start, charge=1000, rise=12):
        self.pulses.append(wf.Pulse.from_charges(start, [0] * 7 + [charge], [0] * 7 + [rise]))

    # Program fragments

    def configure(self):
        p = self.program
        cfg = self.config
        p.note("configure")
        p.write(pg.REG_CHIP_NUMBER, cfg.chip_number)
        p.read(pg.REG_CHIP_NUMBER, cfg.chip_number)
        p.read(pg.REG_ID, GRADE.id_value())
        p.write(pg.REG_TRIG_CTRL, self.trig_ctrl, cfg.trig_thresh, cfg.hit_thresh, cfg.pretrig,
                cfg.gates_word(), cfg.rise_band_word(), 0)

    def calibrate(self, content=0, load=True):
        """Measure every bus from trace events of a step, loading coefficient set 0 meanwhile."""
        p = self.program
        p.note("calibrate")
        for k in range(4):
            p.trace(2 * k, 0)
            step = p.cursor + 40
            self.step(step)
            if load:
                p.coef(content, 0, 20 * k, 20)
            p.trace_wait(step + 2500)
        p.calibrate(0xF)
        self.align_from(p.cursor + 40)

    def recalibrate(self, bus):
        p = self.program
        p.trace(2 * bus, 0)
        step = p.cursor + RECALIBRATE_STEP
        self.step(step)
        p.trace_wait(step + 2500)
        p.calibrate(1 << bus)
        self.align_from(p.cursor + 40)

    def recalibrate_from(self, step, least):
        """First sample from `least` on, in steps of 100, at which to recalibrate after a step at `step`.

        The rule model at the grade's round time must accept the trace's own step. Rounds of a
        faster core clock release the first step's window sooner, and a trace step that follows
        the release by fewer than PRETRIG words would be refused as busy.
        """
        arm = pg.spi_samples(56) + RECALIBRATE_STEP
        rules = dm.RuleModel(self.config.pretrig, GRADE.timing())
        for sample in range(least, least + 2000, 100):
            outcomes, _ = rules.run([step, sample + arm], lambda k: STEP_RECORDS)
            if outcomes[1].status == "accepted":
                return sample
        raise ValueError(f"{self.name}: no recalibration after the step at {step} is accepted")

    def startup(self, first=100, content=0):
        self.program.wait(first)
        self.configure()
        self.calibrate(content)

    def align_from(self, sample):
        self.program.aligned.append([sample, 1 << 40])

    def align_until(self, sample):
        self.program.aligned[-1][1] = sample


# Planned triggers

@dataclass
class Planned:
    sample: int
    kind: str                 # local, external, or both (an external trigger in the local one's frame)
    intent: str               # accepted, pileup, busy or held
    slot: int                 # program word of its plan code
    epoch: int
    search: bool = False
    optional: bool = False


def even(sample):
    return sample + sample % 2


class TriggerPlan:
    """Triggers whose trig_out pulses, counters and events the bench checks, with their outcomes
    from the rule model."""

    # A dropped event's trigger is accepted, and the bench requires no event of it
    STATUS_CODES = {"accepted": pg.PLAN_ACCEPTED, "pileup": pg.PLAN_PILEUP, "busy": pg.PLAN_BUSY,
                    "held": pg.PLAN_HELD, "dropped": pg.PLAN_ACCEPTED}

    def __init__(self, case):
        self.case = case
        self.items = []
        self.epoch_start = [0]
        self.holds = []
        self.counter_reads = []

    def local(self, sample, intent, kind="local", search=False, optional=False, segments=()):
        # The core bus is not calibrated in this run, so its A/B order after a reset is unknown:
        # put the same step on both of its channels
        charges = [0] * 6 + [PLAN_CHARGE, PLAN_CHARGE]
        rises = [0] * 6 + [1, 1]

        # Hit segments add records, and so rounds, to the event
        for c in segments:
            charges[c] = PLAN_CHARGE
            rises[c] = 1
        self.case.pulses.append(wf.Pulse.from_charges(sample, charges, rises))
        self.add(sample, kind, intent, search, optional)
        return sample

    def external(self, sample, intent):
        self.add(sample, "external", intent)
        return sample

    def add(self, sample, kind, intent, search=False, optional=False):
        # The bench times the frames from triggers at even samples; an odd one is the other sample
        # of such a frame
        if sample % 2 and kind != "both":
            raise ValueError(f"{self.case.name}: planned trigger at odd sample {sample}")
        slot = self.case.program.trig_plan(sample)
        self.items.append(Planned(sample, kind, intent, slot, len(self.epoch_start) - 1, search, optional))

    def new_epoch(self, sample):
        self.epoch_start.append(sample)

    def hold(self, begin, end):
        self.holds.append((begin, end))

    def counters(self, since):
        """Read PILEUP to EVENTS, which must be the rule model's counts of the triggers from `since` on.

        A frame that comes while the reservation of an event is answered finds two windows held
        if the window before it is still held, so each such drop may add one to DROPPED_WORDS.
        The read of DROPPED_WORDS then leaves bit 0 out.
        """
        prog = self.case.program
        slots = (prog.read_block(pg.REG_PILEUP, 0, 0), prog.read(pg.REG_DROPPED_WORDS, 0),
                 prog.read_block(pg.REG_DROPPED_EVENTS, 0, 0))
        self.counter_reads.append((slots, since, prog.cursor))

    def fill(self, streams):
        """Check the crossings, run the rule model and write every plan code into the program."""
        case = self.case
        prog = case.program
        cfg = case.config
        x = [streams[c].tolist() for c in range(8)]
        filters = [dm.hit_filter(x[c]) for c in range(8)]

        # Each step crosses TRIG_THRESH at its own sample on both channels of the core bus
        steps = sorted(item.sample for item in self.items if item.kind != "external")
        for channel in (6, 7):
            found = dm.local_triggers(filters[channel], cfg.trig_thresh, lambda n: True)
            if found != steps:
                raise ValueError(f"{case.name}: channel {channel} crosses TRIG_THRESH at {found}, planned {steps}")

        # Outcomes, which must not depend on the pass time within a round's range
        bounds = self.epoch_start[1:] + [1 << 40]
        status = {}
        runs = {1024: [], dm.ROUND_CYCLES: []}
        for epoch, begin in enumerate(self.epoch_start):
            items = sorted((i for i in self.items if i.epoch == epoch), key=lambda i: i.sample)
            restarts = [r for r in prog.restarts if begin <= r < bounds[epoch]]
            holds = [h for h in self.holds if begin <= h[0] < bounds[epoch]]
            records = [len(dm.hit_list(filters, item.sample, cfg.hit_thresh)[0]) for item in items]
            results = []
            for cycles in (1024, dm.ROUND_CYCLES):
                outcomes, _ = dm.RuleModel(cfg.pretrig, GRADE.timing(cycles)).run(
                    [i.sample for i in items], lambda k: records[k], start=begin, restarts=restarts, holds=holds,
                    readout=dm.Readout(prog.pace))
                results.append(["dropped" if o.dropped else o.status for o in outcomes])
                runs[cycles] += outcomes
            if results[0] != results[1]:
                raise ValueError(f"{case.name}: outcomes in epoch {epoch} depend on the pass time: {results}")
            for item, outcome in zip(items, results[0]):
                if outcome != item.intent:
                    raise ValueError(f"{case.name}: trigger at {item.sample} is {outcome}, planned {item.intent}")
                status[id(item)] = outcome

        # Plan codes
        counts = {}
        for item in self.items:
            outcome = status[id(item)]
            code = self.STATUS_CODES[outcome]
            trig_ctrl = prog.trig_ctrl_at(item.sample)
            if trig_ctrl is None:
                raise ValueError(f"{case.name}: trigger at {item.sample} falls in a TRIG_CTRL write")
            wanted = dm.TRIG_EXTERNAL if item.kind == "external" else dm.TRIG_LOCAL
            if item.kind == "both":
                wanted |= dm.TRIG_EXTERNAL
            if trig_ctrl & wanted != wanted:
                raise ValueError(f"{case.name}: trigger at {item.sample} with TRIG_CTRL {trig_ctrl}")
            if item.kind == "external":
                code |= pg.PLAN_EXTERNAL
            if item.kind == "both":
                code |= pg.PLAN_WITH_EXTERNAL
            if item.search:
                code |= pg.PLAN_SEARCH | pg.PLAN_ACCEPTED_ONLY
            else:
                if trig_ctrl & dm.TRIG_ACCEPTED_ONLY:
                    code |= pg.PLAN_ACCEPTED_ONLY
                taken = "accepted" if outcome == "dropped" else outcome
                if item.kind != "external" and dm.starts_trig_out(taken, trig_ctrl):
                    code |= pg.PLAN_STARTS
            if item.optional or outcome == "dropped":
                code |= pg.PLAN_EVENT_OPTIONAL
            prog.words[item.slot] = code
            if item.search:
                key = (outcome, "search", 1, "old or new bit 2")
            else:
                key = (outcome, item.kind, int(bool(code & pg.PLAN_ACCEPTED_ONLY)),
                       "starts trig_out" if code & pg.PLAN_STARTS else "no pulse")
            counts[key] = counts.get(key, 0) + 1

        # Counters of each read, which must not depend on the pass time either
        for (counts_slot, words_slot, events_slot), since, until in self.counter_reads:
            values = []
            for outcomes in runs.values():
                inside = [o for o in outcomes if since <= o.sample < until]
                accepted = [o for o in inside if o.status == "accepted"]
                values.append([sum(o.status == "pileup" for o in inside), sum(o.status == "busy" for o in inside),
                               int(sum(o.dropped_frames for o in accepted)), sum(o.dropped_behind for o in accepted),
                               sum(o.dropped for o in accepted), sum(not o.dropped for o in accepted)])
            if values[0] != values[1]:
                raise ValueError(f"{case.name}: counters from sample {since} depend on the pass time: {values}")
            pileup, busy, words, behind, dropped, events = values[0]
            if behind > 1 or (behind and words % 2):
                raise ValueError(f"{case.name}: {behind} drops behind a held window after {words} dropped frames")
            prog.words[counts_slot:counts_slot + 2] = [pileup, busy]
            prog.words[words_slot:words_slot + 2] = [words, 0xFFFFFFFE if behind else 0xFFFFFFFF]
            prog.words[events_slot:events_slot + 2] = [dropped, events]
            print(f"{'':10s} counters from sample {since}: PILEUP {pileup} BUSY {busy} DROPPED_WORDS {words}"
                  f"{' or ' + str(words + 1) if behind else ''} DROPPED_EVENTS {dropped} EVENTS {events}")
        return counts


# Expected results

def coef_contents_at(case, sample, before=1200, after=3500):
    """Contents that the event of a trigger at `sample` may use."""
    prog = case.program
    in_set = {0: 0, 1: None}
    selected = 0
    timeline = sorted([(s, "load", st, c) for s, st, c in prog.coef_events] +
                      [(s, "select", st, None) for s, st in prog.coef_select])
    contents = set()
    for t, kind, coef_set, content in timeline:
        if t > sample + after:
            break
        if t >= sample - before and in_set.get(selected) is not None:
            contents.add(in_set[selected])
        if kind == "load":
            in_set[coef_set] = content
        else:
            selected = coef_set
        if t >= sample - before and in_set.get(selected) is not None:
            contents.add(in_set[selected])
    if in_set.get(selected) is not None:
        contents.add(in_set[selected])
    return sorted(contents)


def build_expected(case, streams):
    cfg = case.config
    prog = case.program
    x = [streams[c].tolist() for c in range(8)]
    filters = [dm.hit_filter(x[c]) for c in range(8)]
    local = dm.local_triggers(filters[6], cfg.trig_thresh, prog.local_enabled)

    # Triggers that the bench can match
    entries = []
    for t in local:
        if prog.in_quiet(t):
            raise ValueError(f"{case.name}: crossing at {t} falls where the program changes the trigger state")
        if prog.in_aligned(t):
            entries.append((t, KIND_LOCAL, 0))
    for sample, group in prog.ext_triggers:
        for t in range(sample - EXT_BEFORE, sample + EXT_AFTER + 1):
            entries.append((t, KIND_EXTERNAL, group))

    words = [MAGIC_EXPECT, len(entries)]
    summary = []
    for t, kind, group in entries:
        contents = coef_contents_at(case, t)
        variants = []
        channels = None
        for content in contents:
            coef = case.contents[content]
            for parity in (0, 1):
                first = t - parity - 2 * cfg.pretrig
                records = dm.event_records(x, filters, t, first, coef, cfg)
                channels = [r.channel for r in records]
                variants.append((content, parity, records))
        packed = 0
        for i, c in enumerate(channels):
            packed |= c << (4 * i)
        words += [t, (kind << 28) | (group << 16) | (len(variants) << 8) | len(channels), packed]
        for content, parity, records in variants:
            words.append((content << 8) | parity)
            for r in records:
                value = r.word()
                words += [value >> 32, value & 0xFFFFFFFF]
        if kind == KIND_LOCAL:
            summary.append((t, variants[0][2], variants))
    return words, local, summary


def write_hex(path, words, width, title):
    digits = width // 4
    with open(path, "w") as out:
        out.write(f"// {title}\n// Generated by {GENERATOR}; do not edit.\n")
        for w in words:
            out.write(f"{w & ((1 << width) - 1):0{digits}x}\n")


def stimulus_words(case, length):
    cfg = case.config
    words = [MAGIC_STIM, length]
    words += case.baselines + case.seeds
    words += [v & 0xFFFFFFFF for row in case.cross for v in row]
    words += [v & 0xFFFFFFFF for row in case.cross_diff for v in row]
    words += [cfg.chip_number, cfg.trig_thresh, cfg.hit_thresh, cfg.pretrig, cfg.gates_word(),
              cfg.rise_band_word(), case.trig_ctrl]
    words += [len(case.contents)]
    for content in case.contents:
        words += content.words()
    pulses = sorted(case.pulses, key=lambda p: p.start)
    words += [len(pulses)]
    for pulse in pulses:
        words += [pulse.start] + [v & 0xFFFFFFFF for v in pulse.slope] + pulse.rise
    return words


# Tests

def extra_contents(case):
    """Second content with other gains, delays and corrections; third with set 0 rewritten in part."""
    rng = case.rng
    base = case.contents[0]
    second = inverse_coefficients(case.cross, case.cross_diff, rng, m_range=(150, 166))
    for c in range(8):
        second.p[c][c] += rng.randint(-900, 900)
    case.contents.append(second)
    third = dm.CoefSet([row[:] for row in base.p], [row[:] for row in base.d],
                       [m - 6 for m in base.m], [k + 1 for k in base.k], base.t0[:], [-v for v in base.kb])
    third.p[0][0] += 700
    case.contents.append(third)


def test_workload():
    case = Case("workload", 101, description="sustained 25 kHz, stalled readout, overflow, coefficient sets")
    p = case.program
    rng = case.rng
    extra_contents(case)
    case.startup()
    p.counters(1)

    # Sustained rate, with the other coefficient set written during the passes. Two lanes
    # take two rounds of at most 1,100 cycles (18.7 us) for the core and three segments,
    # so 25 kHz leaves 21.3 us before the next window is complete.
    first = p.cursor + 400
    count = 12
    spacing = SUSTAINED_SPACING
    p.note("workload")
    p.figure("workload_from_ns")
    for i in range(count):
        case.event(first + spacing * i, segments=3)
    case.sustained = (first - 1, first + spacing * count)
    p.wait(first + 1500)
    p.coef(1, 1, 0, 80)
    p.wait(first + spacing * count + 400)
    p.drain(p.cursor + 400)
    p.figure("workload_to_ns")
    p.counters(3)

    # Stall the readout with every channel hit; the set switch lands in the first event's passes
    p.note("stall")
    p.ready(2)
    start = p.cursor + 300
    for i in range(4):
        case.event(start + 2600 * i, segments=6, pulser=True, charges=(500, 750), rises=(10, 36))
    p.wait(start + 700)
    p.write(pg.REG_COEF_SET, 1)
    p.coef(2, 0, 0, 8)
    p.coef(2, 0, 64, 16)
    p.wait(start + 2600 * 4 + 600)
    p.ready(0)
    p.drain(p.cursor + 800)

    # Full-scale and overflowing samples; set 0 comes back during the first event's passes
    p.note("overflow")
    start = p.cursor + 300
    for i in range(3):
        segments = rng.sample(range(6), 3)
        case.event(start + 2000 * i, segments=segments)
        big = segments[0]
        charge = [0] * 8
        rise = [0] * 8
        at = start + 2000 * i
        if i == 0:
            # Take the segment and the core, which collects its charge too, past full scale
            charge[big] = dm.ADC_MAX + 1300 - case.baselines[big]
            charge[6] = dm.ADC_MAX + 1300 - case.baselines[6] - charge[big]
            rise[big] = 20
            rise[6] = 20
        elif i == 1:
            # Pull the segment to code 0 ahead of its own pulse. The core takes the opposite
            # charge as well, because its low baseline would otherwise hold it at code 0
            # through the event and no trigger would come.
            charge[big] = -(case.baselines[big] + 700)
            charge[6] = case.baselines[big] + 700
            rise[big] = 5
            rise[6] = 5
            at -= 150
        else:
            charge[7] = 16383 - case.baselines[7] - 40
            rise[7] = 15
        case.pulses.append(wf.Pulse.from_charges(at, charge, rise))
    p.wait(start + 500)
    p.write(pg.REG_COEF_SET, 0)
    p.wait(start + 2000 * 3 + 400)
    p.drain(p.cursor + 400)

    # Events of the core and three segments faster than two lanes take them, so that the passes
    # of one follow those of the one before at once; some triggers are refused and frames dropped
    p.note("back to back")
    start = p.cursor + 300
    for i in range(BACK_TO_BACK):
        case.event(start + GRADE.spacing * i, segments=3)
        case.records.append((start + GRADE.spacing * i, 4))
    p.wait(start + GRADE.spacing * BACK_TO_BACK + 2500)

    # An event of the core alone takes one round, which gives the fixed delays of the event
    # figures
    p.note("one round")
    start = p.cursor + 300
    case.core_only(start)
    case.records.append((start, 1))
    p.wait(start + 1400)

    # Two events have the core alone and two segments with a single sample above HIT_THRESH,
    # one after the trigger and one before it, at each parity in turn. The second of them and
    # an isolated event of 8 records give the round time that LANE_CYCLES must fit in.
    p.note("rounds")
    start = p.cursor + 300
    for parity in range(2):
        case.core_only(start)
        case.marginal += [(start, 0, parity, "after"), (start, 1, 1 - parity, "before")]
        case.records.append((start, 3))
        start += 2000
    second = start + 500
    case.event(second, segments=6, pulser=True, charges=(500, 750), rises=(10, 36))
    case.records.append((second, 8))
    p.wait(second + 4800)
    p.round_check()
    p.counters(0)
    p.figure("lane_cycles")
    p.figure("event_cycles")
    p.figure("event_period")
    return case


def test_align():
    case = Case("align", 303, description="staggered bus starts, ts_sync, throttled traces, capture resets",
                chip_number=0x96)
    p = case.program
    p.wait(100)
    case.configure()

    # Stagger the capture starts
    p.note("stagger")
    p.soft_reset(0xF)
    held = 0xF
    for bus in case.rng.sample(range(4), 4):
        held &= ~(1 << bus)
        p.soft_reset(held)
        p.wait(p.cursor + case.rng.randint(3, 90))
    case.calibrate()
    p.counters(1)

    # ts_sync just after and just before each ADC clock edge
    p.note("ts_sync")
    for mode in range(8):
        p.wait(p.cursor + 60)
        p.ts_sync(mode)

        # A different delay after each ts_sync keeps the timestamps of the epochs apart
        start = p.cursor + 300 + 110 * mode
        case.event(start, segments=2)
        p.wait(start + 1900)

    # Traces read with ro_ready throttled
    p.note("trace")
    p.ready(1)
    for index, channel in enumerate((3, 7)):
        before = p.cursor + 60
        if index == 0:
            # A normal event ahead of the trace makes it wait for an empty event FIFO
            case.event(before, segments=3)
        p.wait(before + 300)
        p.trace(channel, 1)
        start = before + 900
        case.event(start, segments=3, pulser=(channel == 7))
        if index == 1:
            case.event(start + 1500, segments=2)      # busy while the trace is held
        p.trace_wait(start + 7000)
        p.wait(p.cursor + 100)
    p.ready(0)
    p.drain(p.cursor + 400)
    p.counters(0)

    # Each capture reset alone in mid-traffic
    for bus in range(4):
        p.note(f"capture {bus} reset")
        start = p.cursor + 100
        case.event(start, segments=3)
        p.wait(start + 500)
        case.align_until(p.cursor)
        p.soft_reset(1 << bus)
        p.soft_reset(0)
        p.write(pg.REG_CHIP_NUMBER, case.chip_number)
        p.read(pg.REG_CHIP_NUMBER, case.chip_number)
        status = (1 << bus) | (0x10 if bus == 3 else 0)
        p.read(pg.REG_STATUS, status, 0x1F)

        # An event while the bus is not calibrated, then the bus measured again; a step
        # reaches both channels of the core bus, whichever way it came out of reset
        start = p.cursor + 1400
        case.step(start)
        p.wait(case.recalibrate_from(start, start + 1700))
        case.recalibrate(bus)
        p.read(pg.REG_STATUS, 0x10 if bus == 3 else 0, 0x1F)
        start = p.cursor + 200
        case.event(start, segments=3)
        p.wait(start + 1500)

    # ts_sync and trig_in rising in one core clock period go through their synchronizers
    # together. The trigger lies in the frame after the synchronized edge, whose first sample
    # has timestamp 0, or in a frame before it, which still has the old count. A trace of the
    # core channel gives the trigger's sample, from which the bench checks the timestamp.
    p.note("ts_sync with trig_in")
    p.write(pg.REG_TRIG_CTRL, 3)
    for trial in range(SYNC_TRIALS):
        p.wait(p.cursor + 600 + trial)          # each trial one sample later in the frames
        p.trace(6, 2)
        p.wait(p.cursor + 100)
        p.sync_trigger()
        p.trace_wait(p.cursor + 2700)
    p.write(pg.REG_TRIG_CTRL, case.trig_ctrl)
    p.ts_sync(8)
    p.wait(p.cursor + 100)
    p.read(pg.REG_STATUS, 0, 0x1F)
    start = p.cursor + 200
    case.event(start, segments=3)
    p.wait(start + 1500)
    p.drain(p.cursor + 400)
    p.counters(0)

    # A trace held by the stalled readout refuses every trigger as busy; more than 2^14
    # external triggers, one every one and a half frames, take BUSY past bit 14
    p.note("busy count")
    p.write(pg.REG_TRIG_CTRL, 3)
    p.counters(1)
    p.ready(2)
    p.trace(3, 1)
    start = p.cursor + 60
    case.event(start, segments=3)
    p.wait(start + 700)
    p.ext_burst(BUSY_BURST, BUSY_PERIOD_NS)
    p.read_block(pg.REG_PILEUP, 0, BUSY_BURST)
    p.ready(0)
    p.trace_wait(p.cursor + 2700)
    p.drain(p.cursor + 400)
    p.counters(1)
    return case


def test_resets():
    case = Case("resets", 202, description="Poisson and back-to-back triggers, resets of each domain",
                chip_number=0x5A)
    case.trig_ctrl = 3
    p = case.program
    rng = case.rng
    case.startup()
    p.counters(1)

    # Fixed patterns first, then Poisson arrivals
    sample = p.cursor + 400
    p.note("random")
    patterns = [
        [0, 2190],                    # busy: fewer than PRETRIG words since the release
        [0, 300],                     # pile-up inside 512 samples
        [0, 450, 530],                # accepted trigger with an earlier trigger in its window
        [0, 600, 1150],               # busy: two windows held
        [0, 40],                      # back-to-back
        [0, 150],                     # later trigger inside the held window
        [0, 270],                     # later trigger near the end of the held window
    ]
    for pattern in patterns:
        for offset in pattern:
            case.event(sample + offset, segments=3)
        sample += pattern[-1] + 1400

    # A pile-up trigger exactly 256 samples after an accepted one, twice, so that both window
    # slots see it; steep pulses fix the trigger samples
    for _ in range(2):
        case.event(sample, segments=3, rises=(2, 2))
        case.event(sample + 256, segments=3, rises=(2, 2))
        case.exact.append((sample, sample + 256, 256))
        sample += 256 + 1400
    for _ in range(16):
        case.event(sample, segments=rng.randint(1, 4), pulser=rng.random() < 0.2)
        sample += 60 + int(rng.expovariate(1 / 600))

    # Twice the rate that one lane sustains. Two lanes take it with nothing refused, so the
    # workload's back-to-back events refuse windows and drop frames instead
    sample += 1400
    p.note("burst")
    for _ in range(7):
        case.event(sample, segments=3)
        sample += BURST_SPACING

    # External triggers on test-pulser pulses, away from other triggers
    sample += 1600
    p.note("external")
    for group in range(2):
        case.pulser(sample, charge=rng.randint(800, 1500))
        p.wait(sample + 18)
        p.ext_trigger(group)
        sample += 1600
    p.wait(sample)
    p.drain(p.cursor + 400)
    p.counters(0)

    def first_access():
        p.write(pg.REG_CHIP_NUMBER, case.chip_number)
        p.read(pg.REG_CHIP_NUMBER, case.chip_number)

    # Readout reset while an event goes out
    p.note("readout reset")
    start = p.cursor + 100
    case.event(start, segments=3)
    p.ready(3)
    p.wait(start + 1350)
    p.soft_reset(0x10)
    p.ready(0)
    p.soft_reset(0)
    first_access()
    start = p.cursor + 300
    case.event(start, segments=3)
    p.wait(start + 1500)

    # Readout reset in the middle of a trace
    p.note("readout reset in trace")
    p.ready(1)
    p.trace(3, 1)
    start = p.cursor + 60
    case.event(start, segments=3)
    p.wait(start + 1500)
    p.soft_reset(0x10)
    p.ready(0)
    p.soft_reset(0)
    first_access()
    p.read(pg.REG_TRACE, 0, 1)
    start = p.cursor + 300
    case.event(start, segments=3)
    p.wait(start + 1500)

    # Event-pipeline reset during passes
    p.note("event reset")
    start = p.cursor + 100
    case.event(start, segments=3)
    p.wait(start + 700)
    p.soft_reset(0x20)
    p.soft_reset(0)
    case.event(p.cursor + 100, segments=3)      # busy: PRETRIG words not yet written
    first_access()
    start = p.cursor + 300
    case.event(start, segments=3)
    p.wait(start + 1500)
    p.drain(p.cursor + 400)
    p.counters(0)

    # rst_n in the middle of a trace; afterwards records stay flagged until BUS_CAL is written
    p.note("rst_n")
    p.ready(1)
    p.trace(5, 1)
    start = p.cursor + 60
    case.event(start, segments=3)
    p.wait(start + 1200)
    case.align_until(p.cursor)
    p.reset()
    first_access()
    p.ready(0)
    case.configure()
    p.counters(1)
    start = p.cursor + 300
    case.step(start)
    p.wait(start + 1500)
    p.trace(0, 0)
    start = p.cursor + 60
    case.step(start)
    p.trace_wait(start + 2500)
    p.drain(p.cursor + 400)
    p.counters(2)

    # rst_n during SPI transfers: nothing of the rest may be written
    p.note("rst_n in SPI")
    for bit in (12, 70):
        p.spi_reset(bit, pg.REG_CHIP_NUMBER, 0x5A, 0x3FF, 0x1FF, 0x77, 0x123)
        p.read_block(pg.REG_CHIP_NUMBER, *RESET_VALUES)
    first_access()

    # Other commands are ignored, also one that differs from a write or a read in one bit
    p.note("other commands")
    for command in (0x06, 0x0A, 0x83, 0x01):
        p.spi_other(command, pg.REG_CHIP_NUMBER, 0x3C, 0x155)
    p.read_block(pg.REG_CHIP_NUMBER, case.chip_number, *RESET_VALUES[1:3])

    # Test mode with rst_n high resets nothing, and every capture runs on core_clk while the
    # ADC clocks are stopped, so no word goes missing. The streams are not followed afterwards.
    p.note("test mode")
    p.write(pg.REG_PRETRIG, 100)
    p.counters(1)
    p.test_mode(100)
    p.read_block(pg.REG_CHIP_NUMBER, case.chip_number, *RESET_VALUES[1:6], 100)
    p.read(pg.REG_MISSING_WORDS, 0)

    # rst_n with the ADC clocks stopped, which run again only once the chip is set up: local
    # triggers on, PRETRIG 0 and a trace of the core channel armed. The core bus's first word
    # after the reset steps the core channel from zero, so the trace window starts with that
    # word, and every one of its samples is a code that the ADC drove. Each run has one adc3
    # edge more than the one before, so the restarts begin at every count of words mod 4.
    p.note("restart")
    for trial in range(RESTART_TRIALS):
        p.adc_hold()
        p.reset()
        first_access()
        p.write(pg.REG_PRETRIG, 0)
        p.write(pg.REG_TRIG_CTRL, 1)
        p.trace(6, 3)
        p.adc_run(RESTART_EDGES + trial)
        p.trace_wait(p.cursor + 2600)
    p.adc_run(0)
    return case


def test_trigout():
    config = dm.Config(chip_number=0xC3)
    case = Case("trigout", 404, config=config, chip_number=0xC3,
                description="trig_out for every or for accepted local triggers, TRIG_CTRL bit 2 and the ID")
    case.baselines[7] = PLAN_PULSER_BASELINE
    case.trig_ctrl = dm.TRIG_LOCAL | dm.TRIG_EXTERNAL
    case.plan = plan = TriggerPlan(case)
    p = case.program
    local_external = dm.TRIG_LOCAL | dm.TRIG_EXTERNAL
    spacing = GRADE.plan_spacing()
    offsets = GRADE.plan_offsets()

    # Registers straight after the power-on reset, and every TRIG_CTRL bit written
    p.wait(15)
    p.note("first access")
    p.read(pg.REG_ID, GRADE.id_value())
    p.read(pg.REG_TRIG_CTRL, 0)
    p.write(pg.REG_TRIG_CTRL, 0xFFFFFFFF)
    p.read(pg.REG_TRIG_CTRL, dm.TRIG_CTRL_BITS)
    p.write(pg.REG_CHIP_NUMBER, case.chip_number)
    p.write(pg.REG_TRIG_CTRL, local_external)

    # Accepted, pile-up (one in the running pulse) and busy local triggers; the last one comes
    # while two windows are held. Two lanes finish an event of two records before the next
    # trigger may be accepted, so the first event has two segments more and takes two rounds,
    # which hold its window until after the busy trigger.
    def refusals(start):
        plan.local(start, "accepted", segments=(0, 1))
        plan.local(start + 6, "pileup")
        plan.local(start + 42, "pileup")
        plan.local(start + 522, "accepted")
        plan.local(start + 1046, "busy")
        p.wait(start + 1106)
        return start

    # Bit 2 clear: every local trigger starts trig_out, and an external one never does
    p.note("bit 2 clear")
    first = refusals(even(p.cursor + 100))
    p.trig_check(1)
    external = even(max(p.cursor + 200, first + 2700))
    p.wait(external - 100)
    p.ext_at(plan.external(external, "accepted"))

    # Bit 2 set: only accepted local triggers start it, also when an external trigger falls in
    # the same frame, at the same sample or at the next one
    p.note("bit 2 set")
    p.write(pg.REG_TRIG_CTRL, local_external | dm.TRIG_ACCEPTED_ONLY)
    first = refusals(even(max(p.cursor + 100, external + 600)))
    sample = first + 2000
    p.wait(sample - 100)
    p.ext_at(plan.external(sample, "accepted"))
    for offset in (0, 1):
        sample += spacing + offset
        plan.local(sample, "accepted", kind="both")
        p.wait(sample - 100)
        p.ext_at(sample)
    p.wait(sample + 60)
    p.trig_check(1)

    # TRIG_CTRL writes moved across the cycle of a pile-up trigger, setting and clearing bit 2
    # in turn, two after each accepted trigger
    p.note("write in the trigger cycle")
    value = dm.TRIG_LOCAL
    p.write(pg.REG_TRIG_CTRL, value)
    sample = even(p.cursor + 400)
    for _ in range(SEARCH_TRIALS // 2):
        plan.local(sample, "accepted")
        for offset in offsets:
            plan.local(sample + offset, "pileup", search=True)
            value ^= dm.TRIG_ACCEPTED_ONLY
            p.wait(sample + offset - 340)
            p.trig_write(sample + offset, value)
        sample += spacing
    p.wait(sample - spacing + offsets[-1] + 60)
    p.trig_check(1)

    # Event-pipeline reset with bit 2 set: TRIG_CTRL keeps its value, and triggers are refused
    # while the pipeline is held and until PRETRIG words are written after it
    p.note("event reset")
    p.write(pg.REG_TRIG_CTRL, dm.TRIG_LOCAL | dm.TRIG_ACCEPTED_ONLY)
    p.soft_reset(0x20)
    begin = p.cursor
    plan.local(even(p.cursor + 80), "held")
    p.wait(p.cursor + 90)
    p.read(pg.REG_TRIG_CTRL, dm.TRIG_LOCAL | dm.TRIG_ACCEPTED_ONLY)
    p.soft_reset(0)
    plan.hold(begin, p.cursor)
    sample = plan.local(even(p.cursor + 50), "busy")
    p.write(pg.REG_TRIG_CTRL, dm.TRIG_CTRL_BITS)
    p.read(pg.REG_TRIG_CTRL, dm.TRIG_CTRL_BITS)
    p.read(pg.REG_ID, GRADE.id_value())
    sample = plan.local(even(max(p.cursor + 100, sample + 720)), "accepted")
    p.wait(sample + 60)
    p.trig_check(1)

    # rst_n in a pulse with bit 2 set; afterwards bit 2 reads 0 and a pile-up trigger pulses again
    p.note("rst_n")
    sample = plan.local(even(max(p.cursor + 100, sample + 1600)), "accepted", optional=True)
    p.wait(sample - 20)
    p.reset_in_pulse()
    plan.new_epoch(p.cursor)
    p.read(pg.REG_ID, GRADE.id_value())
    p.read(pg.REG_TRIG_CTRL, 0)
    p.write(pg.REG_TRIG_CTRL, dm.TRIG_LOCAL)
    sample = plan.local(even(p.cursor + 100), "accepted")
    plan.local(sample + 40, "pileup")
    p.wait(sample + 1600)
    p.trig_check(2)
    return case


def test_lanes():
    case = Case("lanes", 505, description="record counts, order and the two lanes' rounds", chip_number=0x3C)
    p = case.program
    extra_contents(case)
    case.startup()
    p.counters(1)

    # Events of 1, 3, 4 and 8 records, one at a time; an odd count leaves lane 1 idle in its last
    # round. Set 1 is written meanwhile, during the passes.
    p.note("record counts")
    start = p.cursor + 300
    case.core_only(start)
    case.records.append((start, 1))
    for index, segments in enumerate((2, 3, 6)):
        at = start + 2500 * (index + 1)
        case.event(at, segments=segments, pulser=(segments == 6))
        case.records.append((at, segments + 1 + (segments == 6)))
    p.wait(start + 200)
    p.coef(1, 1, 0, 80)
    p.wait(max(p.cursor + 100, start + 2500 * 4 + 200))

    # Back to back at the rate that two lanes sustain, with COEF_SET switched between events.
    # Set 0 is rewritten to the third content during the passes while set 1 is in use, because
    # the events of a set rewritten in use would take a mix of two contents.
    p.note("back to back")
    start = p.cursor + 300
    for i in range(LANES_BACK_TO_BACK):
        case.event(start + LANES_SPACING * i, segments=3)
        case.records.append((start + LANES_SPACING * i, 4))
    p.wait(start + LANES_SPACING // 2)
    p.write(pg.REG_COEF_SET, 1)
    p.coef(2, 0, 0, 8)
    p.coef(2, 0, 64, 16)
    p.wait(start + LANES_SPACING * 5 + LANES_SPACING // 2)
    p.write(pg.REG_COEF_SET, 0)
    p.wait(start + LANES_SPACING * LANES_BACK_TO_BACK + 1000)
    p.counters(0)

    # A stalled readout drops a whole event of 8 records while both lanes run their rounds
    p.note("stall")
    p.ready(2)
    start = p.cursor + 300
    for i in range(3):
        case.event(start + 2600 * i, segments=6, pulser=True, charges=(500, 750), rises=(10, 36))
    p.wait(start + 2600 * 3 + 600)
    p.ready(0)
    p.wait(p.cursor + 1000)
    p.counters(0)

    # Event-pipeline reset in the second round of an event of 8 records
    p.note("event reset")
    start = p.cursor + 100
    case.event(start, segments=6, pulser=True, charges=(500, 750), rises=(10, 36))
    p.wait(start + 700)
    p.soft_reset(0x20)
    p.soft_reset(0)
    p.write(pg.REG_CHIP_NUMBER, case.chip_number)
    p.read(pg.REG_CHIP_NUMBER, case.chip_number)
    start = p.cursor + 300
    case.event(start, segments=3)
    case.records.append((start, 4))
    p.wait(start + 1500)

    # A trace held and sent while both lanes run the rounds of the event before it
    p.note("trace in rounds")
    start = p.cursor + 100
    case.event(start, segments=6, pulser=True, charges=(500, 750), rises=(10, 36))
    p.wait(start + 60)
    p.trace(3, 1)
    case.event(start + 700, segments=3)
    p.trace_wait(start + 6500)
    start = p.cursor + 200
    case.event(start, segments=2)
    case.records.append((start, 3))
    p.wait(start + 1700)
    p.counters(0)

    # A readout reset ends a trace that waits behind an event of 8 records on a slow readout.
    # The trace's trigger gives no event, so the counters of this part are cleared unchecked.
    p.note("trace ended unsent")
    p.ready(3)
    start = p.cursor + 100
    case.event(start, segments=6, pulser=True, charges=(500, 750), rises=(10, 36))
    p.wait(start + 60)
    p.trace(5, 1)
    case.event(start + 700, segments=3)
    p.wait(start + 2200)
    p.soft_reset(0x10)
    p.trace_drop()
    p.ready(0)
    p.soft_reset(0)
    p.write(pg.REG_CHIP_NUMBER, case.chip_number)
    p.read(pg.REG_CHIP_NUMBER, case.chip_number)
    p.read(pg.REG_TRACE, 0, 1)
    start = p.cursor + 300
    case.event(start, segments=3)
    case.records.append((start, 4))
    p.wait(start + 1700)
    p.counters(1)
    return case


def test_reserve():
    config = dm.Config(chip_number=0x69, trig_thresh=400, hit_thresh=200, pretrig=RESERVE_PRETRIG)
    case = Case("reserve", 606, config=config, chip_number=0x69,
                description="an event dropped at its window ready while the lanes run the event before it")
    case.trig_ctrl = dm.TRIG_LOCAL
    case.plan = plan = TriggerPlan(case)
    p = case.program
    every = tuple(range(6))

    def outcomes(starts, records, cycles):
        rules = dm.RuleModel(config.pretrig, GRADE.timing(cycles))
        return rules.run(starts, lambda k: records[k], readout=dm.Readout(p.pace))[0]

    p.wait(15)
    p.note("configure")
    p.ready(2)
    p.read(pg.REG_ID, GRADE.id_value())
    p.write(pg.REG_CHIP_NUMBER, case.chip_number)
    p.write(pg.REG_TRIG_CTRL, case.trig_ctrl, config.trig_thresh, config.hit_thresh, config.pretrig)
    p.read(pg.REG_PRETRIG, config.pretrig)

    # With ro_ready low, the first event of 8 records fills the readout path and leaves 3 entries
    # in the event FIFO, and the second one reserves 9 more, 12 of 18. The third one's window is
    # ready while the lanes run the second one, and its 9 entries do not fit.
    p.note("reserve")
    first = even(p.cursor + 200)
    second = even(int(outcomes([first], [8], dm.ROUND_CYCLES)[0].release) + RESERVE_MARGIN)
    third = second + RESERVE_SPACING
    starts = [first, second, third]

    # A trigger with a core and a pulser record follows the third one's release while the lanes
    # still run the second event, which they finish before its window is complete
    least = dm.window_start(third, config.pretrig) + dm.WINDOW_SAMPLES + RESERVE_MARGIN
    last = outcomes(starts, [8] * 3, 1024)[1].release
    fourth = None
    for sample in range(least, int(last), 2):
        tried = [outcomes(starts + [sample], [8] * 3 + [2], cycles) for cycles in (1024, dm.ROUND_CYCLES)]
        if all(o[2].dropped and o[3].status == "accepted" and not o[3].dropped and o[3].dropped_frames == 0
               for o in tried):
            fourth = sample + RESERVE_MARGIN
            break
    if fourth is None or fourth + RESERVE_MARGIN > last:
        raise ValueError(f"{case.name}: no trigger fits between the drop and the end of the second event at {last:.0f}")

    for sample, intent in zip(starts, ("accepted", "accepted", "dropped")):
        plan.local(sample, intent, segments=every)
    plan.local(fourth, "accepted")

    # Read the counters once every event is out
    p.wait(int(outcomes(starts + [fourth], [8] * 3 + [2], dm.ROUND_CYCLES)[3].release) + 200)
    p.ready(0)
    p.wait(p.cursor + 600)
    p.trig_check(2)
    plan.counters(0)
    p.read(pg.REG_MISSING_WORDS, 0)
    return case


def test_pretrig0():
    config = dm.Config(chip_number=0xB4, trig_thresh=400, hit_thresh=200, pretrig=0)
    case = Case("pretrig0", 707, config=config, chip_number=0xB4,
                description="triggers at PRETRIG 0 just before and after a window's release")
    case.trig_ctrl = dm.TRIG_LOCAL
    case.plan = plan = TriggerPlan(case)
    p = case.program

    p.wait(15)
    p.note("configure")
    p.read(pg.REG_ID, GRADE.id_value())
    p.write(pg.REG_CHIP_NUMBER, case.chip_number)
    p.write(pg.REG_TRIG_CTRL, case.trig_ctrl, config.trig_thresh, config.hit_thresh, config.pretrig)
    p.read(pg.REG_PRETRIG, 0)

    p.note("sweep")
    sample = even(p.cursor + 200)
    steps = GRADE.release_sweep(sample, config.pretrig)
    for step in steps:
        plan.local(sample, "accepted")
        sample += step
    plan.local(sample, "accepted")

    # Read the counters once the last event is out
    chain = [item.sample for item in plan.items]
    last = dm.RuleModel(config.pretrig, GRADE.timing()).run(chain, lambda k: 2)[0][-1].release
    p.wait(int(last) + 200)
    p.trig_check(2)
    plan.counters(0)
    return case


TESTS = [test_workload, test_align, test_resets, test_trigout, test_lanes, test_reserve, test_pretrig0]


def trigger_after(local, sample):
    """First local trigger at or after a pulse start."""
    for t in local:
        if t >= sample - 2:
            return t
    raise ValueError(f"no local trigger after the pulse at {sample}")


def place_marginal(case, streams):
    """Add a one-sample spike per marginal request, so that the channel is above HIT_THRESH at
    exactly one sample of the hit interval, of the requested parity."""
    cfg = case.config
    x = [streams[c].tolist() for c in range(8)]
    core = dm.hit_filter(x[6])
    local = dm.local_triggers(core, cfg.trig_thresh, case.program.local_enabled)
    for pulse_start, channel, parity, where in case.marginal:
        t = trigger_after(local, pulse_start)
        f = dm.hit_filter(x[channel])
        if max(f[n] for n in range(t - 16, t + 64)) > cfg.hit_thresh - 4:
            raise ValueError(f"{case.name}: channel {channel} is already near a hit at trigger {t}")

        # A spike before the trigger ends six samples ahead of it, so that its fall in the
        # core's filter leaves the crossing where it is
        spike = t - 10 if where == "before" else t + 20
        spike += (spike - parity) % 2
        height = cfg.hit_thresh + 2 - f[spike]
        charge = height * 16384 / case.cross[channel][channel]
        for at, sign in ((spike, 1), (spike + 1, -1)):
            charges = [0] * 8
            rises = [0] * 8
            charges[channel] = sign * charge
            rises[channel] = 1
            case.pulses.append(wf.Pulse.from_charges(at, charges, rises))
        case.marginal_hits.append((t, channel, spike))


def check_layout(case, streams, local, summary):
    """Check the exact trigger spacings, record counts and single-sample hits the case relies on."""
    cfg = case.config
    for first, second, spacing in case.exact:
        a = trigger_after(local, first)
        b = trigger_after(local, second)
        if b - a != spacing:
            raise ValueError(f"{case.name}: triggers at {a} and {b} are not {spacing} samples apart")
    counts = {t: len(records) for t, records, _ in summary}
    for start, expected in case.records:
        t = trigger_after(local, start)
        if counts.get(t) != expected:
            raise ValueError(f"{case.name}: the event at {t} has {counts.get(t)} records, not {expected}")
    for t, channel, m in case.marginal_hits:
        f = dm.hit_filter(streams[channel].tolist())
        above = [n for n in range(t - 16, t + 64) if f[n] > cfg.hit_thresh]
        if above != [m]:
            raise ValueError(f"{case.name}: channel {channel} is above HIT_THRESH at {above}, not at {m} alone")
        print(f"{'':10s} channel {channel} hit at sample {m} alone, trigger {t}")


def nominal_outcomes(case, summary):
    rules = dm.RuleModel(case.config.pretrig, GRADE.timing())
    record_count = {t: len(records) for t, records, _ in summary}
    return rules.run([t for t, _, _ in summary], lambda i: record_count[summary[i][0]],
                     restarts=case.program.restarts, readout=dm.Readout(case.program.pace))


def pick_rise_band(case, local, summary):
    """RT_MIN one above an even rise time and RT_MAX equal to another, both taken from records
    that the testbench checks, so that each bound is met exactly."""
    outcomes, _ = nominal_outcomes(case, summary)
    accepted = {o.sample for o in outcomes if o.status == "accepted"}
    others = list(local) + [sample for sample, _ in case.program.ext_triggers] + case.program.sync_triggers

    # Rise times that every variant of an isolated, accepted event agrees on
    candidates = []
    for t, records, variants in summary:
        if t not in accepted or any(0 < abs(other - t) < BAND_ISOLATION for other in others):
            continue
        for index, record in enumerate(records):
            rises = {v[2][index].rise for v in variants}
            if len(rises) == 1 and record.rise < 1023:
                candidates.append((record.rise, t, record.channel))
    if not candidates:
        raise ValueError(f"{case.name}: no isolated record to set RISE_BAND from")
    candidates.sort()

    # Lower bound near the first quartile, upper bound near the third
    even = [c for c in candidates if c[0] % 2 == 0]
    if not even:
        raise ValueError(f"{case.name}: no isolated record with an even rise time")
    quartile = candidates[len(candidates) // 4][0]
    low = min(even, key=lambda c: (abs(c[0] - quartile), c))
    upper = [c for c in candidates if c[0] > low[0]]
    if not upper:
        raise ValueError(f"{case.name}: no isolated record with a rise time above {low[0]}")
    quartile = candidates[3 * len(candidates) // 4][0]
    high = min(upper, key=lambda c: (abs(c[0] - quartile), c))
    print(f"{case.name:10s} RISE_BAND {low[0] + 1}..{high[0]}: rise {low[0]} of channel {low[2]} at trigger "
          f"{low[1]}, rise {high[0]} of channel {high[2]} at trigger {high[1]}")
    return low[0] + 1, high[0]


def generate_plan(case, out_dir):
    """A case whose triggers the bench follows from its plan, with no records to compare."""
    prog = case.program
    prog.end()
    length = max(prog.cursor, max(p.start for p in case.pulses) + 2000) + 2000
    streams = wf.synthesize(length, case.pulses, case.baselines, case.cross, case.cross_diff, case.seeds)
    counts = case.plan.fill(streams)

    directory = out_dir / case.name
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "stim.hex", stimulus_words(case, length), 32, f"{case.name}: stimulus")
    write_hex(directory / "program.hex", prog.words, 32, f"{case.name}: bench program")
    write_hex(directory / "expect.hex", [MAGIC_EXPECT, 0], 32, f"{case.name}: expected records")
    print(f"{case.name:10s} samples {length:6d}  planned triggers {len(case.plan.items):3d}")
    for (outcome, kind, accepted_only, pulse), count in sorted(counts.items()):
        print(f"{'':10s} {count:3d} {kind:8s} {outcome:8s} bit 2 {accepted_only}  {pulse}")
    return streams


def generate(case, out_dir):
    if case.plan is not None:
        return generate_plan(case, out_dir)
    prog = case.program
    prog.end()
    length = max(prog.cursor, max(p.start for p in case.pulses) + 2000) + 2000
    streams = wf.synthesize(length, case.pulses, case.baselines, case.cross, case.cross_diff, case.seeds)
    if case.marginal:
        place_marginal(case, streams)
        streams = wf.synthesize(length, case.pulses, case.baselines, case.cross, case.cross_diff, case.seeds)
    expected, local, summary = build_expected(case, streams)
    band = pick_rise_band(case, local, summary)
    if band != (case.config.rt_min, case.config.rt_max):
        case.config.rt_min, case.config.rt_max = band
        prog.set_rise_band(case.config.rise_band_word())
        expected, local, summary = build_expected(case, streams)
    check_layout(case, streams, local, summary)

    directory = out_dir / case.name
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "stim.hex", stimulus_words(case, length), 32, f"{case.name}: stimulus")
    write_hex(directory / "program.hex", prog.words, 32, f"{case.name}: bench program")
    write_hex(directory / "expect.hex", expected, 32, f"{case.name}: expected records")

    # Nominal trigger outcomes for the summary
    counts = {len(records) for _, records, _ in summary}
    outcomes, dropped = nominal_outcomes(case, summary)
    status = {}
    for o in outcomes:
        status[o.status] = status.get(o.status, 0) + 1
    print(f"{case.name:10s} samples {length:6d}  local triggers {len(local):3d}  matched {len(summary):3d}  "
          f"records per event {sorted(counts)}  nominal {status} dropped words ~{dropped}")

    # Check that the sustained stretch is within the rate that two lanes allow
    if case.sustained:
        rules = dm.RuleModel(case.config.pretrig, GRADE.timing())
        inside = [(t, r) for t, r, _ in summary if case.sustained[0] <= t < case.sustained[1]]
        outcomes, dropped = rules.run([t for t, _ in inside], lambda i: len(inside[i][1]))
        refused = [o.sample for o in outcomes if o.status != "accepted"]
        if refused or dropped:
            raise ValueError(f"{case.name}: the sustained stretch refuses {refused} and drops ~{dropped} words")
        print(f"{'':10s} sustained {len(inside)} events, one every {SUSTAINED_SPACING * dm.SAMPLE_NS / 1000:.0f} us, "
              f"none refused")
    return streams


def main():
    global GRADE
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--period-ns", type=float, default=dm.CORE_PERIOD_NS,
                        help="core clock period of the bench")
    parser.add_argument("--revision", type=int, nargs=2, default=list(dm.REVISION), metavar=("MAJOR", "MINOR"),
                        help="revision that the ID register reads")
    parser.add_argument("--spacing", type=int, default=BACK_TO_BACK_SPACING,
                        help="samples between the workload's back-to-back events")
    args = parser.parse_args()
    out_dir = Path(args.out)

    # Report the grade's values before the runs
    GRADE = Grade(args.period_ns, tuple(args.revision), args.spacing)
    offsets = GRADE.plan_offsets()
    spacing = GRADE.plan_spacing()
    print(f"grade      core period {GRADE.period_ns} ns  ID 0x{GRADE.id_value():08X}  back to back {GRADE.spacing} "
          f"samples ({GRADE.spacing * dm.SAMPLE_NS / GRADE.period_ns:.0f} cycles)")
    print(f"{'':10s} trigout spacing {spacing} samples, {GRADE.phase(spacing):.3f} cycles off a whole cycle; "
          f"pile-up offsets " + ", ".join(f"{o} ({GRADE.phase(o):.3f})" for o in offsets))
    for test in TESTS:
        case = test()
        if args.only and case.name not in args.only:
            continue
        generate(case, out_dir)
    return 0


if __name__ == "__main__":
    sys.exit(main())
