Iwana-DPP interface
===================

This document specifies what you see at the chip's ports and registers. The
behaviour behind them is in the specification. All timing figures are at
the package pins, and every output drives 10 pF.

It holds for revisions 1.0 and 1.1. Revision 1.1 is 1.0 with one register
bit added, ``TRIG_CTRL`` bit 2, which limits ``trig_out`` to accepted
triggers, and with the minor revision in ``ID`` raised by one. Ports, pads
and their timing budgets are the same in both. Where a rule holds for one
revision only, the text says so.


Ports
-----

The chip has 78 signal pads and 18 supply pads, 96 in all. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. No pad is
bidirectional or tri-stated.

=====  ================  ====  ===  =======================  ============  ======================================
edge   signal            pads  dir  pad cell                 domain        timing budget
=====  ================  ====  ===  =======================  ============  ======================================
west   ``core_clk``      1     in   ``sg13g2_IOPadIn``       clock         8.5106 ns period (117.5 MHz), 50 ns in
                                                                           shift mode
west   ``ro_clk``        1     in   ``sg13g2_IOPadIn``       clock         20 ns period (50 MHz)
west   ``rst_n``         1     in   ``sg13g2_IOPadIn``       async         low for at least 100 ns
west   ``scan_en``       1     in   ``sg13g2_IOPadIn``       static        0 in func mode, 1 in shift mode
west   ``test_mode``     1     in   ``sg13g2_IOPadIn``       static        0 in func mode, 1 in shift mode
west   ``adc0_clk``      1     in   ``sg13g2_IOPadIn``       clock         10 ns period (100 MHz)
west   ``adc0_d[13:0]``  14    in   ``sg13g2_IOPadIn``       ``adc0_clk``  changes 3.5 to 5.5 ns after a rising
                                                                           ``adc0_clk``
west   ``VDD``           1     -    ``sg13g2_IOPadVdd``      -             core supply, 1.2 V
west   ``VSS``           1     -    ``sg13g2_IOPadVss``      -             core ground
west   ``IOVDD``         1     -    ``sg13g2_IOPadIOVdd``    -             I/O supply, 3.3 V
west   ``IOVSS``         1     -    ``sg13g2_IOPadIOVss``    -             I/O ground
south  ``ts_sync``       1     in   ``sg13g2_IOPadIn``       async         high and low for at least 30 ns each
south  ``trig_in``       1     in   ``sg13g2_IOPadIn``       async         high and low for at least 30 ns each
south  ``trig_out``      1     out  ``sg13g2_IOPadOut16mA``  ``core_clk``  asynchronous to the board, high for
                                                                           272 ns
south  ``adc1_clk``      1     in   ``sg13g2_IOPadIn``       clock         10 ns period (100 MHz)
south  ``adc1_d[13:0]``  14    in   ``sg13g2_IOPadIn``       ``adc1_clk``  changes 3.5 to 5.5 ns after a rising
                                                                           ``adc1_clk``
south  ``VDD``           2     -    ``sg13g2_IOPadVdd``      -             core supply, 1.2 V
south  ``VSS``           2     -    ``sg13g2_IOPadVss``      -             core ground
south  ``IOVDD``         1     -    ``sg13g2_IOPadIOVdd``    -             I/O supply, 3.3 V
south  ``IOVSS``         1     -    ``sg13g2_IOPadIOVss``    -             I/O ground
east   ``spi_sclk``      1     in   ``sg13g2_IOPadIn``       clock         100 ns period at least (10 MHz)
east   ``spi_cs_n``      1     in   ``sg13g2_IOPadIn``       ``spi_sclk``  see `SPI timing`_
east   ``spi_mosi``      1     in   ``sg13g2_IOPadIn``       ``spi_sclk``  see `SPI timing`_
east   ``spi_miso``      1     out  ``sg13g2_IOPadOut16mA``  ``spi_sclk``  see `SPI timing`_
east   ``adc2_clk``      1     in   ``sg13g2_IOPadIn``       clock         10 ns period (100 MHz)
east   ``adc2_d[13:0]``  14    in   ``sg13g2_IOPadIn``       ``adc2_clk``  changes 3.5 to 5.5 ns after a rising
                                                                           ``adc2_clk``
