Chip mutants: tests at the ports for the survivors
==================================================

The chip's sign-off configuration draws 30 mutants over all modules and 20
more in control logic, and runs the chip's testbench against each. Its last
run left nine survivors: four of the 'all' draw (1, 9, 13, 23) and five of
the control draw (91, 92, 93, 94, 107). The check passed, but three of the
survivors change behaviour that the specification states and that the
testbench did not check. The testbench now checks it at the chip's ports,
and catches all three. The other six cannot be reached at the ports: each
changes a value that no output uses, or only in states that the rest of the
design never enters. The RTL and the sign-off configuration are unchanged.
The runs below were made with ``signoff run signoff/iwana_dpp.toml`` at
6 threads.


What the new tests check
------------------------

**Survivor 1**, ``timestamp.sv:48``, inverts ``frame_valid`` as the enable
of ``frame_ts``. The count is then loaded in the cycles between frames, and
a trigger takes the count of the frame after its own, so every timestamp is
2 too high. The testbench learns the offset between timestamps and samples
from its calibration traces and again after each ``ts_sync``, so a constant
shift went unseen. The interface document's table of concurrent requests
says that when ``ts_sync`` and a trigger fall in one frame, the frame after
the synchronized edge has timestamp 0 at its first sample, and a trigger
takes the count of its own sample. Both inputs go through two-stage
synchronizers on ``core_clk``. After its capture resets, the align run now
raises ``ts_sync`` and then ``trig_in`` in the same core clock period, 1 ns
and 2 ns after an edge. It does this five times, one sample later in the
frames each time, with a trace of the core channel armed. The trace window
starts ``PRETRIG`` words before the trigger's word, so the samples of the
window fix the trigger's sample, at the newest sample of its frame. The
testbench then requires the timestamp to be 1 (the trigger is in the frame
after the edge) or the old count of that sample (the trigger is in a frame
before it). The run gives 1 four times and the old count once. The mutant
gives 3 in the same four trials, and the run fails.

**Survivor 94**, ``reg_file.sv:205``, clears bit 14 of the increment of
``BUSY`` (counter 1 of ``counter_q``), so the count falls from 16,383 to 0.
The interface says that counters are 16 bits and stop at 65,535, and that a
trigger that arrives while a trace is held counts as busy. The align run now
ends with a trace held by the stalled readout (``ro_ready`` low). It then
sends 16,500 ``trig_in`` pulses 80 ns apart, each 40 ns high and 40 ns low,
which is more than the 30 ns that the interface asks for. That is two frames
per pulse, so each rising edge is one trigger. The pulses start 700 samples
after the trace's trigger, so none is a pile-up. The testbench reads
``PILEUP`` 0 and ``BUSY`` 16,500. The mutant reads 116. These pulses add
1.3 ms of simulated time to the run.

**Survivor 107**, ``adc_capture.sv:171``, drops the reset of ``slot_q`` on
bus 3. After a reset, packing starts again at the slot where it stopped.
``pack_q`` is reset, so the first word written to the FIFO has zero samples
in the slots that were not filled, and a channel-B word can be taken as
channel A. The calibration after every reset hid the shift. The interface
says that the first word after a capture reset is taken as channel A. The
specification says that a bus joins the frames with its first word, and
that a bus in reset or not yet joined gives zero samples, so a word comes
whole. The resets run now ends with four restarts from ``rst_n``. In each
one, the ADC clocks stay stopped through the reset while ``CHIP_NUMBER``,
``PRETRIG`` 0, ``TRIG_CTRL`` 1 and a trace of channel 6 are written. The
clocks then run for 1,300 to 1,303 adc3 edges, one more each time, so the
four restarts begin at every count of words mod 4. The core bus's first
word steps the core channel up from zero and triggers at once. With
``PRETRIG`` 0 the window starts with that word, so every sample of the
trace must be one that the ADC drove (none is 0), and the window must be
512 consecutive samples of one channel of the bus. The mutant puts a zero at
sample 0 of the window in two of the four restarts.

