Iwana-DPP design review
=======================

Before any design work, the plan was reviewed by reading it against the
requirements and working concrete cases through it step by step: area and
pad counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. The
budgets were recomputed from the kit's Liberty and LEF files. Only faults
that could be shown with a failing case were kept.

Rows R1 to R15 came from the first read of the plan and rows S1 to S6 from
a second read. Every failing case held against the plan as it then stood,
and every fix in the first table below is now part of the specification.
Row E1 reads the change of revision 1.1, ``TRIG_CTRL`` bit 2, against the
same trigger rules. Rows D1 to D7, in a table of their own near the end,
read the plan of the two-lane derivative Iwana-DPP2, rows G1 to G6 its
speed grade at 133.3 MHz, and rows M1 to M4 the change that reserves each
event's space when its window is ready, in revision 1.1, the derivative and
the grade. A serious fault breaks the
function or the chip, a minor one costs margin or area.

The testbench has three runs. ``workload`` holds the sustained event rate
and also covers the stalled readout, all eight channels hit, overflowing
samples and coefficient writes during passes. ``align`` covers the staggered
bus starts, the calibration from trace events, ``ts_sync`` against every
ADC clock, the traces with a throttled readout and each capture reset.
``resets`` covers the trigger rules with Poisson and back-to-back triggers,
the readout, event-pipeline and ``rst_n`` resets, and the SPI transfers
around them. The testbench of revision 1.1 adds the run ``trigout``, which
covers ``trig_out`` at both values of ``TRIG_CTRL`` bit 2 and the outcomes
that the interface document lists for it under *Concurrent requests*. The
derivative's testbench has these four runs at two lanes and adds the run
``lanes``. It covers events of 1, 3, 4 and 8 channels, whose records are
checked against the model in channel-list order, coefficient-set switches
and writes during passes, a stalled readout, an event-pipeline reset in the
second round of an event and a trace whose trigger comes during the rounds
of the event before it. The runs ``reserve`` and ``pretrig0``, in all three
chips, cover an event dropped while the lanes run the one before it and
triggers at ``PRETRIG`` 0 around a window's release. Each row names the
runs that cover it.

===  ========  ==========================================  ==========================================  ==============================
id   severity  failing case                                fix                                         covered by
===  ========  ==========================================  ==========================================  ==============================
R1   serious   Window holds. A trigger holds its window    A trigger less than 512 samples after the   Testbench runs resets and
               until its passes end, 2,200 cycles after    last accepted one is no new event and sets  workload.
               the window fills, and a second trigger 12   pile-up. With two windows held, frames are
               us later holds the other half. No word is   dropped and counted, triggers count as
               then free for 336 samples, and a third      busy and the crossing FIFOs never stall.
               trigger accepted just after the first       After a release or a capture reset, a
               release takes 98 stale samples into its     trigger is accepted only once ``PRETRIG``
               baseline. At 50 kHz that is about one       new words are written.
               trigger in five.
R2   serious   ``ts_sync`` set the A/B phase of each bus.  The A/B order comes from each capture's     Testbench run align.
               It cannot be timed against four unrelated   own reset and the swap request. The start
               ADC clocks, so near an ``adc1_clk`` edge    spread between buses is measured with the
               it resolves a word early or late, and       test pulser and removed by the sample
               channels 2 and 3 trade places from one      offset (see S2). ``ts_sync`` only clears
               sync to the next. A static swap bit cannot  the timestamp.
               follow that.
R3   serious   Trace events. A trace is at least 7,232     A trace bypasses the event FIFO. It starts  Testbench runs align (traces
               bits. An event FIFO that takes one whole    once that FIFO is empty, streams its        with a throttled readout) and
               needs about 0.5 mm2 of flip-flops, close    window from the bank at the pace            workload (stalled readout).
               to the whole cell budget, and a smaller     ``ro_ready`` allows and releases the
               FIFO drops every trace, so the crosstalk    window after the last word. The event FIFO
               matrix can never be measured.               holds two 72-byte events.