east   ``VDD``           1     -    ``sg13g2_IOPadVdd``      -             core supply, 1.2 V
east   ``VSS``           1     -    ``sg13g2_IOPadVss``      -             core ground
east   ``IOVDD``         1     -    ``sg13g2_IOPadIOVdd``    -             I/O supply, 3.3 V
east   ``IOVSS``         1     -    ``sg13g2_IOPadIOVss``    -             I/O ground
north  ``ro_data[3:0]``  4     out  ``sg13g2_IOPadOut16mA``  ``ro_clk``    changes 0 to 12 ns after a rising
                                                                           ``ro_clk``
north  ``ro_valid``      1     out  ``sg13g2_IOPadOut16mA``  ``ro_clk``    changes 0 to 12 ns after a rising
                                                                           ``ro_clk``
north  ``ro_ready``      1     in   ``sg13g2_IOPadIn``       ``ro_clk``    changes 2 to 9 ns after a rising
                                                                           ``ro_clk``
north  ``adc3_clk``      1     in   ``sg13g2_IOPadIn``       clock         10 ns period (100 MHz)
north  ``adc3_d[13:0]``  14    in   ``sg13g2_IOPadIn``       ``adc3_clk``  changes 3.5 to 5.5 ns after a rising
                                                                           ``adc3_clk``
north  ``VDD``           1     -    ``sg13g2_IOPadVdd``      -             core supply, 1.2 V
north  ``VSS``           1     -    ``sg13g2_IOPadVss``      -             core ground
north  ``IOVDD``         1     -    ``sg13g2_IOPadIOVdd``    -             I/O supply, 3.3 V
north  ``IOVSS``         1     -    ``sg13g2_IOPadIOVss``    -             I/O ground
=====  ================  ====  ===  =======================  ============  ======================================

That is 24 pads on the west edge, 24 on the south, 23 on the east and 25 on
the north. The order of the pads along each edge is given in the pad and
bonding table that comes with the layout.

Sign-off's power analysis gives 61.3 mW at 1.2 V and 25 C for the
testbench's workload, about 51 mA at the core voltage (sign-off run at
commit ``b173ef7``). The floorplan guide breaks it down. The same run
timed every port against the budgets of the table at the slow, typical and
fast corners and found no negative slack. Its IR-drop check left the I/O
supply out.

The four clocks of the ADC buses, ``core_clk``, ``ro_clk`` and ``spi_sclk``
are asynchronous to each other. ``rst_n`` is asserted asynchronously and
released in each domain through its own synchronizer. ``ts_sync`` and
``trig_in`` pass through two-stage synchronizers on ``core_clk``, and only
their rising edges count. ``trig_out`` comes from a flip-flop on
``core_clk`` and must be synchronized on the board. Which triggers it
marks is given under `Trigger output`_.

In shift mode the same pads serve the scan chains:

================  ===============================================
port              use in shift mode
================  ===============================================
``core_clk``      ``scan_clk``, 50 ns period, clocks every domain
``test_mode``     held at 1
``scan_en``       held at 1
``rst_n``         held at 1; low resets every domain at once
``adc{k}_d[0]``   scan input of chain ``k`` (0 to 3)
``ro_data[k]``    scan output of chain ``k``
================  ===============================================

The shift-mode input and output delays are given with the board timing in
the specification.


ADC buses
---------

Each bus carries two channels, one 14-bit word on every rising edge of its
forwarded clock, alternating channel A and channel B:

=====  ============  ==============  ===========  ===========
bus    clock         data            channel A    channel B
=====  ============  ==============  ===========  ===========
adc0   ``adc0_clk``  ``adc0_d``      0            1
adc1   ``adc1_clk``  ``adc1_d``      2            3
adc2   ``adc2_clk``  ``adc2_d``      4            5
adc3   ``adc3_clk``  ``adc3_d``      6 (core)     7 (pulser)
=====  ============  ==============  ===========  ===========

A word is an unsigned 14-bit code, bit 13 most significant. The codes 0 and
16383 are the ends of the ADC's range and mark the sample as overflowed.
The bus has no frame marker. The capture unit takes the first word after
its reset as channel A, so after every reset of a capture you must check
the order of the two channels with the test pulser and correct it with the
swap request in ``BUS_CAL``, as the integration notes describe under
*Power-up and calibration*. The same register delays a bus by 0 to 3 samples to
remove the start spread between buses.

