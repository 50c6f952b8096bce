# Bench program builder

from dataclasses import dataclass, field

# Opcodes, as the testbench decodes them
OP_END = 0x00
OP_WAIT = 0x01          # sample: wait until that sample has been driven on every bus
OP_WRITE = 0x02         # address, words...: one SPI write transfer
OP_READ = 0x03          # address, expected, mask: SPI read and compare
OP_COEF = 0x04          # content, set, first, count: SPI write of coefficient words
OP_TRACE = 0x05         # channel, purpose (0 measure, 1 verify): arm a trace event
OP_TRACE_WAIT = 0x06    # wait until the armed trace has been read out
OP_CALIBRATE = 0x07     # bus mask: compute swap and offsets from the measured traces, write BUS_CAL
OP_TS_SYNC = 0x08       # phase mode: pulse ts_sync
OP_READY = 0x09         # mode: ro_ready 0 high, 1 half the cycles, 2 low, 3 one cycle in 16
OP_DRAIN = 0x0A         # wait until the readout has been idle for a while
OP_RESET = 0x0B         # pulse rst_n at a random phase
OP_SPI_RESET = 0x0C     # bit, address, words...: write transfer with rst_n pulsed at that bit
OP_COUNTERS = 0x0D      # mode (0 check and clear, 1 clear, 2 also require an event, 3 also require nothing refused): counters
OP_EXT_TRIG = 0x0E      # group: pulse trig_in
OP_FIGURE = 0x0F        # name: print a figure (lane_cycles, event_cycles, event_period, or the time for a name ending in _ns)
OP_SOFT_RESET = 0x10    # value: write SOFT_RESET
OP_CHECK_IDLE = 0x11    # check that no event is pending in the bench's books
OP_READ_BLOCK = 0x13    # address, expected words...: SPI read of consecutive registers
OP_NOTE = 0x12          # text, four characters a word: progress message
OP_SPI_OTHER = 0x14     # command, address, words...: transfer with another command; spi_miso stays low
OP_ROUND = 0x15         # compare LANE_CYCLES with the round time of the two latest normal events
OP_TEST_MODE = 0x16     # samples: test_mode high that long, with the ADC clocks stopped
OP_SYNC_TRIG = 0x17     # ts_sync and trig_in rising in one core clock period
OP_EXT_BURST = 0x18     # count, period in ns: that many trig_in pulses, high for half the period
OP_ADC_HOLD = 0x19      # stop every ADC clock
OP_ADC_RUN = 0x1A       # edges: run the ADC clocks, and stop them after that many adc3 edges (0: keep running)
OP_TRIG_PLAN = 0x1B     # sample, code (PLAN_*): a trigger whose trig_out pulse, counters and event the bench checks
OP_TRIG_CHECK = 0x1C    # mode (0 check, 1 also clear PILEUP and BUSY, 2 also require every event): the planned triggers
OP_TRIG_WRITE = 0x1D    # sample, value: TRIG_CTRL write whose last SCLK edge the bench moves across that trigger's cycle
OP_EXT_AT = 0x1E        # sample: trig_in, so that the external trigger is taken in the frame of that sample
OP_RESET_IN_PULSE = 0x1F  # pulse rst_n while trig_out is high
OP_TRACE_DROP = 0x20    # the armed trace was taken but ended unsent by a readout reset

# Plan codes: the outcome in bits 1:0, then flags
PLAN_ACCEPTED = 0
PLAN_PILEUP = 1
PLAN_BUSY = 2
PLAN_HELD = 3               # event pipeline in reset: neither accepted nor counted
PLAN_EXTERNAL = 0x04        # an external trigger alone
PLAN_ACCEPTED_ONLY = 0x08   # judged with TRIG_CTRL bit 2 set
PLAN_STARTS = 0x10          # starts or restarts trig_out
PLAN_SEARCH = 0x20          # judged with the old or the new bit 2 of an OP_TRIG_WRITE
PLAN_WITH_EXTERNAL = 0x40   # an external trigger in the same frame
PLAN_EVENT_OPTIONAL = 0x80  # a reset may lose its event

# Registers
REG_ID = 0x0000
REG_CHIP_NUMBER = 0x0001
REG_SOFT_RESET = 0x0002
REG_BUS_CAL = 0x0003
REG_TRIG_CTRL = 0x0004
REG_TRIG_THRESH = 0x0005
REG_HIT_THRESH = 0x0006
REG_PRETRIG = 0x0007
REG_GATES = 0x0008
REG_RISE_BAND = 0x0009
REG_COEF_SET = 0x000A
REG_TRACE = 0x000B
REG_STATUS = 0x000C
REG_PILEUP = 0x0010
REG_BUSY = 0x0011
REG_DROPPED_WORDS = 0x0012
REG_DROPPED_EVENTS = 0x0013
REG_MISSING_WORDS = 0x0015
REG_LANE_CYCLES = 0x0016
REG_COEF_BASE = 0x0100