The testbench keeps the portable forms that the ``design`` check asks for
(14 of 14 items pass). It keeps 131,072 samples of history instead of
32,768, so that it can still check the trace that is read after the burst
of ``BUSY``. It also measures a trace's time-out from the later of arming
and the readout's release. The new steps are opcodes 0x17 to 0x1A of
``model/program.py``. ``model/make_cases.py`` writes them, and the align and
resets cases were generated again (``tests/cases/README.rst``). The workload
case is unchanged, so the power run is unchanged too.


Figures
-------

Before, the mutants run of a clean export of commit ``b917d72``
(``build/h-mutants/mutants-before``, 651 s). Its RTL, testbench and cases
are those of commit ``4c693b6``, and the chip's last sign-off run
(``build/signoff/iwana_dpp``) printed the same two lines:

::

    pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    pass control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

After, the mutants run of the work tree on top of commit ``b917d72``
(``build/h-mutants/mutants``, 607 s):

::

    pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Survivor 1 is caught by the align run, survivor 94 by the align run and
survivor 107 by the resets run. The design and bench run of the same work
tree passes all three runs. Their run times are 16.5 s (align), 11.7 s
(resets) and 8.8 s (workload), 37 s in all, against 34 s before, and
``design.json`` now states 39 s. The coverage run of the same work tree
passes with the same figures as before: 99.052% of lines (1,463 of 1,477)
and 96.248% of branches (590 of 613).


Survivors that no test at the ports can reach
---------------------------------------------

**9**, the clock gate of ``w_q`` in the shaper's deconvolution held
enabled. ``w_q`` loads ``sum[28:3]`` on a clock that ``strobe4`` enables
(``shaper_deconv.sv:139-149``). Its only reader is ``shaper_energy``
(``dpp_shaper.sv:306, 336``), which adds or subtracts ``w`` only in cycles
of ``strobe5`` (``shaper_energy.sv:57-69``; in the clear cycle it takes 0).
``strobe5`` is ``strobe4`` one cycle later (``dpp_shaper.sv:172``,
``strobe_q <= {strobe_q[4:1], accept}``). So in every cycle in which it is
read, ``w_q`` holds the value loaded at the edge that ended the ``strobe4``
cycle, in both designs. The mutant's extra loads are never read.

**13**, ``frame_data`` never reset. The aligner loads ``frame_data`` in
every cycle in which it pops, and ``frame_valid``, which is reset, follows
the pop (``frame_align.sv:84-96``). Only two places read ``frame_data``, and
both do so under ``frame_valid``. The ring's write-queue entries are clocked
on ``push = frame_valid && ...`` (``ring_ctrl.sv:138, 141-160``). The hit
filter's registers are on a clock that ``frame_valid`` enables
(``hit_detect.sv:51-56, 82-90``), and its difference at line 64 reaches them
only through that clock. After any reset, ``frame_data`` is therefore read
only after a pop has written it.

**23**, ``A_REN`` of bank 5's SRAM held high during writes
(``sram_512x32.sv:16-17``). The macro's model then writes the new word
through to ``A_DOUT``. A read's word is on ``A_DOUT`` from its SRAM edge
(edge 2), and ``rd_data`` takes it at edge 3 (``window_bank.sv:31-49,
62-68``). No other SRAM edge falls between the two. The data is used only in
the cycle after edge 3, on ``bank_rd_valid`` or ``trace_rd_valid``
(``ring_ctrl.sv:217-232``, ``lane_front.sv:63, 125-135``,
``event_builder.sv:352-360``). A write-through changes ``A_DOUT`` and
``rd_data`` only in cycles in which nothing reads them. The rule that sets
aside unused reads did not decide this mutant, so it stays a survivor.