The capture never stalls the ADC. A word that finds the crossing FIFO full
is dropped and counted in ``MISSING_WORDS``.


SPI
---

The SPI target works in mode 0 (SCLK idle low, data sampled on the rising
edge and changed on the falling edge), most significant bit first. A
transfer starts with the falling edge of ``spi_cs_n`` and ends with its
rising edge. Its first byte is the command:

========  ================================================================
command   bits on ``spi_mosi`` after the command byte
========  ================================================================
0x02      write: 16-bit word address ``A``, then 32-bit words for ``A``,
          ``A+1`` and so on, as many as you send
0x03      read: 16-bit word address ``A``, 8 dummy bits, then don't-care
          bits while ``spi_miso`` carries the words of ``A``, ``A+1`` and
          so on, as many as you clock
other     ignored until ``spi_cs_n`` rises
========  ================================================================

A write takes 24 + 32n SCLK cycles and a read 32 + 32n. The address
increments by one after every word and wraps from 0xFFFF to 0x0000.

In a write, each word is written when the rising SCLK edge that samples its
bit 0 has been seen, and it is carried out in the core within 800 ns of
that edge, even if ``spi_cs_n`` rises right after it. A word cut short by
``spi_cs_n`` rising is discarded.

In a read, the address is complete at the 24th rising edge and the core
returns the word within 800 ns. Bit 31 of the word at ``A`` appears on
``spi_miso`` after the falling edge that follows the 32nd rising edge, so
the host samples it on the 33rd. Each further word follows without a gap.
A read returns the value the register held in the core cycle in which the
request was served. ``spi_miso`` is low outside the read data phase and
during any other transfer.

::

    spi_cs_n    ‾‾‾\_____________________________________________________________ ...
    spi_mosi        | 0x03     | A[15:0]     | dummy     | don't care
    spi_miso    _______________________________________| D[31:0] of A | of A+1 ...
    SCLK cycle        1 to 8     9 to 24       25 to 32    33 to 64       65 to 96

SPI timing
~~~~~~~~~~

======  ========================================================  =========  ===  ====
symbol  parameter                                                 min        max  unit
======  ========================================================  =========  ===  ====
tSCLK   SCLK period                                               100             ns
tHIGH   SCLK high                                                 45              ns
tLOW    SCLK low                                                  45              ns
tCSS    ``spi_cs_n`` falling to the first rising SCLK             tSCLK / 2       ns
tCSH    last rising SCLK to ``spi_cs_n`` rising                   tSCLK / 2       ns
tCSW    ``spi_cs_n`` high between transfers                       100             ns
tDI     ``spi_mosi`` change after a falling SCLK                  0          15   ns
tSUO    ``spi_miso`` valid before a rising SCLK                   10              ns
tHO     ``spi_miso`` hold after a rising SCLK                     0               ns
tRS     ``rst_n`` rising to ``spi_cs_n`` falling                  50              ns
======  ========================================================  =========  ===  ====

``spi_cs_n`` resets the SPI shift logic while it is high, so it must be low
at least half an SCLK period before the first rising edge (tCSS), which is
50 ns at 10 MHz. If ``spi_cs_n`` is low when ``rst_n`` rises, the SPI target
ignores the rest of that transfer.


Readout
-------

The chip sends 64-bit entries as 16 nibbles on ``ro_data[3:0]``, bits 63:60
first. A nibble is transferred on a rising edge of ``ro_clk`` at which
``ro_valid`` and ``ro_ready`` are both high.

* The chip raises ``ro_valid`` whenever it has a nibble, without waiting
  for ``ro_ready``. Once ``ro_valid`` is high, it stays high and
  ``ro_data`` holds the nibble until the nibble is transferred. The only
  exception is a readout reset, which takes ``ro_valid`` low at once.
* The host may raise and lower ``ro_ready`` at any edge, whether or not
  ``ro_valid`` is high.
* Ignore ``ro_data`` while ``ro_valid`` is low.
* ``ro_valid`` can drop between any two entries, also inside an event.
  Count nibbles to find the entries, never time.

