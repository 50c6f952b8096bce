Iwana-DPP specification
=======================

Iwana-DPP is the pulse processor for one segmented germanium crystal. It
captures eight channels from four 14-bit ADC buses into window banks,
rebuilds each hit channel with the crosstalk of the other seven removed,
deconvolves it, measures its energy and rise time, and sends one event
record per trigger through a 4-bit readout port. It is one chip in IHP
SG13G2 with a core clock of 117.5 MHz, ten SRAMs and a 96-pad ring in a
100-lead TQFP.

This document is the plan of the chip: its units and their pipeline, the
data formats, the rules that decide what happens to every trigger, the
clocks, resets and test modes. The floorplan and the power grid are
derived in the floorplan document, the ports and registers are specified in
the interface document, and the review of this plan is in the design review
document.

The plan holds for revisions 1.0 and 1.1. Revision 1.1 adds ``TRIG_CTRL``
bit 2, which limits ``trig_out`` to accepted triggers, and raises the
minor revision in ``ID``. It is laid out by the 1.0 flow, in 1.0's die,
pad ring and floorplan.


Channels
--------

===========  =====================  ========  =========
channel      signal                 ADC bus   pad edge
===========  =====================  ========  =========
0, 1         segments 1 and 2       adc0      west
2, 3         segments 3 and 4       adc1      south
4, 5         segments 5 and 6       adc2      east
6            core contact           adc3      north
7            test-pulser reference  adc3      north
===========  =====================  ========  =========

Each bus carries one 14-bit word on every rising edge of its 100 MHz
forwarded clock, alternating channel A (the even channel) and channel B
(the odd one). A sample is an unsigned 14-bit code. The codes 0 and 16383
are the ends of the ADC's range and count as overflow.

Sample numbers count 20 ns sample periods. A bank word holds two samples of
one channel, so word ``j`` holds samples ``2j`` (bits 15:0) and ``2j+1``
(bits 31:16), each zero-extended to 16 bits.


Data flow
---------

Samples flow from the pads to a capture unit at each edge, through a
crossing FIFO into the core clock, through the frame aligner into the eight
window banks in the two arms of the L-shaped core, over the read network to
the lane front in the body, into the shaper, and from there
to the event builder and the readout port.

===================  ==========  ==================================================
unit                 clock       job
===================  ==========  ==================================================
``adc_capture`` (4)  ``adcN``    pad registers, A/B split, sample offset, packing,
                                 write side of the crossing FIFO
``cdc_fifo`` (5)     both        Gray-pointer FIFO, one per bus and one for readout
``frame_align``      core        pops one word from every bus together
``ring_ctrl``        core        bank ring pointer, window holds, trigger acceptance
``window_bank`` (8)  core        SRAM wrapper, write queue, port arbitration,
                                 address and read-data registers at the pins
``hit_detect``       core        difference filter on every channel, hits,
                                 coarse amplitude, core-channel trigger
``timestamp``        core        48-bit sample count, cleared by ``ts_sync``
``pass_sched``       core        channel list, lane assignment, coefficient loads,
                                 bank addresses of each pass
``coef_store``       core        256x32 coefficient SRAM, SPI access, lane loads
``lane_front`` (L)   core        source crossbar, eight MACs, adder tree
``dpp_shaper`` (L)   core        deconvolution, energy, rise time, correction
``event_builder``    core        header and records, event FIFO, trace events
``readout_tx``       ``ro_clk``  nibble serializer, ``ro_valid``/``ro_ready``
``spi_target``       SCLK        SPI mode 0 shift logic
``reg_file``         core        registers, soft resets, counters
===================  ==========  ==================================================

``L`` is the top-level parameter ``LANES`` (1 to 3), set to 1 (see `Lane
count`_). SRAMs, clock gates,
clock muxes, synchronizers and pads sit behind wrappers (``sram_512x32``,
``sram_256x32``, ``clock_gate``, ``clock_mux``, ``sync_2ff``,
``reset_sync``, ``pad_in``, ``pad_out``).


Capture
-------

A capture unit registers its bus in the pad registers on every rising edge
of its forwarded clock. The first word after its reset is taken as channel
A. Words then alternate A and B.

Two calibration controls are applied in the capture unit, ahead of packing:

* A swap request discards exactly one incoming word. The unit then pairs the
  following words the other way round, so that a unit that came out of
  reset on a B word can be put right without a sample of skew between its
  two channels.
* The sample offset (0 to 3) delays both channels of the bus by that number
  of samples. It removes the start spread between buses with one-sample
  resolution. The offset of every bus is normally written so that the
  latest bus has offset 0.

The unit packs two samples of each channel into one 56-bit FIFO word
``{B[2j+1], B[2j], A[2j+1], A[2j]}`` (14 bits each) and writes it to the
crossing FIFO every fourth forwarded-clock edge, that is at 25 MHz.

Each crossing FIFO has 8 entries with Gray-coded pointers synchronized by
two flip-flop stages. It never stalls the capture side: a word that finds
it full is dropped and counted as a missing word.


Frame alignment
---------------

The frame aligner pops one word from every bus in the same core cycle and
hands the eight channels' two samples to the ring, the hit filter and the
timestamp as one frame. A bus joins the frames with the first word it
delivers after its reset, and the aligner pops when every joined bus has a
word. If any FIFO holds 4 or more words while another joined bus has none,
it pops anyway, writes zero samples for each empty bus and counts one
missing word for each. A bus in reset, or not yet joined, contributes zero
samples and no count. With no bus joined no frame is made, and a
``trig_in`` edge in that time is ignored. Frames are at least four core
cycles apart.

