# Iwana-DPP reference model

from dataclasses import dataclass, field

SAMPLE_NS = 20.0
CORE_PERIOD_NS = 8.5106
ROUND_CYCLES = 1100
WINDOW_SAMPLES = 512
WINDOW_WORDS = 256
BANK_WORDS = 512
ADC_MAX = 16383
EVENT_FIFO_ENTRIES = 18
PILEUP_SAMPLES = 512

# Entries below the event FIFO (its output register, the 4-entry crossing FIFO and the serializer),
# and the samples that one entry of 16 nibbles takes on ro_data with ro_ready high
READOUT_PATH_ENTRIES = 6
ENTRY_SAMPLES = 16

FLAG_OUT_OF_BAND = 0x1
FLAG_OVERFLOW = 0x2
FLAG_PILEUP = 0x4
FLAG_UNCALIBRATED = 0x8

TYPE_NORMAL = 0
TYPE_TRACE = 1


# Two's complement helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high), not (low <= value <= high)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Registers

DESIGN_CODE = 0x1DA0
REVISION = (2, 0)

TRIG_LOCAL = 0x1
TRIG_EXTERNAL = 0x2
TRIG_ACCEPTED_ONLY = 0x4
TRIG_CTRL_BITS = 0x7


def id_value(revision=REVISION):
    major, minor = revision
    return (DESIGN_CODE << 16) | (major << 8) | minor


@dataclass
class Config:
    chip_number: int = 0
    trig_thresh: int = 0x100
    hit_thresh: int = 0x80
    pretrig: int = 64
    gate_base: int = 32
    gate_flat: int = 320
    gate_log2: int = 5
    rt_min: int = 0
    rt_max: int = 1023

    def gates_word(self):
        return self.gate_base | (self.gate_flat << 9) | (self.gate_log2 << 18)

    def rise_band_word(self):
        return self.rt_min | (self.rt_max << 10)


@dataclass
class CoefSet:
    p: list                  # P[c][s], signed Q2.14
    d: list                  # D[c][s], signed Q2.14
    m: list                  # delay M per channel
    k: list                  # pole-zero constant K, unsigned Q0.16
    t0: list                 # rise-time reference T0
    kb: list                 # correction slope KB, signed

    def words(self):
        """The 128 words of one set, in coefficient-SRAM order."""
        words = [0] * 128
        for c in range(8):
            for k in range(8):
                s = (c + k) % 8
                words[8 * c + k] = to_unsigned(self.p[c][s], 16) | (to_unsigned(self.d[c][s], 16) << 16)
            words[64 + 2 * c] = (self.m[c] & 0x1FF) | (to_unsigned(self.k[c], 16) << 16)
            words[65 + 2 * c] = (self.t0[c] & 0x3FF) | (to_unsigned(self.kb[c], 16) << 16)
        return words

    @classmethod
    def from_words(cls, words):
        p = [[0] * 8 for _ in range(8)]
        d = [[0] * 8 for _ in range(8)]
        for c in range(8):
            for k in range(8):
                s = (c + k) % 8
                p[c][s] = wrap(words[8 * c + k] & 0xFFFF, 16)
                d[c][s] = wrap(words[8 * c + k] >> 16, 16)
        m = [words[64 + 2 * c] & 0x1FF for c in range(8)]
        k = [words[64 + 2 * c] >> 16 for c in range(8)]
        t0 = [words[65 + 2 * c] & 0x3FF for c in range(8)]
        kb = [wrap(words[65 + 2 * c] >> 16, 16) for c in range(8)]
        return cls(p, d, m, k, t0, kb)


# Capture packing

def fifo_word(a0, a1, b0, b1):
    """Crossing-FIFO word {B[2j+1], B[2j], A[2j+1], A[2j]}, 14 bits each."""
    return a0 | (a1 << 14) | (b0 << 28) | (b1 << 42)


def bank_word(sample_even, sample_odd):
    return (sample_even & 0xFFFF) | ((sample_odd & 0xFFFF) << 16)