With ``ro_ready`` held high the port moves 4 bits per ``ro_clk`` cycle
(25 Mbyte/s). An event with the core and three hit segments takes 80
nibbles, or 1.6 us. If the host holds ``ro_ready`` low for long, the event
FIFO fills and new events are dropped whole and counted. Part of an event
is lost only through a reset.

==========  ==========================================================  ====  ====  ====
symbol      parameter                                                   min   max   unit
==========  ==========================================================  ====  ====  ====
tRO         ``ro_clk`` period                                           20          ns
tCO         ``ro_data``, ``ro_valid`` after a rising ``ro_clk``, 10 pF  0     12    ns
tRDY        ``ro_ready`` change after a rising ``ro_clk``               2     9     ns
==========  ==========================================================  ====  ====  ====


Events on ro_data
-----------------

Events leave in the order of their triggers. A normal event is a header
entry followed by one record entry for each rebuilt channel (1 to 8). A
trace event is a header entry followed by 128 entries, each holding two
words of the window. Bytes go out most significant nibble first and
multi-byte fields most significant byte first, so entry bit 63 is the first
bit on ``ro_data[3]``.

Header:

=======  =======  ============================================================
bits     nibbles  content
=======  =======  ============================================================
63:56    0-1      source, ``CHIP_NUMBER``
55:54    2        event type: 0 normal, 1 trace (2 and 3 are never sent)
53       2        timestamp invalid
52       2        0
51:48    3        record count (normal, 1 to 8) or channel (trace, 0 to 7)
47:0     4-15     timestamp of the trigger sample, in 20 ns samples
=======  =======  ============================================================

Record, in channel-list order (channel 6 first, then the other hit channels
in ascending order):

=======  =======  ============================================================
bits     nibbles  content
=======  =======  ============================================================
63:56    0-1      channel in bits 58:56, bits 63:59 are 0
55:48    2-3      flags: bit 48 rise time out of band, bit 49 overflow,
                  bit 50 pile-up, bit 51 not calibrated, bits 55:52 are 0
47:24    4-9      corrected energy ``Ecorr``, 24-bit two's complement
23:14    10-12    rise time ``R`` in samples, 0 to 1023
13:0     12-15    coarse amplitude, 0 to 16383
=======  =======  ============================================================

Trace data entry ``i`` (0 to 127) holds window words ``2i`` (bits 63:32) and
``2i+1`` (bits 31:0). Window word ``j`` holds window samples ``2j+1`` (its
bits 31:16) and ``2j`` (bits 15:0), each a 14-bit code with two leading
zero bits. Window sample 0 is the oldest, and the trigger sample is window
sample ``2 PRETRIG + (t mod 2)`` for a trigger at sample ``t``.

Trace events do not pass through the event FIFO, so ``EVENTS`` does not
count them.

For example, a normal event from chip 0x2A with two records and timestamp
0x0000_0001_2345 starts with the nibbles ``2 A 0 2 0 0 0 0 0 0 0 1 2 3 4
5``. A record for channel 6 with the pile-up flag, ``Ecorr`` 8000, ``R`` 45
and coarse amplitude 1200 is ``0 6 0 4 0 0 1 F 4 0 0 B 4 4 B 0``.


Trigger output
--------------

``trig_out`` is high for 32 core cycles (272 ns) after a local trigger,
that is a threshold crossing on the core channel. A local trigger during a
pulse restarts the 32 cycles. External triggers on ``trig_in`` never drive
``trig_out``, in either revision.

Which local triggers start or restart a pulse depends on ``TRIG_CTRL``
bit 2, which exists from revision 1.1:

========  ==========  ================================================
revision  bit 2       local triggers that start or restart a pulse
========  ==========  ================================================
1.0       reads 0     every one, accepted or refused
1.1       0 (reset)   every one, accepted or refused, exactly as in 1.0
1.1       1           accepted ones only
========  ==========  ================================================

A trigger is accepted when it holds a window, and otherwise refused as
pile-up or busy under the trigger rules of the specification, section
*Window banks and the ring*. The acceptance is decided in the core cycle in
which the local trigger is taken, so an accepted trigger's pulse starts in
the same cycle at either value of bit 2. At bit 2 = 1 a refused trigger
leaves a running pulse alone, and the pulse ends on its own count. Accepted
triggers lie at least 512 samples apart, so at bit 2 = 1 every pulse marks
exactly one local trigger that was given a window, and pulses never merge.