Because every bank is written from the same frame in the same cycle with
the same address, the banks can never drift apart by words. A bus that
comes out of reset joins with the frame that follows its first word, while
the others keep their FIFOs nearly empty, which puts it within one word of
them, as at power-up. Waiting for it from the moment it leaves reset would
let the others' FIFOs fill and put it about two words ahead, beyond the
reach of the sample offset. Its two channels and all
records are flagged not calibrated until the bus is calibrated again (see
`Flags`_).


Window banks and the ring
-------------------------

Each channel has a bank of 512 words (1024 samples) used as a ring. One
ring pointer, kept by ``ring_ctrl``, serves all eight banks.

A trigger holds a window of 256 words (512 samples) that starts ``PRETRIG``
words before the word that holds the trigger sample, so a window always
starts on an even sample. While one window is held, the writer skips the
held words and wraps inside the other 256, which always hold the latest 512
samples. While two windows are held, the writer has no free word: each
frame is then dropped and counted in ``DROPPED_WORDS``, the filter and the
timestamp still see it, and the crossing FIFOs never stall.

A held window is ready for its passes once the writer has written its last
word. It is released after the last result record of its event, after its
last trace word, or when the event is dropped.

A trigger is handled in this order:

1. A trigger less than 512 samples after the last accepted trigger is not a
   new event. It is counted in ``PILEUP`` and sets the pile-up flag of
   every held event whose window contains its sample.
2. Otherwise, a trigger while a trace event is armed-and-held or in
   progress, while two windows are held, or while the free region holds
   fewer than ``PRETRIG`` words, before the trigger's own word, written since
   the last release, since ``rst_n`` or the event-pipeline reset ended,
   since a bus last joined the frames after its capture reset, or since the
   newest held window was complete, is counted in ``BUSY``. It also sets the
   pile-up flag of every held event whose window contains its sample.
3. Otherwise the trigger is accepted and holds a window. Its event gets the
   pile-up flag at once if any other trigger, of any kind, lies inside its
   window before its own sample.

The 512-sample rule is measured from the last accepted trigger only. A
later trigger, accepted or not, that lies inside a held window sets that
window's pile-up flag up to the moment its passes start.

Bank port priority is lane read, then capture write, then trace read. Lane
reads take at most one cycle in four and frames arrive at least four
cycles apart, so a write waits at most one cycle and never finds an
earlier write still queued. The write queue that all banks share has two
entries, one more than this needs.


Bank read path
--------------

The read latency from a lane's address register to all eight samples in
its operand registers is five cycles for every bank, with no stage skipped
for the near banks:

=====  =======================================================
edge   register loaded
=====  =======================================================
0      lane address register in ``pass_sched``
1      bank address register at the SRAM's pins
2      SRAM read (data valid 6.4 ns later at the slow corner)
3      read-data register at the SRAM's pins
4      transport register at the lane front
5      operand register after the crossbar
=====  =======================================================

The read-data registers sit in the channel next to the SRAM pins, because
the SRAM stage leaves about 1.1 ns for the wire once derate, uncertainty
and a scan flop's setup are counted.


Hits and triggers
-----------------

The hit filter forms ``f[n] = x[n] - x[n-4]`` (signed) on every channel.

* The core channel (6) triggers at the first sample ``n`` where
  ``f[n] > TRIG_THRESH`` and ``f[n-1] <= TRIG_THRESH``, when the local
  trigger is enabled.
* An external trigger is the rising edge of ``trig_in`` after its
  synchronizer, taken at the newest sample of the frame in which it is seen,
  when the external trigger is enabled.
* ``trig_out`` is high for 32 core cycles after a local trigger, and a local
  trigger during a pulse restarts the 32 cycles. External triggers never
  drive it.

In revision 1.0, and in 1.1 with ``TRIG_CTRL`` bit 2 at 0, every local
trigger starts the pulse, whether accepted or not. In 1.1 with bit 2 at 1
only an accepted local trigger starts it, and a refused one leaves a running
pulse to end on its own count. ``ring_ctrl`` decides the acceptance in the
cycle in which it takes the local trigger and hands it to ``hit_detect`` in
that cycle, so the pulse of an accepted trigger starts in the same cycle at
either setting. When a local trigger on the even sample and an external
trigger on the odd sample of one frame are taken one after the other, the
local one's acceptance decides. The interface document lists these
outcomes under *Concurrent requests*.

The speed grade at 133.3 MHz holds ``trig_out`` for 37 core cycles
(277.5 ns) instead of 32, so that the board still gets the interface's
272 ns. The chip's testbench takes the pulse length as a run argument,
``+trig_pulse_cycles=N``, and uses 32 when it is absent. Its trigout run
matches every pulse to the planned triggers with N cycles, and its check of
single pulses expects N cycles as well. Every run of the speed grade passes
``+trig_pulse_cycles=37``.

For an accepted trigger at sample ``t``, channel ``c`` is hit when
``f[n] > HIT_THRESH`` for some ``n`` in ``[t-16, t+64)``. The core channel
is always included. The coarse amplitude of a channel is the largest
``f[n]`` for ``n`` in ``[t, t+64)``, clamped to 0..16383. It starts at the
trigger, so only one bit per sample (``f[n] > HIT_THRESH``) is kept for the
16 samples before it. The channel list of an
event is channel 6 first, then the other hit channels in ascending order.


Timestamp
---------

The timestamp is a 48-bit count of samples. It advances by two with every
frame, so sample ``2j+1`` of a frame has the count of sample ``2j`` plus
one. The rising edge of ``ts_sync``, after a two-stage synchronizer, clears
it to zero at the next frame and does nothing else. A trigger's timestamp
is that of its sample.