R4   serious   Power grid. The SRAM supply pins are        The rotated banks get a macro grid of       The flow's unconnected-supply
               Metal4 stripes. In the north arm (R90 and   vertical TopMetal1 straps with via stacks   check at every landing.
               R270) they run parallel to the horizontal   down to Metal4, and ``VDDARRAY!`` is        Sign-off grid, macros and ir
               Metal5 straps, so banks 0, 1, 6 and 7 get   joined to ``VDD``.                          checks.
               no supply connection and ``VDDARRAY!``
               floats.
R5   serious   Reset of one domain alone. A capture reset  Each soft reset clears both pointers of     Testbench runs align (capture
               takes the FIFO's write pointer from 5 to 0  every crossing FIFO it touches, and the     resets) and resets (readout
               while the read pointer stays at 5. The      side that stays up is held until the other  and event-pipeline resets).
               core side then reads 11 stale entries into  is out of reset. A capture reset marks the
               two banks and puts them out of step with    bus not calibrated until ``BUS_CAL`` is
               the other six. A readout reset does the     written (see S4). The readout restarts at
               same to the readout FIFO and breaks the     the next header.
               event framing.
R6   serious   First SPI access after ``rst_n``. SCLK is   The SPI shift logic is reset by ``rst_n``   Testbench run resets.
               idle between transfers, so a reset          low or ``spi_cs_n`` high and released by
               synchronizer on SCLK uses up the first two  the falling ``spi_cs_n``, with a recovery
               edges of the first transfer, which is then  check to the first rising SCLK (see S6).
               decoded two bits off.
R7   serious   Die size. Bond pads and the seal-ring       The die is at least 2.65 mm square. At      Floorplan stage with the pad
               offset add 140 um a side to the 180 um I/O  RTL freeze the larger core sets it at       ring placed, and the floorplan
               cells, so a 2.4 mm die has room for 22      2.816 mm.                                   check in CI.
               pads an edge against the 25 of the north
               edge.
R8   serious   Scan shift. The soft-reset bits, the reset  With ``test_mode`` high, every reset comes  Scan shift simulation through
               synchronizers and the SPI reset from        straight from the ``rst_n`` pin.            every chain with random
               ``spi_cs_n`` sit in the chains or on pins                                               patterns.
               that a pattern drives, so shifting asserts
               domain resets and breaks the chains.
R9   minor     Registering every input of the shaper       Only ``smp_*``, ``pass_*``, ``cfg_*`` and   Shaper sign-off run and scan
               would register ``scan_en``, ``test_mode``   ``res_*`` are registered at the shaper's    shift simulation.
               and ``rst_n`` too.                          edge.
R10  minor     The SRAM address, data and enable pins      The flow adds hold delay on those pins and  Sign-off hold at both corners.
               need 0.85 to 1.38 ns of hold at the slow    keeps room for its cells.
               corner, and the address register sits
               right at the pins.
R11  minor     The north arm held 417 um of strips and a   At the frozen outline the arm is 646 um     Floorplan check in CI.
               170 um capture band in 590 um, which left   deep, and its banks leave a 210.8 um band   Sign-off placement and macros
               3.7 um for halos.                           to the north. The placer puts the adc3      checks.
                                                           capture's pad registers there and most of
                                                           the rest at the arm's mouth.
R12  minor     A 4 mA output pad takes 8.6 ns into 10 pF,  Outputs use 16 mA pads.                     Sign-off timing of ``ro_data``
               which leaves about 0.2 ns of the 12 ns                                                  and ``ro_valid`` at both
               clock-to-out.                                                                           corners.
R13  minor     The empty notch is 590 um square, and the   Density was checked with the notch empty    Sign-off drc with density.
               kit's density rules ask for 25% of Activ    first. Every window over it failed, at 11%
               and of each metal in every 800 um window.   of Activ and of Metal1 in the worst, so
                                                           the notch takes the kit's floating fill,
                                                           and the layout guide says so.
R14  minor     The SRAM stage of the read path leaves      The figure is corrected, and the read-data  Bank latency measured on the
               about 1.1 ns for the wire, not 1.3 ns,      registers sit against the SRAM pins.        routed, extracted chip.
               once a scan flip-flop's setup is counted.