Where a local trigger meets a register write, an external trigger or a
reset, the outcome is listed under `Concurrent requests`_.


Resets
------

``rst_n`` resets the whole chip. Bits of ``SOFT_RESET`` reset one domain
alone, which stays in reset while its bit is 1. No port accepts a transfer
while the logic behind it is in reset: ``ro_valid`` stays low and
``ro_ready`` is ignored, a capture ignores its bus, and the SPI target
ignores SCLK.

==============  ==============================================  ==============================================
reset           while it is asserted                            when it ends
==============  ==============================================  ==============================================
``rst_n``       every domain is in reset; the SPI target        each domain leaves reset on the second or third
                ignores SCLK and ``spi_miso`` is low; a         edge of its own clock after ``rst_n`` rises;
                transfer in progress is lost                    registers hold their reset values, every bus
                                                                is not calibrated and the timestamp is invalid;
                                                                the SPI target stays in reset until
                                                                ``spi_cs_n`` has been high, and only a new
                                                                falling ``spi_cs_n`` starts a transfer
capture ``k``   bus ``k`` is ignored and both sides of its      the first word is taken as channel A; the bus
                crossing FIFO are cleared; its two channels     joins the next frame for which it has a word,
                are zero in every frame and no missing word     within one word of the others; it stays not
                is counted; ``STATUS`` shows bus ``k`` not      calibrated until the next ``BUS_CAL`` write;
                calibrated; for adc3 the timestamp is           for adc3 the timestamp stays invalid until the
                marked invalid and local triggers stop          next ``ts_sync``; triggers count as busy until
                                                                ``PRETRIG`` words have been written
readout         ``ro_valid`` is low; the readout FIFO is        the first nibble sent is the first nibble of a
                cleared; the rest of the event being sent is    header; a trace that starts after the reset is
                dropped, and a trace that has started (its      sent
                header waiting for the event FIFO to empty, or
                being sent) ends at any time in the reset and
                releases its window; whole events wait in the
                event FIFO
event           every window is released and no pass runs; the  counters count again from 0; the 512-sample
pipeline        event FIFO is emptied, a trace arm is cleared   rule starts afresh; triggers count as busy
                and the counters are held at 0; triggers are    until ``PRETRIG`` words have been written
                neither accepted nor counted; capture,
                timestamp, registers and SPI run on; the
                readout finishes the entry it is sending,
                sends the entries in its FIFO (4 at most) and
                then idles
==============  ==============================================  ==============================================

When a bus comes out of a capture reset, the step from zero samples to its
baseline looks like a pulse to the hit filter for four samples. Triggers
count as busy for the first ``PRETRIG`` words, so keep ``PRETRIG`` at 2 or
more.

An event-pipeline reset alone can cut an event off in the middle of
``ro_data``. Set the readout bit in the same ``SOFT_RESET`` write whenever
the readout may be busy, so that the host sees whole events only. The
soft-reset bits are released through the domain's own synchronizer, so the
cycle in which a capture comes out of reset, and with it the A/B order of
its bus, is not under your control.


Concurrent requests
-------------------

Where two requests can meet on one address or resource, the outcome is as
follows. A register write takes effect in the core cycle after it is
carried out. Logic that samples the register in the same cycle sees the
old value.

======================  ================================  =====================================================
resource                requests                          outcome
======================  ================================  =====================================================
bank port               lane read, capture write and      lane read first, then capture write, then trace read.
                        trace read in one cycle           A lane read is never delayed. A capture write waits
                                                          at most one cycle in the shared 2-entry write queue.
                                                          A trace read waits until no write is pending. The
                                                          three never meet on one word, because the writer
                                                          skips held windows and reads address held windows
                                                          only.
coefficient SRAM        SPI access and lane loads         lane loads first; the SPI access is served within
                                                          800 ns. A word written during a pass is taken old
                                                          or new, depending on whether the scheduler loaded
                                                          it before or after the write. To change a set
                                                          safely, write the other set and switch
                                                          ``COEF_SET``, which takes effect at the next event.
``COEF_SET``            write and an event's passes       an event takes the set once, when its first
                                                          coefficient load starts, and keeps it for all its
                                                          passes; trace events use no coefficients