**91**, ``trace_pend_q`` stuck at 0 in the branch at
``event_builder.sv:306``, in the logic of ``trace_abort_q``. That branch
needs ``!trace_run_q && !ro_link_up``. Without it, ``trace_abort_q`` falls
through to branches that cannot change it in that state: ``trace_begin``
needs ``ro_link_up`` (line 282), and both ``trace_end`` (line 285) and the
setting branch (lines 316-317) need ``trace_run_q``. The mutant is
equivalent, but its proof did not finish within its minute.

**92**, ``trace_move`` without ``!trace_abort_q``
(``event_builder.sv:284``). ``trace_abort_q`` is set one cycle after
``ro_link_up`` falls during a trace (lines 316-317). It ends at
``trace_end`` as soon as the outstanding read is back (line 286). A trace
read waits only for a lane read or a queued write (``ring_ctrl.sv:207``) and
returns three cycles later, so this takes a few cycles. ``ro_link_up``
(lines 107-111) stays low until the readout soft reset has been released
through two reset synchronizers (``iwana_dpp.sv:406-420``). The register bit
is cleared only by the next SPI write, at least 5.6 us later. ``rst_n`` and
the event-pipeline reset reset the event builder itself. So in every cycle
with ``trace_abort_q`` high, ``ro_link_up`` is low, and the mutant's extra
``trace_move`` can do only one thing. It cannot load the output register,
because ``!ro_link_up`` comes first (line 261). It cannot start a read,
because that needs ``!trace_abort_q`` (line 342). It cannot end the trace
sooner, because a full pair implies ``rd_wait_q`` low (lines 342-357), so
``trace_end`` comes in that cycle anyway. All it does is clear
``pair_full_q``, which ``trace_begin`` clears (lines 335-339) before any
later trace reads it.

**93**, ``trace_count_q`` never reset (``event_builder.sv:325-327``).
``trace_begin`` clears it (line 336) in the cycle before ``trace_run_q``
rises (lines 309-310). It is read in the read-issue condition and in
``trace_end`` (lines 285, 342-343), both under ``trace_run_q``. It is also
read in ``trace_rd_addr`` (line 372). The banks use that address for an
access only with ``bank_trace_valid``, which comes from a granted request
of a running trace (``ring_ctrl.sv:207-214``, ``window_bank.sv:38-47``).
Otherwise a bank's address register takes it with ``enable_q`` low, on an
idle SRAM.


Iwana-DPP2, the two-lane derivative
-----------------------------------