R15  minor     A 16 by 16 multiply takes about 6 ns at     The difference is registered ahead of the   Placed timing of the trial
               the slow corner, so the derivative          multiplier, and the accumulate has a stage  netlist at the slow corner.
               subtraction and the accumulate cannot       of its own.
               share its stage.
S1   serious   Each bus wrote its own banks. Because the   One ring pointer serves all eight banks,    Testbench runs resets and
               buses have no common phase, one writer      and the frame aligner writes every bank     align.
               could reach a held window a frame before    from the same frame in the same cycle.
               another, so at a release the writers of
               different banks diverged by 256 words and
               rebuilt channels mixed two windows.
S2   serious   A capture that comes out of reset on a B    The swap request discards exactly one       Testbench run align.
               word pairs each B sample with the next A    word, so the pairing changes without skew.
               sample. The swap bit exchanges the          The offset has one-sample resolution and
               channels but leaves them one sample apart,  is applied in the capture unit before
               and an offset with word resolution moves    packing.
               in steps of two samples, so the skew
               cannot be removed.
S3   serious   An event with an earlier pulse among its    The 512-sample rule is measured from the    Testbench run resets.
               pre-trigger samples gets a wrong energy     last accepted trigger. Any trigger,
               and no pile-up flag, when the earlier       accepted, refused as pile-up or busy, that
               trigger was refused or the 512-sample rule  lies inside a held window sets that
               was measured from a trigger that never      event's pile-up flag.
               held a window.
S4   serious   After one capture is reset, only its own    The not-calibrated flag is set on every     Testbench run align.
               two channels were flagged. Every rebuilt    record of any event whose window was taken
               channel uses all eight sources, so the      while any bus was not calibrated.
               records of the other channels used its
               uncalibrated data without a flag.
S5   serious   A reset of the adc3 capture interrupts the  The header's type byte has a                Testbench run align.
               core channel and moves it by up to one      timestamp-invalid bit, set by an adc3
               word against the timestamp, and nothing in  capture reset and cleared by ``ts_sync``.
               the data shows it.
S6   serious   ``rst_n`` rising while ``spi_cs_n`` is low  A blocking latch, set by ``rst_n`` low and  Testbench run resets.
               releases the SPI logic in the middle of a   cleared by ``spi_cs_n`` high, holds the
               transfer, so the rest of the transfer is    SPI logic in reset until the transfer
               decoded as a new command and can write a    ends.
               register.
E1   minor     ``trig_out`` for accepted triggers (1.1).   None. At bit 2 = 1 ``trig_out`` marks the   Testbench run trigout of
               With ``TRIG_CTRL`` bit 2 = 1, while the     triggers that hold a window, and these      revision 1.1.
               event pipeline is held in reset and until   hold none. ``TRIG_CTRL`` is in no
               ``PRETRIG`` words are written after its     soft-reset domain, so the pulses return
               release, every local trigger is refused     with the first accepted trigger. The write
               and ``trig_out`` stays low, although the    follows the register rule of the interface
               core channel crosses its threshold. A       document. Both outcomes are listed there
               ``TRIG_CTRL`` write in the cycle of a       under *Concurrent requests*.
               local trigger applies only from the next
               trigger on.
===  ========  ==========================================  ==========================================  ==============================

The sign-off runs of both levels at commit ``b173ef7`` passed the three
testbench runs and every sign-off check that the last column names, with
timing at the slow, typical and fast corners. The project's own checks on
their output passed as well: scan shift through every chain, the bank read
latency (worst read-data slack 1.088 ns) and the SPI resets in shift mode
(run record of the fill). The floorplan check passed on the placement of
both levels in the flow run that made that layout. The placed timing of
the trial netlist (R15) belongs to the plan's trial and was not run again.
Row E1's run belongs to the sign-off of revision 1.1, whose result is in
the run record of the ECO.


Rows D1 to D7 below read the plan of the two-lane derivative Iwana-DPP2,
which is revision 1.1 with ``LANES`` set to 2, in the same way. The last
column names the check that covers each row, not its result.