event FIFO and readout  normal events and a trace event   a trace starts only when the event FIFO is empty
                                                          and its window is ready; normal events wait while a
                                                          trace is sent
event FIFO              ready window and full FIFO        the event is dropped whole and counted in
                                                          ``DROPPED_EVENTS``, and its window is released
window ring             trigger and two held windows      the trigger counts as busy; frames are dropped at
                                                          the banks and counted in ``DROPPED_WORDS``
triggers                local and external trigger at     one trigger
                        one sample
triggers                local trigger on the even sample  two triggers, taken one after the other in
                        and external trigger on the odd   consecutive core cycles, the local one first
                        sample of one frame
``trig_out`` (1.1)      ``TRIG_CTRL`` write and a local   the trigger is judged with the old value of bit 2;
                        trigger in one core cycle         the new value applies from the next cycle. Bit 0 acts
                                                          one cycle earlier, where the sample is filtered, so a
                                                          write that clears it in the cycle before the trigger
                                                          is taken still lets the trigger through, judged with
                                                          the new bit 2
``trig_out`` (1.1)      local and external trigger at     one trigger; at bit 2 = 1 it starts a pulse only
                        one sample                        if it is accepted
``trig_out`` (1.1)      local trigger on the even sample  the local one's acceptance alone decides, also when
                        and external trigger on the odd   the external one that follows is accepted; the
                        sample of one frame               external one never starts a pulse
``trig_out`` (1.1)      local trigger and a running       at bit 2 = 0 the 32 cycles restart; at bit 2 = 1
                        pulse                             they restart only if the trigger is accepted, and
                                                          otherwise the pulse ends on its own count
``trig_out`` (1.1)      first local trigger after         after ``rst_n`` bit 2 is 0, so the trigger pulses
                        ``rst_n``                         as in 1.0
``trig_out`` (1.1)      local trigger and the event-      the reset leaves ``TRIG_CTRL`` as it is. While the
                        pipeline reset                    pipeline is held in reset, every trigger is
                                                          refused (and not counted), and after the release
                                                          it counts as busy until ``PRETRIG`` words have
                                                          been written. At bit 2 = 1 no pulse comes in that
                                                          time, at bit 2 = 0 every local trigger pulses
timestamp               ``ts_sync`` and a trigger in      the frame after the synchronized edge has
                        one frame                         timestamp 0 at its first sample; a trigger takes
                                                          the count of its own sample
counter                 increment and a clearing write    the write wins in that cycle and the increment is
                        in one cycle                      lost; a write to a counter clears it, whatever the
                                                          data
counter                 increment and an SPI read in      the read returns the value before the increment
                        one cycle
``TRACE``               arming write and a trace that is  the write does not arm while ``TRACE`` reads 1, also
                        armed, held or in progress        in the cycle in which the trace ends, and the trace
                                                          keeps the channel it was armed with; arm again once
                                                          bit 0 reads 0. The event-pipeline reset cancels an
                                                          armed trace
``BUS_CAL``             write and traffic on the bus      the offset and the swap act on the bus within
                                                          100 ns; a window that spans the write is not
                                                          flagged, so write ``BUS_CAL`` only while no window
                                                          is held
SPI                     two transfers                     never overlap; each access is finished before the
                                                          next is requested, and ordering is that of the
                                                          transfers
SPI and soft resets     SPI access and any soft reset     served; registers, the coefficient SRAM and the SPI
                                                          target are in no soft-reset domain
SPI and ``rst_n``       transfer while ``rst_n`` is low   ignored; a transfer that spans the rising ``rst_n``
                        or spans its rise                 stays ignored until ``spi_cs_n`` rises
======================  ================================  =====================================================

``PRETRIG`` is taken when a trigger is accepted, ``CHIP_NUMBER`` when the
header is written, and ``GATES`` and ``RISE_BAND`` at the start of each
pass. Thresholds act from the next sample. Change these only while no window
is held if every record of an event must use the same settings.


Registers
---------

Registers are 32-bit words at 16-bit word addresses, reached through the
SPI target. Bits not listed read 0 and ignore writes. Addresses that are not
listed read 0 and ignore writes.