# Share of ro_clk cycles with ro_ready high in each OP_READY mode
READY_SHARE = {0: 1.0, 1: 0.5, 2: 0.0, 3: 1 / 16}

# SPI timing in samples (100 ns bit, 20 ns sample), with framing gaps
SPI_BIT_SAMPLES = 5
SPI_GAP_SAMPLES = 20


def spi_samples(bits):
    return bits * SPI_BIT_SAMPLES + SPI_GAP_SAMPLES


@dataclass
class Program:
    """Bench program with a running estimate of the sample at which each step ends."""
    words: list = field(default_factory=list)
    cursor: int = 0
    trig_local: list = field(default_factory=list)      # (from, to, enabled)
    trig_ctrl: list = field(default_factory=list)       # (from, to, value): from the last SCLK edge to 800 ns after
    coef_events: list = field(default_factory=list)     # (sample, set, content)
    coef_select: list = field(default_factory=list)     # (sample, set)
    ext_triggers: list = field(default_factory=list)    # (sample, group)
    sync_triggers: list = field(default_factory=list)   # samples of ts_sync with trig_in
    ext_bursts: list = field(default_factory=list)      # (from, to): trig_in pulses that are all refused
    quiet: list = field(default_factory=list)           # (from, to): no crossing may fall here
    aligned: list = field(default_factory=list)         # (from, to): the chip sees the model's streams
    restarts: list = field(default_factory=list)        # samples from which the free region counts again
    soft_reset_value: int = 0
    notes: list = field(default_factory=list)
    rise_band_slots: list = field(default_factory=list)  # word indices of RISE_BAND writes
    pace: list = field(default_factory=lambda: [(0, 1.0)])  # (from, share of cycles with ro_ready high)

    def emit(self, op, *args):
        self.words.append((op << 24) | len(args))
        self.words.extend(a & 0xFFFFFFFF for a in args)

    def wait(self, sample):
        if sample < self.cursor:
            raise ValueError(f"program step at {sample} is before the previous one ends at {self.cursor}")
        self.emit(OP_WAIT, sample)
        self.cursor = sample

    def write(self, address, *values):
        start = self.cursor
        first_value = len(self.words) + 2
        self.emit(OP_WRITE, address, *values)
        self.cursor += spi_samples(24 + 32 * len(values))
        for offset, value in enumerate(values):
            if address + offset == REG_TRIG_CTRL:
                self.trig_local.append((start, self.cursor + 20, bool(value & 1)))
                self.trig_ctrl.append((self.cursor - 25, self.cursor + 40, value))
                self.quiet.append((start, self.cursor + 60))
            if address + offset == REG_COEF_SET:
                self.coef_select.append((self.cursor, value & 1))
            if address + offset == REG_RISE_BAND:
                self.rise_band_slots.append(first_value + offset)
            if address + offset == REG_SOFT_RESET:
                released = self.soft_reset_value & ~value
                if released & 0x2F:
                    self.restarts.append(self.cursor)
                self.soft_reset_value = value

    def read(self, address, expected, mask=0xFFFFFFFF):
        """SPI read and compare; returns the word of the expected value, the mask following it."""
        self.emit(OP_READ, address, expected, mask)
        self.cursor += spi_samples(64)
        return len(self.words) - 2

    def read_block(self, address, *expected):
        """SPI read of consecutive registers; returns the word of the first expected value."""
        self.emit(OP_READ_BLOCK, address, *expected)
        self.cursor += spi_samples(32 + 32 * len(expected))
        return len(self.words) - len(expected)

    def coef(self, content, coef_set, first, count):
        self.emit(OP_COEF, content, coef_set, first, count)
        self.cursor += spi_samples(24 + 32 * count)
        self.coef_events.append((self.cursor, coef_set, content))

    def trace(self, channel, purpose):
        self.emit(OP_TRACE, channel, purpose)
        self.cursor += spi_samples(56)

    def trace_wait(self, done_estimate):
        self.emit(OP_TRACE_WAIT)
        self.cursor = max(self.cursor, done_estimate)

    def calibrate(self, mask):
        self.emit(OP_CALIBRATE, mask)
        self.cursor += spi_samples(56)
        self.quiet.append((self.cursor - 80, self.cursor + 80))

    def ts_sync(self, mode):
        self.emit(OP_TS_SYNC, mode)
        self.cursor += 4

    def ready(self, mode):
        self.emit(OP_READY, mode)
        self.pace.append((self.cursor, READY_SHARE[mode]))

    def drain(self, estimate):
        """Wait for 40 us without readout traffic; the last event may still be in its passes."""
        self.emit(OP_DRAIN)
        self.cursor = max(self.cursor + 5000, estimate)

    def reset(self):
        self.emit(OP_RESET)
        self.cursor += 20
        self.restarts.append(self.cursor)
        self.soft_reset_value = 0

    def spi_reset(self, bit, address, *values):
        self.emit(OP_SPI_RESET, bit, address, *values)
        self.cursor += spi_samples(24 + 32 * len(values)) + 20
        self.restarts.append(self.cursor)
        self.soft_reset_value = 0

    def spi_other(self, command, address, *values):
        self.emit(OP_SPI_OTHER, command, address, *values)
        self.cursor += spi_samples(24 + 32 * len(values))

    def round_check(self):
        self.emit(OP_ROUND)
        self.cursor += spi_samples(64)

    def test_mode(self, samples):
        self.emit(OP_TEST_MODE, samples)
        self.cursor += samples + 20

    def counters(self, mode):
        self.emit(OP_COUNTERS, mode)
        self.cursor += spi_samples(24 + 32 * 7)
        if mode != 1:
            self.cursor += 2 * spi_samples(32 + 32 * 7)

    def ext_trigger(self, group):
        self.emit(OP_EXT_TRIG, group)
        self.ext_triggers.append((self.cursor, group))
        self.cursor += 4

    def sync_trigger(self):
        """ts_sync and trig_in together; the bench checks the trigger's timestamp from a trace."""
        self.emit(OP_SYNC_TRIG)
        self.sync_triggers.append(self.cursor)
        self.cursor += 8

    def ext_burst(self, count, period_ns):
        self.emit(OP_EXT_BURST, count, period_ns)
        start = self.cursor
        self.cursor += (count * period_ns + 19) // 20 + 4
        self.ext_bursts.append((start, self.cursor))

    def adc_hold(self):
        self.emit(OP_ADC_HOLD)
        self.cursor += 4

    def adc_run(self, edges):
        self.emit(OP_ADC_RUN, edges)
        self.cursor += edges // 2 + 4

    def trig_plan(self, sample):
        """Plan a trigger; returns the word of its code, which the caller fills in."""
        self.emit(OP_TRIG_PLAN, sample, 0)
        return len(self.words) - 1

    def trig_check(self, mode):
        self.emit(OP_TRIG_CHECK, mode)
        self.cursor += spi_samples(32 + 64)
        if mode == 1:
            self.cursor += spi_samples(24 + 64)

    def trig_write(self, sample, value):
        """TRIG_CTRL write that the bench carries out in or near the cycle of the trigger at `sample`."""
        self.emit(OP_TRIG_WRITE, sample, value)
        self.cursor = max(self.cursor, sample) + 40
        self.trig_ctrl.append((sample, sample, value))

    def ext_at(self, sample):
        self.emit(OP_EXT_AT, sample)
        self.cursor = max(self.cursor, sample) + 20

    def trace_drop(self):
        self.emit(OP_TRACE_DROP)

    def reset_in_pulse(self):
        self.emit(OP_RESET_IN_PULSE)
        self.cursor += 50
        self.restarts.append(self.cursor)
        self.trig_ctrl.append((self.cursor, self.cursor, 0))
        self.soft_reset_value = 0

    def figure(self, name):
        data = name.encode("ascii")
        data += b"\0" * (-len(data) % 4)
        self.emit(OP_FIGURE, *[int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)])

    def set_rise_band(self, value):
        """Rewrite every RISE_BAND write of the program with another band."""
        for index in self.rise_band_slots:
            self.words[index] = value & 0xFFFFFFFF

    def soft_reset(self, value):
        self.write(REG_SOFT_RESET, value)

    def check_idle(self):
        self.emit(OP_CHECK_IDLE)

    def note(self, text):
        data = text.encode("ascii")
        data += b"\0" * (-len(data) % 4)
        self.emit(OP_NOTE, *[int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)])
        self.notes.append((self.cursor, text))

    def end(self):
        self.emit(OP_END)

    # Model views of the program

    def local_enabled(self, sample):
        state = False
        for start, end, enabled in self.trig_local:
            if sample >= end:
                state = enabled
        return state

    def trig_ctrl_at(self, sample):
        """TRIG_CTRL as a trigger at `sample` sees it; None while a write may be landing."""
        state = 0
        for start, end, value in self.trig_ctrl:
            if start <= sample < end:
                return None
            if sample >= end:
                state = value
        return state

    def in_quiet(self, sample):
        return any(start <= sample < end for start, end in self.quiet)

    def in_aligned(self, sample):
        return any(start <= sample < end for start, end in self.aligned)