===  ========  ==========================================  ==========================================  ==============================
id   severity  failing case                                fix                                         covered by
===  ========  ==========================================  ==========================================  ==============================
D1   serious   Record order. An event with channels 6, 1,  Records keep the order of the channel       Testbench run lanes of the
               2 and 3 runs 6 and 1 in round one and 2     list, channel 6 first and then ascending.   derivative, which checks the
               and 3 in round two, and the scheduler       Once both lanes of a round have finished,   record order against the model
               writes lane 0's record and then lane 1's    their records are written one a cycle in    for events of 1, 3, 4 and 8
               through the event builder's one record      lane order.                                 channels.
               port, so the records leave as 6, 1, 2, 3.
               The plan ordered them by channel number
               (1, 2, 3, 6), so a testbench written from
               it fails on every event with a segment
               hit, and an RTL change to match would
               break the 1.0 record format.
D2   serious   Outline estimate. The 1.11 mm2 of the       S comes from the top's own cell area at     Floorplan log at the RTL
               two-lane synthesis already holds both       the floorplan stage plus eight banks, the   freeze (51.6% of the L at S =
               shapers' cells, and the plan added both     coefficient SRAM and two shaper blocks,     2,177.28 um) and the floorplan
               shaper blocks again as macros. That gave    about 0.97 + 1.22 mm2. That puts S near     check in CI, which holds the
               an S of 2.245 mm, an outline that starts    2.17 mm and the die near 3.05 mm.           outline.
               at 48.7% utilization instead of 52%.
D3   serious   ``trig_out`` setup. In 1.0 its output path  The ``trig_out`` register is placed near    Sign-off port timing of
               is the worst at +0.264 ns, with the         its pad, on an early branch of the core     ``trig_out`` at the slow
               register's clock arriving at 1.976 ns over  clock tree. A stronger output pad is the    corner on the derivative's
               a 1,935 um core. At 0.65 to 0.9 ns of       fallback.                                   routed, extracted layout.
               insertion delay per mm of core side, a                                                  Floorplan check
               2,170 um core and a larger tree add 0.15                                                trig_out_register.
               to 0.3 ns, which leaves the slack near
               zero or below at the slow corner.
D4   serious   Transport stage. The plan had one           Both lanes' transport registers are held    Floorplan check
               transport stage for both lanes, but each    in one region at the inner corner, so each  transport_region, global
               lane front holds its own ``transport_q``    read wire runs once and branches at its     routing with no overflow, and
               (224 flops) and clock gate, so at two       end.                                        the bank-read latency check of
               lanes each read-data register feeds two.                                                five stages for every bank and
               Placed apart, the two sets double the long                                              both lanes.
               read wires through the channel mouths,
               where 1.0 was routed with no Metal4 left.
D5   minor     The event span from first address to last   The testbench also prints                   Testbench run workload of the
               record leaves out about 33 cycles an event  ``event_period``, the mean cycles between   derivative.
               (window reserve, the first round's          consecutive events' first addresses in a
               coefficient loads, release guard), so       back-to-back run, and the event rate is
               2,200 cycles alone means about 52,600       computed from it.
               events/s, not 53,400.
D6   minor     The bring-up procedure of the integration   The integration notes accept 0x1DA0_0200    The derivative's
               notes stops on any ``ID`` other than        for the derivative and state that it has    control-output check, which
               0x1DA0_0100 or 0x1DA0_0101, and ties        bit 2.                                      reads the new ``ID``.
               ``TRIG_CTRL`` bit 2 to revision 1.1.
D7   minor     The farthest read-data registers (banks 0   The derivative's floorplan guide gives the  Bank-read slack table of both
               and 3) lie about 1.5 to 1.65 mm from the    measured distances.                         lanes on the routed layout.
               inner corner, not 1.4 mm, and the channel
               mouths of banks 0/1 and 2/3 about 1 mm
               from it. The 1.0 transport stage had at
               least 5.2 ns of slack, so timing still
               holds.
===  ========  ==========================================  ==========================================  ==============================


Rows G1 to G6 read the plan of the speed grade ``iwana_dpp2_133``, the
derivative with its core clock at 7.5 ns. G6 was not found by reading the
plan but by the grade's first sign-off run.

===  ========  ==========================================  ==========================================  ==============================
id   severity  failing case                                fix                                         covered by
===  ========  ==========================================  ==========================================  ==============================
G1   serious   Back-to-back spacing. The model spaces the  The model takes the spacing, and the        Testbench run workload of the
               back-to-back events 800 samples apart,      grade's cases use 700 samples (1,867        grade, its ``FIGURE`` lines.
               2,133 cycles at 7.5 ns, so no pair is       cycles).
               close enough for the event-period figure.