=============  ==================  ======  ===========  ==============================================
address        name                access  reset        content
=============  ==================  ======  ===========  ==============================================
0x0000         ``ID``              RO      see below    bits 31:16 design code 0x1DA0, bits 15:8
                                                        major and bits 7:0 minor revision
0x0001         ``CHIP_NUMBER``     RW      0            bits 7:0, the header's source byte
0x0002         ``SOFT_RESET``      RW      0            bits 3:0 capture 0-3, bit 4 readout, bit 5
                                                        event pipeline; a domain is held in reset
                                                        while its bit is 1
0x0003         ``BUS_CAL``         RW      0            for bus k: bits 4k+1:4k sample offset (0-3),
                                                        bit 4k+2 swap request (write 1, reads 0); any
                                                        write marks every bus that is out of reset
                                                        calibrated
0x0004         ``TRIG_CTRL``       RW      0            bit 0 local trigger enable, bit 1 external
                                                        trigger enable, bit 2 ``trig_out`` for
                                                        accepted triggers only (from revision 1.1)
0x0005         ``TRIG_THRESH``     RW      0x0100       bits 13:0, core-channel trigger threshold
0x0006         ``HIT_THRESH``      RW      0x0080       bits 13:0, hit threshold
0x0007         ``PRETRIG``         RW      64           bits 7:0, pre-trigger length in words
                                                        (0 to 224)
0x0008         ``GATES``           RW      see below    bits 8:0 ``BASE``, bits 17:9 ``FLAT``, bits
                                                        20:18 ``G``
0x0009         ``RISE_BAND``       RW      0x000F_FC00  bits 9:0 ``RT_MIN``, bits 19:10 ``RT_MAX``
0x000A         ``COEF_SET``        RW      0            bit 0, the coefficient set that the next event
                                                        uses
0x000B         ``TRACE``           RW      0            bit 0 arm (write 1; reads 1 while armed or in
                                                        progress), bits 3:1 channel
0x000C         ``STATUS``          RO      -            bits 3:0 bus k not calibrated, bit 4 timestamp
                                                        invalid, bits 6:5 windows held
0x0010         ``PILEUP``          RC      0            triggers inside 512 samples of the last
                                                        accepted one
0x0011         ``BUSY``            RC      0            triggers refused for want of a window
0x0012         ``DROPPED_WORDS``   RC      0            frames dropped at the banks
0x0013         ``DROPPED_EVENTS``  RC      0            events dropped whole for want of FIFO space
0x0014         ``EVENTS``          RC      0            events for which space was reserved in the
                                                        event FIFO, counted at the reservation
0x0015         ``MISSING_WORDS``   RC      0            words missing from a bus at the frame aligner,
                                                        or dropped at a full crossing FIFO
0x0016         ``LANE_CYCLES``     RC      0            the longest pass since the last clear, in core
                                                        cycles from its first bank address to its
                                                        result record
0x0100-0x01FF  coefficients        RW      -            the 256 words of the coefficient SRAM
=============  ==================  ======  ===========  ==============================================

``GATES`` resets to ``BASE`` 32, ``FLAT`` 320, ``G`` 5.

``ID`` reads 0x1DA0_0100 in revision 1.0, 0x1DA0_0101 in revision 1.1 and
0x1DA0_0200 in the two-lane derivative Iwana-DPP2, so software can tell them
apart. The derivative has revision 1.1's ``TRIG_CTRL`` bit 2. In revision 1.0, ``TRIG_CTRL`` bit 2
reads 0 and ignores writes, like any bit that is not listed. Its effect on
``trig_out`` is given under `Trigger output`_.

Counters (RC) are 16 bits, stop at 65535, and are cleared by any write and
by the event-pipeline reset.


Coefficient SRAM
----------------

Set ``s`` (0 or 1) starts at SRAM word ``128 s``:

==================  ===========================================================
word in the set     content
==================  ===========================================================
``8 c + k``         bits 15:0 ``P[c][(c+k) mod 8]``, bits 31:16 ``D[c][(c+k) mod 8]``
``64 + 2 c``        bits 8:0 ``M`` of channel ``c``, bits 31:16 ``K``
``65 + 2 c``        bits 9:0 ``T0`` of channel ``c``, bits 31:16 ``KB``
==================  ===========================================================

The rows are stored in MAC order, so the ``k``-th word of row ``c`` is the
coefficient for MAC ``k``.