A reset of the adc3 capture stops the frames of the core channel, so the
timestamp is marked invalid from that reset until the first ``ts_sync``
after it ends.
The mark is the timestamp-invalid bit of the header's type byte.


Passes
------

A pass rebuilds one channel of a held window in one lane. All lanes start
their passes together and issue the same bank addresses, so one bank read
serves them all. The channels of an event are dealt to the lanes in list
order (lane 0 takes the first, lane 1 the second, and so on); a round ends
when all its lanes have delivered their records, and a lane with no channel
in the last round stays idle.

The coefficients of the next round are loaded into each lane's shadow
registers during the current round, and swapped in at the start of the
next. The first round's loads run while the window fills.

Each sample takes two cycles and each bank word four, so the 256 words of a
window need 1,024 issue cycles:

=================================================  ======
per-pass budget                                     cycles
=================================================  ======
start and coefficient swap                          8
sample issue, 512 samples at 2 cycles               1,024
bank read, MAC, tree, boundary, deconvolution,      40
correction, record
margin                                              28
limit, first address to result record               1,100
=================================================  ======

With two lanes, an event with the core and three hit segments takes two
rounds, 2,200 cycles (18.7 us), which allows about 53,000 events/s. With
the one lane that the chip has (see `Lane count`_), it takes four rounds,
4,400 cycles (37.4 us), which allows about 26,700 events/s. The scheduler
measures every pass from its first bank address to its result record, and
``LANE_CYCLES`` keeps the longest. The testbench's workload read 1,046
cycles there in the sign-off run at commit ``b173ef7``.


Crosstalk subtraction
---------------------

Each lane front has eight multiply-accumulate units (MACs) fed by an
eight-way source crossbar. For a pass on channel ``c``, MAC ``k`` takes
source channel ``s = (c + k) mod 8``, so MAC 0 always works on the channel
itself. The coefficients are signed Q2.14 (16 bits): ``P[c][s]`` is the
proportional term and ``D[c][s]`` the derivative term, and the diagonal
``P[c][c]`` is the channel's own gain, 1.0 (16384) nominally.

With ``x_s[n]`` the 14-bit samples of the window (``n`` from 0 to 511, and
``x_s[-1] = x_s[0]``), the rebuilt sample is::

    acc[n]  = sum over s of  P[c][s] * x_s[n] + D[c][s] * (x_s[n] - x_s[n-1])
    y[n]    = saturate16(acc[n] >>> 14)

where ``>>>`` is an arithmetic shift (rounding toward minus infinity) and
``saturate16`` clamps to -32768..32767. Each MAC's multiplier takes the
proportional product in the first cycle of a sample and the derivative
product in the second. The difference is registered ahead of the
multiplier, since a 16 by 16 multiply alone takes about 6 ns at the slow
corner. The adder tree sums the eight products of a cycle, and one 34-bit
accumulator, a stage of its own, adds the proportional and derivative sums
of a sample. This gives the same result as eight separate accumulators and
saves about 2,100 cells a lane. The sum is registered at the lane front and
again at the shaper's input.

The sample overflow bit is set when ``x_c[n]`` is 0 or 16383 or when
``y[n]`` saturated.


Deconvolution and energy
------------------------