def bank_words(samples):
    return [bank_word(samples[2 * j], samples[2 * j + 1]) for j in range(len(samples) // 2)]


# Hit filter and triggers

def hit_filter(x):
    """f[n] = x[n] - x[n-4]; the first four samples have no value."""
    return [None] * 4 + [x[n] - x[n - 4] for n in range(4, len(x))]


def local_triggers(f_core, thresh, enabled):
    """Samples n with f[n] > thresh and f[n-1] <= thresh, where enabled(n) holds."""
    triggers = []
    for n in range(5, len(f_core)):
        if f_core[n] > thresh and f_core[n - 1] <= thresh and enabled(n):
            triggers.append(n)
    return triggers


def starts_trig_out(status, trig_ctrl):
    """Whether a local trigger with this outcome starts or restarts the 32 core cycles of trig_out.

    With TRIG_CTRL bit 2 clear every local trigger does, as in revision 1.0. With
    it set only an accepted one does, and a refused one leaves a running pulse alone.
    External triggers never do.
    """
    return not (trig_ctrl & TRIG_ACCEPTED_ONLY) or status == "accepted"


def hit_list(filters, t, hit_thresh):
    """Channel list (core first) and coarse amplitudes of a trigger at sample t.

    Hits look back 16 samples before the trigger, and the amplitude starts at it.
    """
    amplitudes = []
    hit = []
    for c in range(8):
        peak = max(filters[c][t:t + 64])
        amplitudes.append(min(max(peak, 0), ADC_MAX))
        hit.append(max(filters[c][t - 16:t + 64]) > hit_thresh)
    channels = [6] + [c for c in range(8) if c != 6 and hit[c]]
    return channels, amplitudes


def window_start(t, pretrig):
    """First sample of the window of a trigger at sample t (even)."""
    return 2 * (t // 2) - 2 * pretrig


# Crosstalk subtraction

def rebuild(window, c, coef):
    """Rebuilt samples y[0..511] of channel c and whether any saturated."""
    y = []
    saturated = False
    for n in range(WINDOW_SAMPLES):
        acc = 0
        for s in range(8):
            x = window[s][n]
            x_prev = window[s][n - 1] if n > 0 else window[s][0]
            acc += coef.p[c][s] * x + coef.d[c][s] * (x - x_prev)
        value, clipped = saturate(acc >> 14, 16)
        saturated |= clipped
        y.append(value)
    return y, saturated


# Deconvolution, energy, rise time, correction

@dataclass
class ShaperResult:
    energy: int
    energy_raw: int
    rise: int
    out_of_band: bool
    saturated: bool
    baseline: int = 0
    top: int = 0


def shape(y, m, k, t0, kb, config):
    length = 1 << config.gate_log2
    base = config.gate_base
    flat = config.gate_flat

    # Moving-window deconvolution
    acc = 0
    w = []
    for n in range(WINDOW_SAMPLES):
        yd = y[n - m] if n >= m else 0
        d = y[n] - yd
        w.append(wrap(d + ((k * acc) >> 16), 28))
        acc = wrap(acc + d, 26)

    # Gated energy
    total = sum(w[flat:flat + length]) - sum(w[base:base + length])
    energy_raw, energy_saturated = saturate(total >> config.gate_log2, 24)

    # 10-90% rise time on the delayed stream
    baseline = sum(y[base:base + length]) >> config.gate_log2
    top = sum(y[flat:flat + length]) >> config.gate_log2
    t10 = baseline + (((top - baseline) * 205) >> 11)
    t90 = baseline + (((top - baseline) * 1843) >> 11)
    j10 = None
    j90 = None
    for n in range(flat + length, WINDOW_SAMPLES):
        yd = y[n - m] if n >= m else 0
        if j10 is None and yd >= t10:
            j10 = n - m
        if j90 is None and yd >= t90:
            j90 = n - m
    if j10 is None or j90 is None:
        rise = 1023
    else:
        rise = min(max(j90 - j10, 0), 1023)

    # Ballistic-deficit correction
    slope = kb * (rise - t0)
    energy, corrected_saturated = saturate(energy_raw + ((energy_raw * slope) >> 20), 24)

    out_of_band = rise < config.rt_min or rise > config.rt_max
    return ShaperResult(energy, energy_raw, rise, out_of_band,
                        energy_saturated or corrected_saturated, baseline, top)


# Records and headers

def record_word(channel, flags, energy, rise, amplitude):
    return ((channel & 0x7) << 56) | ((flags & 0xFF) << 48) | (to_unsigned(energy, 24) << 24) \
        | ((rise & 0x3FF) << 14) | (amplitude & 0x3FFF)


def header_word(chip_number, event_type, ts_invalid, count_or_channel, timestamp):
    kind = ((event_type & 0x3) << 6) | ((1 if ts_invalid else 0) << 5) | (count_or_channel & 0xF)
    return ((chip_number & 0xFF) << 56) | (kind << 48) | (timestamp & ((1 << 48) - 1))


def trace_entries(samples):
    """Readout entries of a trace window: two bank words each, the earlier word first."""
    words = bank_words(samples)
    return [(words[2 * i] << 32) | words[2 * i + 1] for i in range(len(words) // 2)]


def entry_nibbles(entry):
    return [(entry >> (60 - 4 * i)) & 0xF for i in range(16)]


@dataclass
class ChannelResult:
    channel: int
    flags: int
    energy: int
    rise: int
    amplitude: int

    def word(self, extra_flags=0):
        return record_word(self.channel, self.flags | extra_flags, self.energy, self.rise, self.amplitude)


def event_records(streams, filters, t, window_first, coef, config):
    """Records of an accepted trigger at stream index t whose window starts at window_first.

    Pile-up and not-calibrated flags depend on the trigger history and are left clear.
    """
    channels, amplitudes = hit_list(filters, t, config.hit_thresh)
    window = [streams[s][window_first:window_first + WINDOW_SAMPLES] for s in range(8)]
    records = []
    for c in channels:
        y, y_saturated = rebuild(window, c, coef)
        result = shape(y, coef.m[c], coef.k[c], coef.t0[c], coef.kb[c], config)
        flags = 0
        if result.out_of_band:
            flags |= FLAG_OUT_OF_BAND
        raw_overflow = any(v == 0 or v == ADC_MAX for v in window[c])
        if raw_overflow or y_saturated or result.saturated:
            flags |= FLAG_OVERFLOW
        records.append(ChannelResult(c, flags, result.energy, result.rise, amplitudes[c]))
    return records


# Trigger and window rules

@dataclass
class RuleTiming:
    """Nominal timing of the event pipeline, in samples, from a round in core cycles."""
    lanes: int = 2
    core_period_ns: float = CORE_PERIOD_NS
    round_cycles: int = ROUND_CYCLES
    ready_delay: float = 4.0

    @property
    def round_samples(self):
        return self.round_cycles * self.core_period_ns / SAMPLE_NS


@dataclass
class TriggerOutcome:
    sample: int
    status: str                  # accepted, pileup, busy, held (event pipeline in reset)
    pileup_flag: bool = False
    release: float = 0.0
    dropped: bool = False        # accepted, but no space in the event FIFO when its window was ready
    dropped_behind: bool = False # dropped while the window before it was held, which costs a frame at most
    dropped_frames: float = 0.0  # frames dropped at the banks while this window and the one before were held


@dataclass
class Readout:
    """Pace of ro_data as (from sample, share of ro_clk cycles with ro_ready high), in order."""
    pace: list = field(default_factory=lambda: [(0, 1.0)])

    def rate(self, sample):
        share = 1.0
        for begin, value in self.pace:
            if begin <= sample:
                share = value
        return share

    def sent(self, begin):
        """Sample at which an entry that starts at `begin` has its last nibble taken."""
        left = float(ENTRY_SAMPLES)
        at = float(begin)
        changes = sorted(b for b, _ in self.pace if b > at)
        while True:
            share = self.rate(at)
            end = changes.pop(0) if changes else None
            if share > 0 and (end is None or at + left / share <= end):
                return at + left / share
            if end is None:
                return float("inf")
            left -= (end - at) * share
            at = float(end)


class EventFifo:
    """Reservations of the event FIFO and the entries that leave it for the readout path.

    Entries leave in order once their event is visible, after its last record, and while the
    path below holds fewer than READOUT_PATH_ENTRIES.
    """

    def __init__(self, readout):
        self.readout = readout
        self.enter = []          # sample at which each reserved entry leaves the FIFO
        self.done = []           # sample at which it has gone out on ro_data

    def used(self, sample):
        return sum(1 for t in self.enter if t > sample)

    def reserve(self, sample, entries, visible):
        """Reserve at `sample` for an event visible from `visible`; False when it does not fit."""
        if self.used(sample) + entries > EVENT_FIFO_ENTRIES:
            return False
        for _ in range(entries):
            enter = float(visible)
            if len(self.done) >= READOUT_PATH_ENTRIES:
                enter = max(enter, self.done[-READOUT_PATH_ENTRIES])
            start = max(enter, self.done[-1]) if self.done else enter
            self.enter.append(enter)
            self.done.append(self.readout.sent(start))
        return True

    def clear(self, sample):
        """Event-pipeline reset: entries still in the FIFO are lost."""
        kept = [i for i, t in enumerate(self.enter) if t <= sample]
        self.enter = [self.enter[i] for i in kept]
        self.done = [self.done[i] for i in kept]


@dataclass
class RuleModel:
    """Acceptance, pile-up and busy decisions for a list of trigger samples.

    Pass time is nominal, so a result near a release is only one of the
    outcomes the hardware may give.
    """
    pretrig: int
    timing: RuleTiming = field(default_factory=RuleTiming)

    def run(self, triggers, records_of, start=0.0, trace_triggers=(), restarts=(), holds=(), readout=None):
        """`restarts` are the samples at which the free region is counted again from zero:
        the end of rst_n or of the event-pipeline reset, and each join of a bus after its
        capture reset. `holds` are the (from, to) samples in which the event pipeline is held
        in reset: every window is released, and a trigger is neither accepted nor counted.
        `readout` gives the pace of ro_data, by default with ro_ready high throughout.

        An event reserves its header and records in the event FIFO when its window is ready,
        also while the lanes run an earlier event. Without the space it is dropped, and its
        window is released at once."""
        fifo = EventFifo(readout or Readout())
        outcomes = []
        held = []                # accepted outcomes not yet released
        last_accepted = None
        last_release = float(start)
        passes_free = float(start)
        dropped_words = 0.0
        cleared = float("-inf")
        for index, sample in enumerate(triggers):

            # Release windows whose passes ended
            for outcome in list(held):
                if outcome.release <= sample:
                    held.remove(outcome)
                    last_release = max(last_release, outcome.release)
            free_from = max([last_release] + [r for r in restarts if r <= sample])

            # An event-pipeline reset releases every window and forgets the last accepted trigger
            for begin, _ in holds:
                if cleared < begin <= sample:
                    held = []
                    last_accepted = None
                    passes_free = float(begin)
                    cleared = begin
                    fifo.clear(begin)
            if any(begin <= sample < end for begin, end in holds):
                outcomes.append(TriggerOutcome(sample, "held"))
                continue

            if last_accepted is not None and sample - last_accepted < PILEUP_SAMPLES:
                status = "pileup"
            elif len(held) >= 2 or sample - free_from < 2 * self.pretrig \
                    or any(o.sample in trace_triggers for o in held):
                status = "busy"
            else:
                status = "accepted"
            outcome = TriggerOutcome(sample, status)
            outcomes.append(outcome)

            if status == "accepted":
                first = window_start(sample, self.pretrig)
                outcome.pileup_flag = any(first <= other < sample for other in triggers if other != sample)
                ready = first + WINDOW_SAMPLES + self.timing.ready_delay
                records = records_of(index)
                rounds = -(-records // self.timing.lanes)
                begin = max(ready, passes_free)
                release = begin + rounds * self.timing.round_samples
                if sample in trace_triggers or fifo.reserve(ready, records + 1, release):
                    outcome.release = release
                    passes_free = release
                    if held:
                        outcome.dropped_frames = max(0.0, held[0].release - ready) / 2
                        dropped_words += outcome.dropped_frames
                else:
                    outcome.release = ready
                    outcome.dropped = True
                    outcome.dropped_behind = bool(held) and held[0].release > ready
                held.append(outcome)
                last_accepted = sample
            else:
                for other in held:
                    first = window_start(other.sample, self.pretrig)
                    if first <= sample < first + WINDOW_SAMPLES:
                        other.pileup_flag = True
        return outcomes, int(dropped_words)