G2   serious   ``ID`` in the cases. The model writes       The model also takes the revision, and      Every bench run of the grade,
               0x1DA0_0200 into every ``ID`` read, and     2.0's cases come out unchanged at its       and the byte-for-byte check of
               the grade reads 0x1DA0_0201.                defaults.                                   both case sets.
G3   minor     ``trig_out`` length. 32 cycles are 240 ns   37 cycles (277.5 ns), set by a parameter    Testbench run trigout of the
               at 7.5 ns, less than the interface's        of ``hit_detect``.                          grade, and the sources check.
               272 ns.
G4   minor     Crossing bounds. At 7.5 ns the readout      Every crossing and asynchronous input is    Sign-off timing of the grade's
               FIFO's write pointer can step on two        bounded to 7.0 ns in the grade's SDC and    functional mode, and the
               consecutive core edges, so an 8.0 ns bound  in the hand-off's board budgets.            read-back of its budgets.
               lets ``ro_clk`` see a pointer two words
               ahead.
G5   minor     ``trig_out`` fallbacks. A later branch      The fallbacks are an earlier branch and     Sign-off port timing of
               costs the output one for one, and the       the 30 mA pad, and the register's input     ``trig_out``.
               30 mA pad gains little.                     path is timed with its clock lead.
G6   serious   Pulse length in the testbench. Its trigout  The testbench takes the length as           ``make dpp2_133-sources``,
               run matched each pulse to its planned       ``+trig_pulse_cycles`` (32 when absent),    ``make dpp2-bench-release``,
               triggers as exactly 32 cycles, so the       and every run of the grade passes 37.       both ``trigout-length-fails``
               grade's 37-cycle pulses failed it, and the                                              targets, and the grade's
               netlist simulations, coverage and mutants                                               sign-off.
               stopped on it.
===  ========  ==========================================  ==========================================  ==============================

===  ========  ==========================================  ==========================================  ==============================
id   severity  failing case                                fix                                         covered by
===  ========  ==========================================  ==========================================  ==============================
M1   serious   Reservation behind the passes. With the     The ring also describes the newer window,   Testbench run reserve, and
               readout stalled, a second event whose       and the scheduler reserves its space when   ``make dpp2-mend-fails``,
               window is ready while the lanes run the     it is ready, during the older event's       ``dpp2_133-mend-fails`` and
               first is reserved only after the first's    passes, and releases a dropped window at    ``eco-mend-fails`` on release
               passes. Two windows stay held for about     once.                                       2.2's RTL.
               3,000 cycles, every trigger is busy and
               every frame is dropped.
M2   serious   ``PRETRIG`` 0 after a release. The fresh-   The term holds only for ``PRETRIG`` above   Testbench run pretrig0, and
               word term holds while the count is at most  0, wherever the count is cleared.           the same three targets.
               ``PRETRIG``, so a trigger between a
               release and the next written frame is
               busy.
M3   serious   Drop after the release. If the newer        The older window's release waits for a      Testbench run reserve for the
               window's reservation is answered after the  pending answer, and the ring takes a drop   drop during the passes. No run
               older window is released, the drop finds    ahead of a release in the same cycle.       answers a reservation in the
               the newer window as the oldest.                                                         cycles of the older event's
                                                                                                       last record.
M4   minor     Frames during the answer. The reservation   None: while two complete windows are held   Testbench run reserve, which
               is answered about 6 core cycles after the   the ring rule drops the frame.              accepts ``DROPPED_WORDS`` 0
               window is ready, and a frame in that time                                               or 1.
               finds two windows held and is dropped.
===  ========  ==========================================  ==========================================  ==============================