The shaper applies a moving-window deconvolution with the channel's delay
``M`` (1 to 511) and pole-zero constant ``K`` (unsigned, Q0.16)::

    yd[n]  = y[n-M]        for n >= M, else 0
    d[n]   = y[n] - yd[n]
    A[n]   = A[n-1] + d[n]                  (A[-1] = 0, 26-bit two's complement)
    w[n]   = d[n] + ((K * A[n-1]) >>> 16)   (28-bit)

``A[n]`` is the sum of the last ``M`` values of ``y`` and closes in one
cycle. The delayed sample ``yd[n]`` comes from the shaper's own 512x32
buffer, written at address ``n mod 512`` and read at ``(n-M) mod 512`` in
alternate cycles. The product ``K * A[n-1]`` is pipelined outside the loop.

The energy is the mean of ``w`` over a flat-top gate less its mean over a
baseline gate of the same length ``2^G`` (``G`` from 0 to 7)::

    S = sum of w[n] for n in [FLAT, FLAT + 2^G)  -  sum for n in [BASE, BASE + 2^G)
    E = saturate24(S >>> G)

Both gates must lie inside the window with ``BASE >= M``, and the flat-top
gate must end within ``M`` samples after the pulse's rise. ``BASE`` must
not exceed ``FLAT``, because the rise-time thresholds are formed at sample
``FLAT + 2^G``. The hardware checks none of these.


Rise time
---------

The baseline ``B`` and top ``T`` of the live stream are its means over the
same two gates::

    B = (sum of y[n] over the baseline gate) >>> G
    T = (sum of y[n] over the flat-top gate) >>> G
    t10 = B + (((T - B) * 205) >>> 11)
    t90 = B + (((T - B) * 1843) >>> 11)

They are known at sample ``FLAT + 2^G``. From then on, the rise-time unit
watches the delayed stream ``yd`` that the buffer already delivers, so no
second pass is needed. With ``j10`` the first delayed index ``j = n - M``
(``n >= FLAT + 2^G``) at which ``yd >= t10``, and ``j90`` the first at
which ``yd >= t90``, the rise time is ``R = j90 - j10`` samples, clamped to
0..1023. If either is never found in the pass, ``R`` is 1023. The rise
time is out of band when ``R < RT_MIN`` or ``R > RT_MAX``.


Ballistic-deficit correction
----------------------------

The correction is linear in the rise time, with ``KB`` (signed 16-bit) and
``T0`` (10-bit) per channel::

    f     = KB * (R - T0)                        (27-bit)
    Ecorr = saturate24(E + ((E * f) >>> 20))

so ``Ecorr = E (1 + k (R - T0))`` with ``k = KB / 2^20`` per sample. The
result record carries ``Ecorr``.


Events and records
------------------

Every byte goes out most significant nibble first. Multi-byte fields are
most significant byte first.

Header, 8 bytes:

======  =================================================================
byte    content
======  =================================================================
0       source: ``CHIP_NUMBER``
1       type: bits 7:6 event type (0 normal, 1 trace), bit 5 timestamp
        invalid, bit 4 zero, bits 3:0 record count (normal) or channel
        (trace)
2 - 7   48-bit timestamp of the trigger sample
======  =================================================================

Record, 8 bytes, one per rebuilt channel in channel-list order:

======  =================================================================
byte    content
======  =================================================================
0       channel (bits 2:0)
1       flags: bit 0 rise time out of band, bit 1 overflow, bit 2
        pile-up, bit 3 not calibrated; bits 7:4 zero
2 - 4   corrected energy ``Ecorr``, 24-bit two's complement
5 - 7   bits 23:14 rise time ``R``, bits 13:0 coarse amplitude
======  =================================================================

The event FIFO holds 18 entries of 8 bytes, which is two of the largest
normal events (a header and eight records, 72 bytes). Space for a whole
event is reserved when its window is ready. If the space is not there, the
event is dropped whole, counted in ``DROPPED_EVENTS``, its window is
released and no pass runs for it. A reserved event becomes visible to the
readout only after its last record is written.


Flags
-----

==============  =====================================================
flag            set when
==============  =====================================================
out of band     the record's rise time is outside ``RT_MIN..RT_MAX``
overflow        any sample of the channel in the window is 0 or 16383,
                ``y`` saturated, or ``E`` or ``Ecorr`` saturated
pile-up         as the trigger rules above set it, on every record of
                the event
not calibrated  any bus was not calibrated at any time from the start of
                the event's window to the start of its first pass, on
                every record of the event
==============  =====================================================

A bus is not calibrated from the start of its capture reset (soft or by
``rst_n``) until the next write to ``BUS_CAL``. Because every rebuilt
channel uses all eight sources, one uncalibrated bus flags every record.


Trace events
------------

A trace event carries one channel's raw window for crosstalk calibration.
You arm it in ``TRACE`` with the channel; the next accepted trigger holds a
window as usual but makes a trace event. It does not go through the event
FIFO. It starts once that FIFO is empty and the window is ready, sends its
header (type 1, the channel in bits 3:0, the trigger's timestamp) and then
the 256 words of the window from the channel's bank through the trace-read
port, two words per readout entry, at the pace that ``ro_ready`` allows.
Each word goes out as sample ``2j+1`` then sample ``2j`` (bits 31:0, most
significant first). The window is released after its last word. Triggers
that arrive while a trace is armed and held or in progress are counted as
busy.


Readout
-------

``readout_tx`` receives 64-bit entries (a header, a record or two trace
words) through a 4-entry crossing FIFO and sends each as 16 nibbles on
``ro_data[3:0]``. Besides the event FIFO, up to 6 entries wait in the
readout path: 1 in the event builder's output register, 4 in the crossing
FIFO and 1 in the transmitter. A nibble is transferred on a rising edge of
``ro_clk`` when ``ro_valid`` and ``ro_ready`` are both high. ``ro_data``
and ``ro_valid`` come straight from flip-flops on ``ro_clk``.


SPI and registers
-----------------

The SPI target works in mode 0 (data sampled on the rising edge of
``spi_sclk``, changed on the falling edge), most significant bit first, at
up to 10 MHz. A transfer is framed by ``spi_cs_n`` low:

* write: command 0x02, 16-bit word address, then one or more 32-bit words
  to consecutive addresses;
* read: command 0x03, 16-bit word address, 8 dummy bits, then one or more
  32-bit words from consecutive addresses on ``spi_miso``.

Any other command is ignored until ``spi_cs_n`` rises. ``spi_miso`` is
low outside the read data phase. Each access crosses into the core clock
by a request toggle with a two-stage synchronizer, and the dummy byte gives
800 ns for a read to return. The register map is in the interface
document.


Clocks
------

=================  ============  ==========  =======
clock              port          period      modes
=================  ============  ==========  =======
``core_clk``       ``core_clk``  8.5106 ns   func
``adc0_clk`` to 3  same          10 ns       func
``ro_clk``         ``ro_clk``    20 ns       func
``spi_sclk``       ``spi_sclk``  100 ns      func
``scan_clk``       ``core_clk``  50 ns       shift
=================  ============  ==========  =======

All functional clocks are asynchronous to each other. Setup uncertainty is
3% of each period and hold uncertainty 50 ps, with 5% OCV on cells and
nets. In ``shift`` mode ``test_mode`` and ``scan_en`` are 1, and a
``clock_mux`` in each domain puts it on ``core_clk``.

Each clock has a tree of its own from its pad, built with a skew bound of
0.15 ns. In the release run at commit ``1acadbd`` the trees had these
insertion delays, from the clock's edge at the port to the clock pins,
early to late with the 5% OCV, and skew is the difference:

=====================  ==============  =========  ==============  =========
clock                  slow, ns        skew, ns   fast, ns        skew, ns
=====================  ==============  =========  ==============  =========
``core_clk``           1.655 to 2.208  0.553      0.720 to 0.998  0.278
``core_clk`` (shaper)  0.609 to 0.869  0.260      0.255 to 0.370  0.115
``adc0_clk``           1.249 to 1.604  0.356      0.534 to 0.699  0.165
``adc1_clk``           1.084 to 1.392  0.308      0.449 to 0.574  0.125
``adc2_clk``           1.143 to 1.455  0.311      0.481 to 0.606  0.125
``adc3_clk``           1.408 to 1.776  0.369      0.601 to 0.724  0.122
``ro_clk``             1.158 to 1.408  0.250      0.478 to 0.583  0.105
``spi_sclk``           1.279 to 1.641  0.362      0.563 to 0.714  0.151
``scan_clk``           1.617 to 2.208  0.591      0.701 to 1.000  0.299
=====================  ==============  =========  ==============  =========

The ``core_clk`` and ``scan_clk`` rows are the chip's own registers. The
shaper's row counts from its ``core_clk`` pin, which the chip's tree
reaches earlier than its registers by about that much. ``spi_block`` is
defined on the SPI blocking latch's gate and has no tree. The record
``runs/clock_trees.rst`` has every tree in full.


Resets
------

``rst_n`` is asserted asynchronously and released through a
``reset_sync`` in each domain except SPI.

The SPI shift logic is held in reset while ``rst_n`` is low, while
``spi_cs_n`` is high, or while a blocking latch is set. ``rst_n`` low sets
the latch and ``spi_cs_n`` high clears it. A reset pulse during a transfer
therefore leaves the SPI logic in reset until the host ends the transfer,
and only a new falling ``spi_cs_n`` starts one. The host drives
``spi_cs_n`` low at least half an SCLK period before the first rising
edge. A synchronizer is not used because it would take the first two SCLK
edges of the first transfer, and SCLK is idle between transfers.

Register bits reset one domain alone:

=====================  ==========================================================
soft reset             effect
=====================  ==========================================================
capture ``k``          the capture unit and both sides of its crossing FIFO; the
                       core side is held until the capture side is out of
                       reset; bus ``k`` is marked not calibrated; for adc3 the
                       timestamp is marked invalid
readout                ``readout_tx`` and both sides of its crossing FIFO; the
                       event builder drops the rest of the event being sent and
                       restarts at the next header; a trace event that has
                       started (its header waiting for the event FIFO to
                       empty, or being sent) ends at any time in the reset
                       and its window is released, and one that starts after
                       the reset is sent
event pipeline         ``ring_ctrl`` holds, ``pass_sched``, lanes, shapers and
                       the event builder with its FIFO; capture, timestamp and
                       registers keep running
=====================  ==========================================================

No port accepts a transfer while the logic behind it is in reset:
``ro_valid`` stays low, the capture ignores its bus and the SPI target
ignores SCLK.

In ``shift`` mode every reset comes straight from the ``rst_n`` pin. The
synchronizers, the soft-reset bits, ``spi_cs_n`` and the blocking latch are
bypassed, so no shifted pattern can assert a reset.


Test
----

Every flip-flop is a scan flip-flop. Four chains at the top, balanced
within 10%, take in each shaper's chain. Chain ``k`` enters on
``adc{k}_d[0]`` and leaves on ``ro_data[k]``. Each chain is ordered by
clock tree, with a lockup latch where it passes from one tree to another,
and no chain ends on a synchronizer's first stage. Clock gates are
``sg13g2_slgcp_1`` behind ``clock_gate``, enabled by ``scan_en``. In the
layout signed off at commit ``b173ef7`` each chain holds 2,581 flops, and
chain 1 takes in the shaper's 760.

In revision 1.1 the register of ``TRIG_CTRL`` bit 2, like every register
that 1.1 adds, is stitched into the chains as in 1.0, so the chain lengths
of the test program are those of 1.1's own layout.


Levels
------

===============  =====================================================  =========
level            contents                                               instances
===============  =====================================================  =========
``iwana_dpp``    pad ring, capture, banks, read network, lane fronts,   1
                 events, SPI, readout
``dpp_shaper``   deconvolution, delay buffer, energy, rise time,        LANES
                 correction
===============  =====================================================  =========

The shaper is hardened because it repeats, holds its own SRAM and has a
narrow interface. The crossbars, MACs and adder trees stay soft, so that
the placer can spread them where the 256-bit read network arrives.

Every data and control input and output of the shaper (``smp_*``,
``pass_*``, ``cfg_*``, ``res_*``) is registered at its edge. The clock,
reset and test ports are not.


Pads
----

=====  ====================================================================  =========================
edge   signals                                                               supplies
=====  ====================================================================  =========================
west   ``core_clk``, ``ro_clk``, ``rst_n``, ``scan_en``, ``test_mode``,      1 core pair, 1 I/O pair
       ``adc0_clk``, ``adc0_d[13:0]``
south  ``ts_sync``, ``trig_in``, ``trig_out``, ``adc1_clk``,                 2 core pairs, 1 I/O pair
       ``adc1_d[13:0]``
east   ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,               1 core pair, 1 I/O pair
       ``adc2_clk``, ``adc2_d[13:0]``
north  ``ro_data[3:0]``, ``ro_valid``, ``ro_ready``, ``adc3_clk``,           1 core pair, 1 I/O pair
       ``adc3_d[13:0]``
=====  ====================================================================  =========================

That is 78 signals and 18 supplies, 24, 24, 23 and 25 pads. Outputs use
16 mA pads (``sg13g2_IOPadOut16mA``), because a 4 mA pad takes 8.6 ns into
10 pF and leaves no room in the 12 ns clock-to-out.


Lane count
----------

``LANES`` was set from the first synthesis of the full RTL, at commit
``abce00b``, to the value that brings the chip's total cell count nearest
the plan's 30,000. Both levels were synthesized at the slow corner before
scan insertion (run record of the lane count):

=====  =====================  =====================  ===========
LANES  ``iwana_dpp`` cells    ``dpp_shaper`` cells   total cells
=====  =====================  =====================  ===========
1      44,656                 5,290                  49,946
2      58,173                 5,290 each             68,753
3      72,219                 5,290 each             88,089
=====  =====================  =====================  ===========

One lane is nearest, so ``LANES`` is 1, and the chip holds ten SRAMs. Every
setting is far above the plan's estimate, mainly because each lane front
holds eight 16 by 16 multipliers (about 7,300 cells) and the five crossing
FIFOs and the event FIFO take about 2,300 flip-flops. The per-lane budget
of 1,100 cycles a pass is unchanged at two lanes, which the derivative
sets (see `Two-lane derivative`_). The run record of the lane count gives
the units' shares.
The netlist signed off at commit ``b173ef7`` has 42,136 cells at the top
and 5,290 in the shaper, and 50,866 placed cells once scan, clock trees and
repairs are in (sign-off run at ``b173ef7``).

Unit boundaries
---------------

The top level wires the units together with the signals below. All are on
``core_clk`` unless the table says otherwise, and a pulse is high for one
cycle.

Clocks and resets come from the top level:

=====================  ==================================================================
signal                 meaning
=====================  ==================================================================
``adc_clk[k]``         ``adck_clk`` after its test clock mux
``rst_core_n``         core reset, released by ``reset_sync``
``rst_events_n``       core reset or the event-pipeline soft reset
``rst_adc_n[k]``       on ``adc_clk[k]``: ``rst_n`` or capture ``k``'s soft reset,
                       released by ``reset_sync``
``rst_ro_n``           on the readout clock: ``rst_n`` or the readout soft reset
=====================  ==================================================================

The front end (``adc_capture``, ``cdc_fifo``, ``frame_align``, ``ring_ctrl``,
``window_bank``, ``hit_detect``, ``timestamp``) gives each ready window to
the scheduler as a descriptor of the oldest held window, and of the newer
one while two are held:

=======================  ====  ============================================================
signal                   dir   meaning
=======================  ====  ============================================================
``win_ready``            out   the oldest held window is complete and its hits are known
``win_start[8:0]``       out   its first word address
``win_timestamp[47:0]``  out   the trigger sample's timestamp
``win_ts_invalid``       out   timestamp invalid when the trigger was taken
``win_hits[7:0]``        out   hit channels, channel 6 always set
``win_amp[111:0]``       out   coarse amplitude of channel ``c`` in bits ``14c+13:14c``
``win_pileup``           out   pile-up flag; may still rise until the first pass starts
``win_uncal``            out   not-calibrated flag; may still rise until the first pass
``win_trace``            out   the window is a trace event
``win_trace_chan[2:0]``  out   the trace channel
``win_release``          in    pulse: release the oldest window
``next_ready``           out   two windows are held and the newer one is complete with its
                               hits known
``next_timestamp``       out   the newer window's timestamp, 48 bits
``next_ts_invalid``      out   its timestamp-invalid flag
``next_hits[7:0]``       out   its hit channels
``next_trace``           out   the newer window is a trace event
``next_release``         in    pulse: release the newer window, whose event was dropped;
                               a release of the oldest that is requested or pending at
                               the same time waits until this one is done
``lane_rd_valid``        in    lane read at edge 0 of the read path
``lane_rd_addr[8:0]``    in    its word address
``bank_rd_valid``        out   read data valid at edge 3
``bank_rd_data[255:0]``  out   bank ``c`` in bits ``32c+31:32c``, at edge 3
``trace_rd_req``         in    trace read request, held until acknowledged
``trace_rd_chan[2:0]``   in    bank to read
``trace_rd_addr[8:0]``   in    word address
``trace_rd_ack``         out   pulse: the request was taken
``trace_rd_valid``       out   pulse: ``trace_rd_data`` holds the word
``trace_rd_data[31:0]``  out   the word
``trig_out``             out   to the ``trig_out`` pad
=======================  ====  ============================================================

The scheduler (``pass_sched``) drives the lanes, the shapers and the event
builder. It reserves an event's space as soon as its window is ready, also
while the lanes still run the event before it, and releases a dropped
window at once. The older window's release waits until the newer one's
reservation is answered.

=======================  ============================================================
signal                   meaning
=======================  ============================================================
``ev_req``               pulse: reserve an event with ``ev_nrec[3:0]`` records, header
                         fields ``ev_timestamp[47:0]`` and ``ev_ts_invalid``
``ev_ack``, ``ev_ok``    pulse from the event builder one or more cycles later;
                         ``ev_ok`` high means reserved and the header written, low means
                         dropped and counted
``rec_valid``            pulse: ``rec_data[63:0]`` is the next record of the event
``rec_last``             with ``rec_valid``: the last record, the event becomes visible
``trace_start``          pulse: start a trace event with ``trace_chan[2:0]``,
                         ``trace_addr[8:0]``, ``trace_timestamp[47:0]`` and
                         ``trace_ts_invalid``
``trace_done``           pulse from the event builder after the last trace word
=======================  ============================================================

A record on ``rec_data`` is the 8-byte record with byte 0 in bits 63:56.

The register file drives plain configuration signals and takes counter
increments and status:

===========================  ====  ======================================================
signal                       dir   meaning
===========================  ====  ======================================================
``cfg_chip_number[7:0]``     out   ``CHIP_NUMBER``
``soft_rst_capture[3:0]``    out   ``SOFT_RESET`` bits 3:0
``soft_rst_readout``         out   ``SOFT_RESET`` bit 4
``soft_rst_events``          out   ``SOFT_RESET`` bit 5
``cal_offset[7:0]``          out   offset of bus ``k`` in bits ``2k+1:2k``
``cal_swap[3:0]``            out   pulse: swap request of bus ``k``
``cal_write``                out   pulse: ``BUS_CAL`` was written
``trig_local_en``            out   ``TRIG_CTRL`` bit 0
``trig_ext_en``              out   ``TRIG_CTRL`` bit 1
``trig_accepted_only``       out   ``TRIG_CTRL`` bit 2, from revision 1.1
``trig_thresh[13:0]``        out   ``TRIG_THRESH``
``hit_thresh[13:0]``         out   ``HIT_THRESH``
``pretrig[7:0]``             out   ``PRETRIG``
``gate_base[8:0]``           out   ``GATES`` ``BASE``
``gate_flat[8:0]``           out   ``GATES`` ``FLAT``
``gate_log2[2:0]``           out   ``GATES`` ``G``
``rt_min[9:0]``              out   ``RISE_BAND`` ``RT_MIN``
``rt_max[9:0]``              out   ``RISE_BAND`` ``RT_MAX``
``coef_set``                 out   ``COEF_SET``
``trace_arm``                out   pulse: ``TRACE`` written with bit 0 set
``trace_chan_cfg[2:0]``      out   ``TRACE`` channel
``coef_req``                 out   held until ``coef_ack``: access to coefficient word
                                   ``coef_addr[7:0]``, write when ``coef_we``, data
                                   ``coef_wdata[31:0]``
``coef_ack``                 in    pulse: done; ``coef_rdata[31:0]`` valid with it
``bus_uncal[3:0]``           in    status
``ts_invalid``               in    status
``windows_held[1:0]``        in    status
``trace_busy``               in    trace armed or in progress
``inc_pileup``               in    pulse: count one
``inc_busy``                 in    pulse
``inc_dropped_words``        in    pulse
``inc_dropped_events``       in    pulse
``inc_events``               in    pulse
``inc_missing_words[2:0]``   in    number to add this cycle
``pass_time_valid``          in    pulse: a pass ended, lasting ``pass_time[11:0]`` cycles
                                   from its first bank address to its result record
===========================  ====  ======================================================


Board timing
------------

The constraints time every port at the package pin, against the edge of its
own clock at that clock's pin. The board drives each input like a mid-size
buffer (``sg13g2_buf_4``) and loads each output with 10 pF. The budgets of
the ADC buses and the readout port are the specification's limits. The
others are set here:

===================================  ===  ====================  =======  =======  =====
port                                 dir  reference edge        min, ns  max, ns  mode
===================================  ===  ====================  =======  =======  =====
``spi_mosi``, ``spi_cs_n``           in   falling ``spi_sclk``  0        15       func
``spi_miso``                         out  rising ``spi_sclk``   0        10       func
``trig_out``                         out  rising ``core_clk``   0        1.0      func
``rst_n``, ``ts_sync``, ``trig_in``  in   none                           8.0      func
every other input                    in   rising ``scan_clk``   5        20       shift
every output                         out  rising ``scan_clk``   0        10       shift
===================================  ===  ====================  =======  =======  =====

An input figure is the time after the reference edge at which the input
changes. An output figure is the time the receiver needs before the
reference edge (max) or after it (min).

SPI
   In mode 0 at 10 MHz the host changes ``spi_mosi`` and ``spi_cs_n`` 0 to
   15 ns after a falling SCLK edge (tDI), so the rising edge that samples
   them comes at least 35 ns later. ``spi_miso`` is launched by the falling
   edge and must be valid 10 ns before the next rising edge (tSUO), which
   leaves 40 ns, less the 3 ns of SCLK uncertainty, for the clock tree, the
   flip-flop and the output pad. ``spi_cs_n`` also releases the SPI reset, so
   the same figures bound its recovery before the first rising edge.

``trig_out``
   The board synchronizes ``trig_out``, so it needs only a bound: it changes
   at most 7.5 ns after the rising ``core_clk`` edge at the pin, which keeps
   it inside the core cycle that launched it.

Asynchronous inputs
   ``rst_n``, ``ts_sync`` and ``trig_in`` have no clock. Each path from
   their pins is bounded to 8.0 ns, less than the shortest period, so every
   synchronizer sees an edge within one core cycle of the pin. The pulses of
   at least 30 ns on ``ts_sync`` and ``trig_in`` span more than three core
   cycles, so the synchronizers never miss one.

Scan shift
   At 20 MHz the tester drives every input, ``rst_n`` and the scan inputs on
   ``adc{k}_d[0]`` among them, 5 to 20 ns after the rising ``scan_clk`` edge
   on the ``core_clk`` pin, and strobes every output, the scan outputs on
   ``ro_data[k]`` among them, 10 ns before the next rising edge. The 5 ns
   minimum covers hold into the first flip-flop of each chain. ``test_mode``
   and ``scan_en`` are held at 1.


Outline at RTL freeze
---------------------

The RTL was frozen with one lane, and the outline with it: a core side S
of 1,935.36 um, chosen for 52% utilization of the L at the floorplan stage,
and a die of 2,816 um square, set by the core rather than by the 25
pads of the north edge. The floorplan guide derives both and gives the
places of the memories and the shaper block.


Two-lane derivative
-------------------

Iwana-DPP2 is revision 1.1 with two lanes. Its top module is
``iwana_dpp2``, ``LANES`` is 2, and ``ID`` reads 0x1DA0_0200, which is
major revision 2. It has ``TRIG_CTRL`` bit 2 as revision 1.1 defines it.
Its pads and pad groups, ports, clocks, modes and board budgets are those
of ``iwana_dpp``, and the rest of this plan holds for it except where this
section says otherwise.

The derivative holds eleven SRAMs:

=======================  =====  ===============================
memory                   count  level
=======================  =====  ===============================
512x32 window bank       8      ``iwana_dpp2``
256x32 coefficients      1      ``iwana_dpp2``
512x32 delay buffer      2      one in each ``dpp_shaper``
=======================  =====  ===============================

The two ``dpp_shaper`` blocks are the released shaper layout, placed twice.


Lanes and records
~~~~~~~~~~~~~~~~~

Both lanes start their passes together and issue the same bank addresses,
so one bank read serves both. Each lane front has a transport stage of its
own (224 registers behind a clock gate), and each read-data register at
the banks feeds both stages. An event with ``n`` hit channels takes
``ceil(n/2)`` rounds. When ``n`` is odd, lane 1 stays idle in the last
round and its shaper gets no pass start.

While a round runs, the coefficients of the next round are loaded into the
shadow registers of both lanes through the single port of the coefficient
SRAM, which SPI accesses also use. Lane 0's words are loaded first and then
lane 1's, and both loads end within the round.

The channels of an event are dealt to the lanes in the order of its channel
list (channel 6 first, then the other hit channels in ascending order), so
lane 0 takes the first channel of each round and lane 1 the second. When
both lanes of a round have finished, their records are written to the
event builder's single record port, one a cycle, lane 0's first. The
records of an event therefore keep the order of its channel list, as in
revision 1.0. For example, an event with channels 1, 2, 3 and 6 hit runs
channels 6 and 1 in the first round and 2 and 3 in the second, and its
records leave as 6, 1, 2, 3.


Throughput
~~~~~~~~~~

Each lane keeps the per-pass budget of `Passes`_, and an event of the core
and three segments takes two rounds. The testbench's workload run prints
the figures below. The event rate is 117.5 MHz divided by
``event_period``, because that period also counts the cycles from one
event's last record to the next event's first bank address, which the
event span leaves out.

================  =======================================================  =====  =========================
figure            measured                                                 limit  workload run
================  =======================================================  =====  =========================
``lane_cycles``   longest pass on either lane, from its first bank         1,100  1,046
                  address to its result record
``event_cycles``  longest event of the core and three segments, from the   2,200  2,111
                  first bank address of its first pass to the result
                  record of its last
``event_period``  mean cycles between the first bank addresses of such            2,131
                  events, run back to back
event rate        117.5 MHz / ``event_period``                                    55,138 events/s
================  =======================================================  =====  =========================

The values were read in the workload run of the sign-off bench at commit
``8a285e5``. The testbench sees the chip at its pins alone, so it takes
the first bank address of a pass from the window's end and the
record's header, and it measures ``event_period`` between the result
headers of consecutive events, which in a steady back-to-back run are as
far apart as their first bank addresses.


Sources
~~~~~~~

Release 1.0's RTL stays in ``rtl/`` as released, and revision 1.1 is the
patch ``eco/eco1.patch`` applied to a copy of it (``make eco-src``). The
derivative keeps whole copies of the four files that the patch changes in
``dpp2/rtl/``. Each is revision 1.1's patched file with only the changes
below. Every other file is taken from ``rtl/`` as released, and
``designs/iwana_dpp2.json`` lists them all.

=================  =================  ==============================================
file               revision 1.1 file  changed lines
=================  =================  ==============================================
``iwana_dpp2.sv``  ``iwana_dpp.sv``   title line, module name, ``LANES`` default 2
``reg_file.sv``    ``reg_file.sv``    ``ID`` value 0x1DA0_0200
``hit_detect.sv``  ``hit_detect.sv``  none
``ring_ctrl.sv``   ``ring_ctrl.sv``   none
=================  =================  ==============================================

``make dpp2-sources`` compares the files with revision 1.1's and fails on
any other difference. ``make dpp2-sources-fails`` shows the comparison
failing on a copy with one more changed line. Because ``rtl/`` and the
patch stay as they are, ``make signoff`` still rebuilds 1.0 and 1.1
unchanged, and you can read the derivative's RTL without applying one patch
on top of another. Any later change to these files must give its reason in
its commit message and in this section.


Outline
~~~~~~~

The RTL was frozen at commit ``8a285e5``, once the two-lane testbench
passed, with the sources unchanged since they were added. Its synthesized
top has 55,199 cells, 52,154 of them logic, and the outline was fixed from
that netlist. It follows the method of
1.0 in the floorplan document (section *Core outline*). The cell area is
the top's own at the floorplan stage, before scan insertion. It leaves out
the shapers' cells, which the two shaper blocks' areas already hold.

==================  ==============  ==============================================
quantity            value           from
==================  ==============  ==============================================
standard cells      954,554 um2     floorplan log, top level only, before scan
macros              1,219,027 um2   eight banks, the coefficient memory and two
                                    shaper blocks
cells and macros    2,173,581 um2
L at 52%            4,179,963 um2   2,173,581 / 0.52
S at 52%            2,168.5 um      square root of 9/8 x 4,179,963 um2
S as frozen         2,177.28 um     4,536 sites of 0.48 um and 576 rows of
                                    3.78 um, the first side above 2,168.5 um
                                    that is whole in both (a step of 30.24 um)
notch               725.76 um       1,512 sites by 192 rows
                    square
L area              4,213,821 um2   the square of S less the notch, floorplan
                                    log, 51.6% utilization
die side            3,058 um        2 x (140 + 180 + 120) + 2,177.28, rounded up
                                    to a whole micron
die area            9,351,364 um2   3,058 um square
==================  ==============  ==============================================

The core sets the die, because the 25 pads of the north edge alone would
need 2,650 um.