The derivative's configuration draws its own 30 mutants over all modules
and 20 in control logic, and runs the derivative's testbench against each
(``make dpp2-mutants``). Its run left six survivors with neither a test
nor a reason: 11, 13 and 23 of the 'all' draw and 93, 95 and 97 of the
control draw. No test at the chip's ports can reach any of them. Each
changes a value only in cycles in which nothing reads it, so every output
is the same for every input, and each stays a survivor with the reason
below. Five of them are the derivative's copies of 1.0's survivors (11 of
1.0's 9, 13 of 13, 23 of 23, 93 of 92, 95 of 93). Their reasons were
checked again on the derivative's RTL, whose ``ring_ctrl.sv``,
``hit_detect.sv`` and ``iwana_dpp2.sv`` are its own files under
``dpp2/rtl``. Survivor 97 comes with the second lane. The RTL and the
sign-off configuration are unchanged, and no case was added for these
mutants.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 36

   * - mutant
     - change, as the mutants run gives it
     - before / after
     - reason
   * - 11 (all)
     - ``rtl/clock_gate.sv:10``: ``g_lane[0].u_shaper.strobe_q[4]`` stuck
       at 1 at pin ``GATE`` of ``u_deconv.u_gate_w``
     - survived without a reason / survives, with the reason below
     - ``w_q``'s extra loads are never read
   * - 13 (all)
     - ``rtl/frame_align.sv:84``: ``u_align.frame_data`` is never reset
     - survived without a reason / survives, with the reason below
     - read only under ``frame_valid``, after a pop has written it
   * - 23 (all)
     - ``rtl/sram_512x32.sv:17``: ``write`` stuck at 0 in ``~write``
       (bank 5's ``A_REN`` high during writes)
     - survived without a reason / survives, with the reason below
     - the write-through reaches ``rd_data`` only in cycles that nothing
       reads
   * - 93 (control)
     - ``rtl/event_builder.sv:284``: ``!trace_abort_q`` stuck at 1 in
       ``trace_move``
     - survived without a reason / survives, with the reason below
     - the extra moves come only while ``ro_link_up`` is low
   * - 95 (control)
     - ``rtl/event_builder.sv:325``: ``u_events.trace_count_q`` is never
       reset
     - survived without a reason / survives, with the reason below
     - read only while a trace runs, which clears it first
   * - 97 (control)
     - ``rtl/lane_front.sv:188``: ``dp_busy && !first_q`` stuck at 1 in
       ``g_lane[1].u_lane.coef_load``
     - survived without a reason / survives, with the reason below
     - six more swaps before the first used product, an even number


Why no test reaches them
~~~~~~~~~~~~~~~~~~~~~~~~

**11**, the clock gate of ``w_q`` in lane 0's shaper held enabled. ``w_q``
loads ``sum[28:3]`` on a clock that ``strobe4`` enables
(``shaper_deconv.sv:139-149``). Its only reader is ``shaper_energy``
(``dpp_shaper.sv:306, 336``), which adds or subtracts ``w`` only on a
clock that ``strobe5 || clear`` enables, and takes 0 in the clear cycle
(``shaper_energy.sv:56-70``). ``strobe5`` is ``strobe4`` one cycle later
(``dpp_shaper.sv:172``). So in every cycle in which it is read, ``w_q``
holds the value loaded at the edge that ended the ``strobe4`` cycle, in
both designs.

**13**, ``frame_data`` never reset. The aligner loads ``frame_data`` in
every cycle in which it pops, and ``frame_valid``, which is reset, is that
pop one cycle later (``frame_align.sv:84-96``). Two places read
``frame_data``, and both do so under ``frame_valid``. The ring's
write-queue entries are clocked on ``push = frame_valid && ...``
(``dpp2/rtl/ring_ctrl.sv:139, 143-163``). The hit filter's frame registers
are on a clock that ``frame_valid`` enables (``dpp2/rtl/hit_detect.sv:53-58,
84-95``), and the difference at line 66 reaches a register only through
that clock. After any reset, ``frame_data`` is therefore read only after a
pop has written it.

**23**, ``A_REN`` of bank 5's SRAM held high during writes
(``sram_512x32.sv:16-17``), so the macro's model writes a written word
through to ``A_DOUT``. A read at edge 0 loads the bank's pin registers at
edge 1 (``window_bank.sv:31-49``), the SRAM puts the word on ``A_DOUT`` at
edge 2, and ``rd_data`` takes it at edge 3 (``window_bank.sv:62-68``). No
SRAM edge falls between the two, and at the read's own edge ``A_WEN`` is
low: a lane read goes ahead of a write, and a trace read is granted only
with the write queue empty (``dpp2/rtl/ring_ctrl.sv:208``). Both lane
fronts and the event builder use ``rd_data`` only in the cycle after edge
3, on ``bank_rd_valid`` or ``trace_rd_valid`` (``dpp2/rtl/ring_ctrl.sv:219-233``,
``lane_front.sv:63, 123-136``, ``event_builder.sv:352-362``). A
write-through changes ``A_DOUT`` and ``rd_data`` only in cycles in which
nothing reads them.

**93**, ``trace_move`` without ``!trace_abort_q``. ``trace_abort_q`` is
set one cycle after ``ro_link_up`` falls during a trace
(``event_builder.sv:316-317``) and ends at ``trace_end`` once no read is
outstanding (line 286). An outstanding trace read is granted in the first
cycle with neither a lane read nor a queued write
(``dpp2/rtl/ring_ctrl.sv:208``). Lane reads come at most one in four
cycles (``pass_sched.sv:255``), frames at most one in four
(``frame_align.sv:28, 73-81``), and the queue writes a frame in every
cycle without a lane read, so the grant comes within a few cycles and the
word three cycles later. ``ro_link_up`` (lines 107-111) stays low until
the readout soft reset is released and has passed two reset synchronizers
(``dpp2/rtl/iwana_dpp2.sv:405-423``), and only a further SPI write clears
that bit, a transfer of 56 SCLK periods, 5.6 us at 10 MHz. ``rst_n`` and
the event-pipeline reset reset the event builder itself. So in every cycle
with ``trace_abort_q`` high, ``ro_link_up`` is low. The mutant's extra
``trace_move`` cannot load the output register, because ``!ro_link_up``
comes first (line 261), and cannot start a read, which needs
``!trace_abort_q`` (line 342). A full pair implies ``rd_wait_q`` low
(lines 342-361), so ``trace_end`` comes in the same cycle in both designs.
All the mutant does is clear ``pair_full_q``, which ``trace_begin`` clears
again (lines 335-339) before a later trace reads it.

**95**, ``trace_count_q`` never reset (``event_builder.sv:325-327``).
``trace_begin`` clears it (line 336) at the edge at which ``trace_run_q``
rises (lines 309-310), and nothing else raises ``trace_run_q``. It is read
in the read-issue condition and in ``trace_end`` (lines 285, 342-343),
both under ``trace_run_q``, and in ``trace_rd_addr`` (line 372). The banks
use that address for an access only with ``bank_trace_valid``, which needs
a request of a running trace granted by the ring
(``dpp2/rtl/ring_ctrl.sv:208-215``, ``window_bank.sv:38-47``). Otherwise a
bank's address register takes it with ``enable_q`` low, and the SRAM stays
idle.

**97**, ``coef_load`` of lane 1's front stuck at 1, so its active
coefficients swap in every cycle instead of only while a word is in the
MAC after the pass's first sample (``lane_front.sv:188-205``). A pass start
loads both registers from the shadow words, so the two designs differ only
between a pass start and the first product that is used. The scheduler
raises ``pass_start`` at the edge at which it enters ``ISSUE``
(``pass_sched.sv:376-397``), sends the first bank address in the next
cycle and one every four cycles after it (line 255), and a lane read goes
ahead of any write or trace read at the banks (``window_bank.sv:38-47``,
``dpp2/rtl/ring_ctrl.sv:208``). With the pass start in cycle p, the first
word is taken in cycle p+4 (``lane_front.sv:63``, three stages after the
address, ``dpp2/rtl/ring_ctrl.sv:219-231``), its first sample is in step 0
in cycle p+6, and ``first_q`` falls after that cycle (lines 97-101). The
good design swaps first at the end of cycle p+7, and the mutant at the end
of every cycle from p+1 on, six swaps more, so both hold the same pair from
cycle p+7 on. The words come every four cycles, so ``dp_busy`` stays high
until the last sample has left the MAC, and both designs swap in every
cycle of that time. The one product that differs is made at the end of
cycle p+6. ``tree_sum`` restarts at step 2 in cycle p+8 (lines 236-241),
so that product reaches ``smp_data`` only in cycle p+9, with ``smp_valid``
low, and the shaper takes ``smp_data`` only with ``smp_valid``
(``dpp_shaper.sv:77-78, 151, 216-223``). Between passes the mutant keeps
swapping with the MAC's clock stopped, and the next pass start loads the
registers again. In a round without a channel for lane 1, its front gets
no pass start and takes no word.


Figures
~~~~~~~

Before, the mutants run of the testbench and cases as committed at
``58b416b`` (528 s at 4 threads):

::

    pass all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

After, the mutants run of the work tree on top of ``2dd160c``, whose
testbench drives each ADC word with the falling clock edge and whose align
run sends its ``BUSY`` burst every 60 ns (444 s at 4 threads):

::

    pass all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Every mutant has the same verdict in both runs, and each caught one is
caught by the same run as before. The six survivors above are the same in
both. The coverage run of the same work tree gives the figures of before,
99.526% of lines (1,470 of 1,477) and 97.553% of branches (598 of 613),
with the same lines and branches left uncovered.


Survivor 104 and the ring's own testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's sign-off run at commit ``b28a00f`` left a seventh
survivor, number 104 of the control draw:

::

    104,control,survived,,"dpp2/rtl/ring_ctrl.sv:351: '!drop_req' stuck at 1 in 'release_req && !busy_cycle && !drop_req', in the logic of u_ring.release_now"
    pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The ring takes a drop of the newer window ahead of a release of the
oldest. A request that arrives in a busy cycle (a frame, a trigger or the
end of a hit interval) waits as pending until a free cycle, and a release
that is requested while a drop is requested or pending waits until the
drop is done. The mutant removes that wait. When a release and a pending
drop meet in a free cycle, both act at once: the head moves past the
older window, so the dropped window becomes the oldest held window, and
the writer moves beside it. The drop was still requested in that cycle,
so the release stays pending and frees the dropped window in the next
free cycle. The ring is empty afterwards in both designs, but in the
cycle between, ``win_timestamp``, ``win_start`` and ``win_hits`` describe
the dropped window, and the writer goes on from another word.

The chip's testbench can hardly reach this timing from the pins, and it
would not see it there. The scheduler sends ``win_release`` two cycles
after ``next_release`` at the earliest, because ``release_hold`` in
``pass_sched.sv`` holds the release while the drop is sent. The drop must
therefore still be pending after two busy cycles, which needs the newer
event's reservation refused in a frame cycle, a trigger in the next cycle
and the older event's last record already done. Even then the scheduler
would not act on the wrong window, because ``win_ready`` is low while the
release is pending.

``tests/ring_drop_tb.sv`` tests ``ring_ctrl`` alone. It sends a frame
every 4 cycles with ``PRETRIG`` 16 and external triggers 300 frames apart,
and models the hit detector, which ends each hit interval 31 frames after
``hit_start``. In each case it first holds two complete windows with their
hits known. After a drop it requires one window held, ``next_ready`` low
and the oldest window's timestamp, hits and first word unchanged, and
after the last release no window held. A monitor fails the run if
``windows_held`` ever falls by two in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - case
     - requests
     - ring as committed
     - with mutant 104
   * - drop alone
     - ``next_release`` in a free cycle, ``win_release`` three frames later
     - 2, 1, 0 windows, the older one kept
     - the same
   * - release alone
     - ``win_release`` in a free cycle, and again three frames later
     - 2, 1, 0 windows, the newer one the oldest
     - the same
   * - release behind a pending drop
     - ``next_release`` in a frame cycle, ``win_release`` in the next
       cycle with a trigger, which is refused as busy
     - 2, 1, 0 windows, the older one kept
     - the dropped window shown as the oldest
   * - both in a frame cycle
     - both pulses in one frame cycle
     - 2, 1, 0 windows, the older one kept
     - the dropped window shown as the oldest
   * - both in a free cycle
     - both pulses in one free cycle
     - 2, 1, 0 windows, the older one kept
     - the dropped window shown as the oldest

``make dpp2-ring-drop`` builds the testbench on ``dpp2/rtl/ring_ctrl.sv``
and must pass. ``make dpp2-ring-drop-fails`` builds it on a copy of the
ring in which ``sed`` has removed ``&& !drop_req`` from ``release_now``,
checks that the copy differs by that one line, and must fail with the
testbench's own message. Both are CI steps. Their last lines:

::

    RING DROP PASS: 89 checks, 11 windows
    dpp2-ring-drop: the ring took every drop ahead of the release

    ring_drop: FAIL release behind a pending drop, after the drop: the oldest window has timestamp 0x112dd, not window 5's 0x11083
    dpp2-ring-drop-fails: the testbench caught the release that does not wait for the drop, as it must

The sign-off mutants check still runs the chip's testbench alone, so it
still counts mutant 104 as survived, and the control draw stays at 80 %.
The unit testbench does not check where the writer goes on after the
releases, and it does not show whether the mutant can change an output of
the chip. The speed grade's run at ``b28a00f`` (number 104 of its control
draw, 85 %) and revision 1.1's at ``18543dc`` (number 100, 80 %) left the
same mutant, on the same file content (the sources checks hold revision
1.1's patched ``ring_ctrl.sv`` and the grade's equal to
``dpp2/rtl/ring_ctrl.sv``), so the same unit testbench stands for them.


Iwana-DPP2 speed grade at 133.3 MHz
-----------------------------------

The speed grade runs the derivative's testbench with ``+period_ns=7.5`` on
cases of its own, which the derivative's model writes for the 7.5 ns core
clock (Testbench cases of the Iwana-DPP2 speed grade). Its RTL is the
derivative's with two files of its own under ``dpp2_133/rtl``:
``reg_file.sv``, whose ``ID`` reads 0x1DA0_0201, and ``hit_detect.sv``,
which holds ``trig_out`` for 37 core cycles. Its configuration
(``make dpp2_133-mutants``) draws the derivative's 30 and 20 mutants on the
same lines, those of ``hit_detect.sv`` three lines further down, and every
mutant gets the derivative's verdict. The six survivors are the
derivative's six. No test at the ports can reach any of them, through the
cases or otherwise: each changes a value only in cycles in which nothing
reads it, and neither of the grade's own files takes part. Each keeps the
reason given for the derivative above. No case was added for them.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change, as the mutants run gives it
     - reason
   * - 11 (all)
     - ``rtl/clock_gate.sv:10``: ``g_lane[0].u_shaper.strobe_q[4]`` stuck
       at 1 at pin ``GATE`` of ``u_deconv.u_gate_w``
     - ``w_q``'s extra loads are never read
   * - 13 (all)
     - ``rtl/frame_align.sv:84``: ``u_align.frame_data`` is never reset
     - read only under ``frame_valid``, after a pop has written it. In the
       grade's ``dpp2_133/rtl/hit_detect.sv`` the frame clock and the
       filter are at lines 56-61 and 87-98, and the difference at line 69.
   * - 23 (all)
     - ``rtl/sram_512x32.sv:17``: ``write`` stuck at 0 in ``~write``
       (bank 5's ``A_REN`` high during writes)
     - the write-through reaches ``rd_data`` only in cycles that nothing
       reads
   * - 93 (control)
     - ``rtl/event_builder.sv:284``: ``!trace_abort_q`` stuck at 1 in
       ``trace_move``
     - the extra moves come only while ``ro_link_up`` is low
   * - 95 (control)
     - ``rtl/event_builder.sv:325``: ``u_events.trace_count_q`` is never
       reset
     - read only while a trace runs, which clears it first
   * - 97 (control)
     - ``rtl/lane_front.sv:188``: ``dp_busy && !first_q`` stuck at 1 in
       ``g_lane[1].u_lane.coef_load``
     - six more swaps before the first used product, an even number. The
       count is in core cycles, so the faster clock leaves it the same.


Figures
~~~~~~~

The testbench takes the ``trig_out`` pulse length as a run argument, and
the grade's configuration passes ``+trig_pulse_cycles=37`` to every run.
``make dpp2_133-mutants`` with the testbench and configuration of
``a035b6d`` (338 s at 6 threads, ``build/dpp2_133/mutants``) gives:

::

    pass all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The survivors are the six in the table above. ``make dpp2_133-coverage``
(``build/dpp2_133/coverage``) gives 99.526% of lines (1,470 of 1,477) and
97.553% of branches (598 of 613). These equal the figures that a copy of
the testbench with 37 in place of 32 gave for release 2.1.
