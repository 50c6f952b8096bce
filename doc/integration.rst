Iwana-DPP integration notes
===========================

Iwana-DPP is a complete chip in IHP SG13G2: a 2.816 mm square die with its
own pad ring, seal ring and fill, for a 100-lead TQFP of which 96 leads are
bonded. It takes four 14-bit ADC buses with their forwarded clocks, is set
up over SPI and sends its events on a 4-bit readout port. The chip is built
with one correction lane, so it holds one hardened ``dpp_shaper`` block and
ten SRAMs: nine of 512x32 (the eight window banks and the shaper's delay
buffer) and one of 256x32 (the coefficients). Its ports, registers and data
formats are specified in the interface document, and its floorplan and
power grid in the floorplan document.

The chip exists in revisions 1.0 and 1.1. Revision 1.1 adds one register
bit, ``TRIG_CTRL`` bit 2, which limits ``trig_out`` to accepted triggers,
and is laid out by the 1.0 flow with 1.0's die, pad ring and floorplan.
Its outline, pads, pins and their order are those of 1.0, so the pad and
bonding table and the board budgets are the same for both. The views and
figures below come from the 1.0 layout of release 2.4. Revision 1.1 has views of its own,
which ``make eco-handoff`` writes from its layout and sign-off run into
``build/handoff-eco1`` and ``make eco-handoff-check`` reads back in the
same way into ``handoff_readback_1_1.rst``. ``ID`` tells
you which revision you have, as described under `Power-up and
calibration`_. From release 2.3 revision 1.1 reserves each event's space
when its window is ready and accepts a trigger at ``PRETRIG`` 0 just after
a window's release, as 2.0 does. That layout is new in every mask, and
its scan chains hold 2,583 to 2,584 flops, so take the tester's chain
lengths from its own chain list. ``ID`` still reads 0x1DA0_0101. From
release 2.4 the supply ring of every chip level has its two TopMetal2
lines 5 um apart instead of 4 um, for the kit's recommended space beside
a wide TopMetal2 line (rule TM2.bR), so 1.0 and 1.1 are laid out again.
Outline, pads, pins and floorplan are unchanged, and so are the pad and
bonding table and the board budgets. The two-lane derivative Iwana-DPP2, release 2.0, is
described under `Iwana-DPP2, release 2.0`_, and its speed grade at
133.3 MHz under `Iwana-DPP2 at 133.3 MHz`_.

Every figure below names the run that made it. The figures of the
read-back, the board timing and the pad table come from the views of the
sign-off run at commit ``c7d1a4e``, whose layout is release 2.4's, and
stand in ``handoff_readback.rst``,
which ``make handoff-check`` writes. After another sign-off run, run
``make handoff`` and ``make handoff-check`` again to bring them up to date.


Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/`` from the
routed layout and its sign-off data. The corners are slow (1.08 V, 125 C),
typical (1.2 V, 25 C) and fast (1.32 V, -40 C), named ``slow``, ``typ``
and ``fast`` in the file names.

=========================  =====================================  ================================================
view                       file                                   content
=========================  =====================================  ================================================
layout                     ``iwana_dpp.gds``                      the whole die with pad ring, bond pads, seal
                                                                  ring and fill, the ``dpp_shaper`` block and
                                                                  the SRAMs merged in
abstract                   ``iwana_dpp.lef``                      die outline, every bond pad as a pin shape on
                                                                  TopMetal2, blockages on every metal layer
timing model, functional   ``iwana_dpp_<corner>.lib``             the chip's timing at its pins in the functional
                                                                  mode, one file for each corner
timing model, shift        ``iwana_dpp_shift_<corner>.lib``       the same in scan shift mode
netlist                    ``iwana_dpp.v``, ``dpp_shaper.v``      routed gate-level netlists, scan chains
                                                                  stitched, SRAMs, signal pad cells and bond pads
                                                                  as instances
parasitics                 ``iwana_dpp_<corner>.spef``,           extracted from the routed layout, one file for
                           ``dpp_shaper_<corner>.spef``           each level and corner
constraints                ``iwana_dpp_func.sdc``,                the board timing by mode, as in
                           ``iwana_dpp_shift.sdc``                ``constraints/``
pad and bonding table      ``iwana_dpp_pads.csv``                 one row for each of the 100 leads, see
                                                                  `Pad and bonding table`_
=========================  =====================================  ================================================

To simulate the routed chip, read ``iwana_dpp.v`` and ``dpp_shaper.v``
with the kit's cell, SRAM and pad models. The supply pads, corner cells and
fill cells have no signal pins and are left out of the netlist, and so
appear only in the GDS. For timing, read each level's SPEF, the shaper's
with its instance path (``g_lane[0].u_shaper``). The three SPEF files of a
level hold the same network and differ only in their capacitance unit
(``*C_UNIT``), which scales every capacitance to the corner.

The timing models are written from the SDC of their mode without its
driving cells, because your board's drivers index their tables. The
functional models hold ``test_mode`` and ``scan_en`` low, the shift models
hold them high. A model leaves out the exceptions of the SDC that name a
``-to``, all of them between the chip's own clocks, and may therefore state
an arc tighter than the chip needs.

Note that the models carry no on-chip variation. Their clock-to-out times
match a timing run of the netlists without the SDC's 5% derate and board
driver, and lie about 5% below the netlist read-back, which keeps both.
Take the clock-to-out against a tight board budget from the read-back
(column "netlists" of the board table), or derate the model by 5%.


Reading the views back
----------------------

``make handoff-check`` reads every view of ``build/handoff/`` once, as
you would, and fails on any miss. Each read-back prints what it read and
what it gave. When all pass, it writes the figures into
``handoff_readback.rst``, which is included below.

Abstract and layout
   KLayout reads ``iwana_dpp.lef`` and ``iwana_dpp.gds``. The outlines must
   agree, every LEF pin shape must lie exactly on a bond pad of the GDS that
   carries the pin's label, and no bond pad may be left without a pin. The
   seal ring must span the die, every metal and the front-end layers must
   hold fill, and the bond pad centres of the pad table must lie on their
   pins.

Pad and bonding table
   ``iwana_dpp_pads.csv`` is checked against the pad groups of the
   requirements: every edge carries one ADC bus with its forwarded clock,
   the west, south, east and north edges carry their own additions, 18
   supply pads form five core pairs and four I/O pairs with a core pair on
   every edge, and 96 leads are bonded. Every input must be an
   ``sg13g2_IOPadIn`` and every output a 16 mA ``sg13g2_IOPadOut16mA``.

Timing models
   Each model is read at all three corners together with the SDC of its
   mode. The SDC must state the budgets of the interface document, and
   every arc of the ADC, readout, SPI, trigger and scan ports must fit its
   board budget. The arcs are taken at the edge rate of the SDC's board
   driver (``sg13g2_buf_4``), and again with any board edge up to 1.2 ns,
   where a miss is reported as open. The clock pins must allow their
   periods, and the asynchronous and static inputs must ask for no hold.

Netlists, parasitics and constraints
   OpenSTA reads both netlists, both levels' SPEF and the SDC of the mode,
   one session for each mode and corner, and times the chip flat. The
   worst setup and hold must be positive and within 0.05 ns of the sign-off
   run's figures. Sign-off times the top with the shaper's timing model,
   whereas the read-back uses the shaper's netlist and SPEF, so paths
   through the shaper can differ slightly. The read-back also times every
   port group of the board table. Slow and fast are the sign-off corners,
   and the typical corner is timed as well so that every SPEF is read once.

.. include:: handoff_readback.rst
   :start-after: .. readback-start
   :end-before: .. readback-end

.. include:: handoff_readback.rst
   :start-after: .. timing-start
   :end-before: .. timing-end

``make handoff-check-fails`` plants one fault for each read-back and
passes only when the read-back fails on it: a GDS with the bond pad of
``adc0_clk`` moved by 10 um, a slow model whose ``ro_valid`` clock-to-out
is 6 ns longer, a pad table with ``spi_miso`` and ``ro_ready`` exchanged
between the east and north edges, a pad table with the north edge's
``VDD`` unbonded, and a functional SDC with an 8.0 ns core clock, which
both the netlist timing and the timing models must fail.

The read-back does not run DRC, LVS or a simulation of the netlists,
because sign-off runs them on the same layout. It compares the GDS with the
abstract only at the outline and the bond pads.

Open items
~~~~~~~~~~

These stay open until a later run clears them:

* **Output capacitance.** The kit gives the pad of
  ``sg13g2_IOPadOut16mA`` a ``max_capacitance`` well below the 10 pF board
  load, and the models carry it to every output. A capacitance check with
  the models will flag every output. The delay tables reach 15 pF, so the
  clock-to-out at 10 pF is characterized.
* **SPI hold with slow SCLK edges.** At the fast corner, board edges of
  about 1.2 ns make ``spi_cs_n`` need a short hold after the falling SCLK
  edge, where the budget of 0 ns allows none (see the list of the
  read-back). With the edges of the SDC's driver the margin is positive.
  Keep the SCLK and ``spi_cs_n`` edges as fast as that driver's, or change
  ``spi_mosi`` and ``spi_cs_n`` no earlier than the listed hold after the
  falling edge.
* **Model without variation.** The timing models leave out the 5% OCV, as
  described under `Hand-off views`_.


Board timing
------------

The board budgets are the specification's, listed under *Board timing*
there and in the interface document's port table. The SDC files hold the
same figures in the form the timing tools read, and the read-back checks
that they agree. Every figure is taken at the package pin: each clock is
created on its own pin, and a delay is counted from that clock's edge at
the pin. The pad cells' own delays therefore belong to the chip's budget,
and only the package and board traces belong to yours.

The table gives, for every interface, what the board must provide and what
the chip needs or guarantees at the pin. The budget column is the time the
board's figures leave for the chip's need (setup or hold), or the bound on
the chip's clock-to-out. The model columns come from the timing models,
the margin is the smallest over the three corners, and the last column
gives slack and, for outputs and asynchronous inputs, the arrival at the
pin from the netlist read-back.

.. include:: handoff_readback.rst
   :start-after: .. board-start
   :end-before: .. board-end

The budgets follow from the constraints as below.

* An input delay ``-max X -min Y`` on a data pin means that the board
  changes the pin between ``Y`` and ``X`` ns after the clock edge, and the
  chip takes it at the next edge. For the ADC buses that is 3.5 to 5.5 ns
  after a rising ``adcK_clk``, so a word is valid from 5.5 ns after one
  rising edge to 3.5 ns after the next. That leaves 4.5 ns of setup and
  3.5 ns of hold around the capturing edge, of which the chip needs only
  the setup and hold of the board table. For ``ro_ready`` it is 2 to 9 ns after a rising ``ro_clk``, and for
  ``spi_mosi`` and ``spi_cs_n`` 0 to 15 ns after a falling SCLK.
* An output delay ``-max X -min Y`` means that the board needs the pin
  stable from ``X`` ns before the capturing edge until ``-Y`` ns after it,
  so the chip's clock-to-out lies between ``-Y`` and the period less ``X``.
  For ``ro_data`` and ``ro_valid`` the figures 8 and 0 ns give 0 to 12 ns
  in the 20 ns period. ``spi_miso`` is launched on the falling SCLK edge
  and needed 10 ns before the rising one, which leaves 40 ns at 10 MHz.
* Every output drives 10 pF (``set_load``), and every input is modelled
  with the edge of a ``sg13g2_buf_4`` (``set_driving_cell``). If your load
  is heavier or your edges slower, the margins shrink. The column for
  1.2 ns edges shows by how much.
* ``rst_n``, ``ts_sync`` and ``trig_in`` have no clock. The SDC only bounds
  their wire to the first synchronizer stage to 8.0 ns, and the board needs
  to meet only the pulse widths of the interface document. ``trig_out`` is
  timed against ``core_clk`` inside the chip to change at most 7.511 ns
  after the rising edge, and you must synchronize it on the board.
* The crossings between the chip's clocks are bounded by ``set_max_delay``
  inside the chip and do not concern the board.
* In shift mode the tester drives the scan inputs (on ``adcK_d[0]``) and
  every other input 5 to 20 ns after a rising ``scan_clk`` on the
  ``core_clk`` pin and strobes the outputs (the scan outputs on
  ``ro_data[k]``) 10 ns before the next rising edge, with ``test_mode``,
  ``scan_en`` and ``rst_n`` held high. Some flip-flops sample on the falling
  edge of ``scan_clk``, so the inputs must be stable 5 ns before it.

Setup uncertainty is 3% of each clock period and hold uncertainty 50 ps,
with 5% on-chip variation on cells and nets, at all three corners.


Pad and bonding table
---------------------

Leads and pads are numbered counter-clockwise from the top of the west
edge, 25 leads to an edge. The pads of each edge are bonded in order to its
middle leads, with an odd spare lead at the edge's end, which leaves leads
25, 50, 51 and 75 unbonded (``NC`` in the table).

``make handoff`` writes the table from the final DEF with one row for each
lead. The columns are listed below.

===========  ====================================================================
column       content
===========  ====================================================================
lead         package lead, 1 to 100
pad          pad number in the same order, empty for an unbonded lead
edge         die edge of the pad
signal       port or supply net on the bond pad, or ``NC``
direction    ``in``, ``out``, ``power`` or ``ground``
cell         pad cell of the kit's I/O library
drive        drive strength of an output pad
supply       supply pair that the pad serves or is powered from
pair         for a supply pad, its pair (``core 1`` to ``core 5``, ``I/O 1`` to
             ``I/O 4``)
domain       ``core`` for the 1.2 V pads, ``3.3 V I/O`` for the others
x_um, y_um   bond pad centre on the die, in um from its lower left corner
===========  ====================================================================

.. include:: handoff_readback.rst
   :start-after: .. pads-start
   :end-before: .. pads-end


Bank read latency
-----------------

A lane reads its eight samples from the eight window banks in the same
number of cycles for every bank. The table counts the register stages from
the lane's address register to its operand registers and gives each stage's
setup slack in ns at the slow corner, from the routed and extracted chip.
It is written by ``make latency-table`` from the bank latency check
(``make check-latency``):

.. include:: bank_latency_table.rst

The read-data stage binds in every bank, because the SRAM's clock-to-output
takes most of the core period. The run record 'Clock trees and worst paths' gives the
skew from each memory's clock pin to its read-data registers, on which that
margin depends.


Power-up and calibration
------------------------

Bring the chip up in the order below. Register names and bit fields are in
the interface document.

1. **Reset.** Apply ``VDD`` (1.2 V) and ``IOVDD`` (3.3 V) with ``rst_n``
   low, ``test_mode`` and ``scan_en`` low and ``spi_cs_n`` high. Start
   ``core_clk``, ``ro_clk`` and the four ADC clocks, and hold ``rst_n`` low
   for at least 100 ns after the supplies and clocks are stable. Release
   ``rst_n`` with ``spi_cs_n`` high and wait at least 50 ns before the first
   transfer. Read ``ID`` and check that it returns 0x1DA0_0100
   (revision 1.0), 0x1DA0_0101 (revision 1.1), 0x1DA0_0200 (the two-lane
   derivative Iwana-DPP2, which has revision 1.1's ``TRIG_CTRL`` bit 2) or
   0x1DA0_0201 (Iwana-DPP2 at 133.3 MHz).
   Stop on any other value,
   and keep the revision for step 7.
2. **Register set-up.** Write ``CHIP_NUMBER``, ``PRETRIG`` (2 or more),
   ``GATES``, ``RISE_BAND``, ``TRIG_THRESH`` and ``HIT_THRESH``. Leave
   ``TRIG_CTRL`` at 0 for now, and raise ``ro_ready``.
3. **Coefficient load.** Write coefficient set 0 (words 0x0100 to 0x017F)
   and read it back. Until the crosstalk is measured, use a unit diagonal
   (``P[c][c]`` = 16384, every other ``P`` and ``D`` 0) with the channels'
   ``M``, ``K``, ``T0`` and ``KB``. Write ``COEF_SET`` = 0.
4. **Bus calibration.** ``STATUS`` bits 3:0 read 0xF after the reset. Drive
   the test pulser and enable a trigger in ``TRIG_CTRL``. For each channel
   in turn, write ``TRACE`` with the channel and bit 0 set, read the trace
   event on ``ro_data`` (a type 1 header and 128 entries) and wait for
   ``TRACE`` bit 0 to read 0 before you arm the next.

   a. Pulse one channel of each bus at a time, or use pulses of different
      amplitude, and check in which channel's trace each pulse appears. Set
      the swap request of every bus whose two channels are exchanged.
   b. Find the sample at which the pulse edge appears in each bus's traces.
      The bus on which it appears latest gets offset 0, and every other bus
      gets the number of samples by which its edge comes earlier (0 to 3).
   c. Write ``TRIG_CTRL`` = 0, wait until ``STATUS`` shows no window held,
      and write ``BUS_CAL`` once with all four offsets and the swap
      requests. ``STATUS`` bits 3:0 then read 0. A swap request acts once,
      so leave it out of any later ``BUS_CAL`` write, but always repeat the
      offsets.
   d. Enable the trigger again, take the traces once more and check that
      the pulse edge lies on the same sample in all eight channels.

5. **Crosstalk.** With the pulser into one segment at a time, take traces
   of all channels and fit the proportional and derivative terms off-line.
   Write them into set 1 (words 0x0180 to 0x01FF) and then write
   ``COEF_SET`` = 1, which takes effect at the next event. Never rewrite
   the set in use while events run.
6. **ts_sync.** Pulse ``ts_sync`` together with the rest of the array.
   ``STATUS`` bit 4 then reads 0 and the headers' timestamp-invalid bit is
   clear.
7. **Run.** Clear the counters by writing each of them, set ``TRIG_CTRL``
   and start reading events. On revision 1.1 and on Iwana-DPP2, set bit 2 as well if
   ``trig_out`` must mark only the local triggers that take a window, and
   read ``TRIG_CTRL`` back. On 1.0 the bit reads 0, and ``trig_out`` marks
   every local trigger.

Repeat step 4 for a bus after every reset of its capture, since its A/B
order and start are new, and repeat step 6 after every reset of the adc3
capture and after ``rst_n``. If the host loses track of the event framing,
set and clear the readout bit of ``SOFT_RESET``. The next nibble is then the
first of a header.


Iwana-DPP2, release 2.0
-----------------------

Iwana-DPP2 (level ``iwana_dpp2``) is revision 1.1 with two correction
lanes. It holds two placements of the released ``dpp_shaper`` block,
``g_lane[0].u_shaper`` and ``g_lane[1].u_shaper``, and eleven SRAMs: ten of
512x32 (the eight window banks and each shaper's delay buffer) and one of
256x32. Its ports, pads, pad groups, registers, clocks, modes and board
budgets are those of 1.0 and 1.1, and ``TRIG_CTRL`` bit 2 works as in 1.1.
The core is larger, so the die is 3,058 um square and every bond pad
stands further out along its edge. The floorplan guide of the derivative
describes the inside, and the specification's section *Two-lane derivative*
its rules. Release 2.3 laid the chip out again with the reservation and
``PRETRIG`` 0 changes of revision 1.1, and release 2.4 lays it out again
with the ring's TopMetal2 lines 5 um apart, in the same die, pads and
floorplan. Its views come from a sign-off run at commit ``a780a6b`` of the
timing, power and routing checks, whose layout is release 2.4's.


Differences from revision 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A board built for 1.0 or 1.1 sees the differences below. Everything else,
the lead of every signal and supply included, stays as it was.

==============================  ===========================  ===============================
item                            1.0 and 1.1                  Iwana-DPP2
==============================  ===========================  ===============================
``ID``                          0x1DA0_0100, 0x1DA0_0101     0x1DA0_0200
correction lanes                1                            2
events of the core and three    about 26,700 events/s        55,138 events/s
segments, back to back
die                             2,816 um square              3,058 um square
bond pad centres                revision 1.1's pad table     the derivative's pad table,
                                                             every pad further out
lead assignment                 96 leads bonded, 25, 50,     unchanged
                                51 and 75 unbonded
board budgets and SDC files     release 1.0's                the same files
==============================  ===========================  ===============================

Because no lead changes, the board's footprint and routing stay as they
are. The package must take the larger die, and the bond diagram must be
drawn again from the derivative's pad table, since every bond pad moved.
The table below the pad table gives the moves edge by edge.


Bring-up and throughput
~~~~~~~~~~~~~~~~~~~~~~~

Bring the derivative up as in `Power-up and calibration`_. Step 1 reads
``ID`` 0x1DA0_0200, and step 7 treats the derivative as revision 1.1.
Both lanes take their coefficients from the set that
``COEF_SET`` selects, so the rule never to rewrite the set in use covers
both.

The hit channels of an event are dealt to the lanes in pairs, in the order
of the event's channel list, and a round ends when both lanes have
delivered. An event with ``n`` hit channels therefore takes ``ceil(n/2)``
rounds instead of ``n`` passes, and lane 1 idles in the last round when
``n`` is odd. The records still leave in the order of the channel list,
channel 6 first, so your event decoder needs no change. ``LANE_CYCLES``
reads the longest pass on either lane since its last clear.

Each pass keeps the per-pass budget of 1.0, and an event of the core and
three segments takes two rounds. The derivative's testbench measured the
figures below in its workload run at the RTL freeze (commit ``8a285e5``):

==========================================  ================  ==============
figure                                      budget            measured
==========================================  ================  ==============
pass, first bank address to result record   1,100 cycles      1,046 cycles
(``LANE_CYCLES``)
event of the core and three segments,       2,200 cycles      2,111 cycles
first bank address to its last record
mean period of such events, back to back                      2,131 cycles
event rate, 117.5 MHz / period              about 53,000      55,138
                                            events/s          events/s
==========================================  ================  ==============

The period counts the cycles between one event's last record and the next
event's first bank address, which the event figure leaves out, so the rate
comes from the period.


Views and read-back
~~~~~~~~~~~~~~~~~~~

``make dpp2-handoff`` writes the derivative's views into
``build/handoff-dpp2/`` from its release layout and its sign-off run. They
are the views of `Hand-off views`_ with ``iwana_dpp2`` in place of
``iwana_dpp`` in the names. The SDC files keep the names
``iwana_dpp_func.sdc`` and ``iwana_dpp_shift.sdc``, because they are
release 1.0's files. One view is added:

=========================  ==============================  ================================================
view                       file                            content
=========================  ==============================  ================================================
bank-read table            ``iwana_dpp2_bank_read.rst``    register stages and stage slack of every bank
                                                           for both lanes, measured on the routed netlist
                                                           with the slow corner's sign-off parasitics
=========================  ==============================  ================================================

For timing, read ``dpp_shaper_<corner>.spef`` once for each shaper
instance path.

``make dpp2-handoff-check`` reads the views back as described under
`Reading the views back`_ and writes ``handoff_readback_2_0.rst``. It adds
three read-backs:

Constraints
   Each SDC file must equal the file of ``constraints/`` at commit
   ``1acadbd``, release 1.0, byte for byte. Every board budget, clock,
   load and driver is therefore 1.0's, and the board table below uses the
   same budgets as the one of 1.0.

Bank read
   The bank latency check runs again on ``iwana_dpp2.v`` and
   ``iwana_dpp2_slow.spef``. The handed-off table and the table of these
   notes must equal its result, row by row.

Pad table against revision 1.1
   Every lead must carry the pad, signal, cell, drive, supply pair and
   domain that it carries in revision 1.1's table, and the bond pad moves
   are summed up by edge.

Sign-off times the chip with the shaper's timing model, and a path that
starts and ends inside one shaper is timed by the shaper's own sign-off run.
So when the worst path of a mode and corner lies inside a shaper, the
timing read-back holds it to the shaper's run, and compares the worst path
that no shaper holds alone with the chip's run.

.. include:: handoff_readback_2_0.rst
   :start-after: .. readback-start
   :end-before: .. readback-end

.. include:: handoff_readback_2_0.rst
   :start-after: .. timing-start
   :end-before: .. timing-end

``make dpp2-handoff-check-fails`` plants the faults of 1.0 and three more: a
functional SDC that differs from release 1.0's, a sign-off report that gives
the handed-off DEF another SHA-256, and a bank-read table with 0.2 ns added
to every stage of lane 1's bank 2.

The open items of 1.0 hold for the derivative too. The read-back list above
gives the SPI hold with slow SCLK edges for this layout.


Board timing, pads and bank read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The board table has the columns of `Board timing`_ and is measured on the
derivative's views:

.. include:: handoff_readback_2_0.rst
   :start-after: .. board-start
   :end-before: .. board-end

The pad and bonding table has the columns of `Pad and bonding table`_:

.. include:: handoff_readback_2_0.rst
   :start-after: .. pads-start
   :end-before: .. pads-end

.. include:: handoff_readback_2_0.rst
   :start-after: .. moves-start
   :end-before: .. moves-end

Both lanes read every bank in the same number of cycles. The table gives
each stage's setup slack in ns at the slow corner, from the routed and
extracted chip. ``make dpp2-latency-table`` writes it from the bank latency
check (``make dpp2-check-latency``), and ``make dpp2-handoff-check`` fails
while it differs from the handed-off views:

.. include:: bank_latency_table_dpp2.rst


Iwana-DPP2 at 133.3 MHz
-----------------------

The speed grade of Iwana-DPP2 (level ``iwana_dpp2_133``) is the two-lane
chip of release 2.0 timed and laid out for a 133.3 MHz core clock (7.5 ns)
instead of 117.5 MHz. Its module is still ``iwana_dpp2``, and its ports,
pads, pad groups, floorplan, registers, modes and the rest of its clocks
are those of 2.0. Both lanes hold the shaper laid out again at 7.5 ns
(level ``dpp_shaper_133``, module ``dpp_shaper``). Two sources differ from
2.0. ``ID`` reads 0x1DA0_0201, and a local trigger holds ``trig_out`` high
for 37 core cycles instead of 32, so that the pulse keeps its length in
time. The functional constraints are the grade's own, with the core clock
at 7.5 ns and every crossing and asynchronous input bounded to 7.0 ns
instead of 8.0 ns. The shift constraints are release 1.0's.

From release 2.3 the grade, like 2.0 and revision 1.1, reserves each
event's space in the event FIFO when its window is ready, also while the
lanes run the event before it, and accepts a trigger at ``PRETRIG`` 0
just after a window's release (specification, section *Window banks and
the ring*). Release 2.4 lays it out again with the supply ring's TopMetal2
lines 5 um apart, in the same die, pads and floorplan, and the views and
their read-back below are written from a sign-off run at commit
``a780a6b`` of the timing, power and routing checks, whose layout is
release 2.4's. ``ID`` is unchanged, so it does not tell a 2.3 or 2.4 part
from an earlier one.


Differences from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A board built for release 2.0 changes one thing, the frequency of its
``core_clk`` source. The lead of every signal and supply and every board
budget stay as they were. The table lists what differs inside the chip and
how the board sees it. The figures of both come from their sign-off runs
at commit ``a780a6b``.

=============================================  ========================  ==========================
item                                           release 2.0               speed grade
=============================================  ========================  ==========================
``ID``                                         0x1DA0_0200               0x1DA0_0201
``core_clk``                                   117.5 MHz (8.5106 ns)     133.3 MHz (7.5 ns)
``trig_out`` pulse                             32 core cycles, 272.3 ns  37 core cycles, 277.5 ns
``trig_out`` output budget before the next     1.0 ns                    1.0 ns
rising ``core_clk``
``trig_out`` clock-to-out, at most             7.511 ns                  6.500 ns
asynchronous inputs, pin to first              8.0 ns                    7.0 ns
synchronizer stage
events of the core and three segments,         55,138 events/s           62,568 events/s
back to back
power on the workload, typical corner          71.40 mW                  77.07 mW
functional SDC                                 ``iwana_dpp_func.sdc``,   ``iwana_dpp2_133_func.sdc``
                                               release 1.0's
shift SDC                                      ``iwana_dpp_shift.sdc``   the same file
=============================================  ========================  ==========================

The ``trig_out`` budget at the pin stays 1.0 ns before the next rising
``core_clk`` edge, so the chip's bound on its clock-to-out shrinks with the
period, from 7.511 ns to 6.5 ns. You synchronize ``trig_out`` on the board
as before. The 7.0 ns bound on ``rst_n``, ``ts_sync`` and ``trig_in`` lies
inside the chip, and the board meets only the pulse widths of the interface
document. A 30 ns pulse on ``ts_sync`` or ``trig_in`` spans four core
cycles at 7.5 ns, so the synchronizers still never miss one.


Bring-up and throughput
~~~~~~~~~~~~~~~~~~~~~~~

Bring the speed grade up as release 2.0. Step 1 of `Power-up and
calibration`_ reads ``ID`` 0x1DA0_0201, and step 7 treats the chip as
revision 1.1.

Drive ``core_clk`` from a 133.3 MHz source. The layout is timed at a period
of 7.5 ns, so the period at the pin must never be shorter. The constraints
keep 3% of it, 0.225 ns, as setup uncertainty, as for every clock of 2.0.
``ro_clk``, the four ADC clocks and SCLK keep their frequencies, and the
scan clock of shift mode keeps its 20 MHz.

A local trigger holds ``trig_out`` high for 37 core cycles, 277.5 ns, and a
local trigger during a pulse restarts the count. Release 2.0 gives 32
cycles, 272.3 ns. Both give the board at least 272 ns, so a board that
takes 2.0's pulse takes this one. ``TRIG_CTRL`` bit 2 works as in 2.0.

The faster clock raises the power. The sign-off run gives 77.36 mW
at the typical corner on the workload, where 2.0 gives 72.05 mW.

The lanes and the event builder are 2.0's, so a pass and an event take
about as many core cycles as in 2.0, and the event rate grows with the clock
to about 62,500 events/s. The target is at least 60,000 events/s. The speed grade's
testbench measured the figures below in the workload run of its sign-off
run:

==========================================  ================  ==================
figure                                      budget            measured
==========================================  ================  ==================
pass, first bank address to result record   1,100 cycles      1,046 cycles
(``LANE_CYCLES``)
event of the core and three segments,       2,200 cycles      2,110 cycles
first bank address to its last record
mean period of such events, back to back                      2,131 cycles
event rate, 133.3 MHz / period              at least 60,000   62,568
                                            events/s          events/s
==========================================  ================  ==================


Views and read-back
~~~~~~~~~~~~~~~~~~~

``make dpp2_133-handoff`` writes the speed grade's views into
``build/handoff-dpp2_133/`` from its layout and its sign-off run, and
``make dpp2_133-handoff-check`` reads them back into
``handoff_readback_2_1.rst``. They are 2.0's views, named by the speed
grade's levels so that they never mix with 2.0's. Inside, every view names
the chip's modules, as the netlist does and as sign-off read them.

================  ======================================  ==========================================
view              file                                    name inside
================  ======================================  ==========================================
layout            ``iwana_dpp2_133.gds``                  top cell ``iwana_dpp2``, two cells
                                                          ``dpp_shaper``
abstract          ``iwana_dpp2_133.lef``                  macro ``iwana_dpp2``
timing models     ``iwana_dpp2_133_<corner>.lib``,        cell ``iwana_dpp2``
                  ``iwana_dpp2_133_shift_<corner>.lib``
netlists          ``iwana_dpp2_133.v``,                   modules ``iwana_dpp2`` and ``dpp_shaper``
                  ``dpp_shaper_133.v``
parasitics        ``iwana_dpp2_133_<corner>.spef``,       designs ``iwana_dpp2`` and ``dpp_shaper``
                  ``dpp_shaper_133_<corner>.spef``
constraints       ``iwana_dpp2_133_func.sdc``,            the committed files of ``constraints/``
                  ``iwana_dpp_shift.sdc``
pad table         ``iwana_dpp2_133_pads.csv``             one row for each of the 100 leads
bank-read table   ``iwana_dpp2_133_bank_read.rst``        both lanes, as for 2.0
================  ======================================  ==========================================

Since the cells of 2.0 and of the speed grade have the same names, keep
their views in separate libraries, and tell the parts apart on the board by
``ID``. Read ``dpp_shaper_133_<corner>.spef`` once for each shaper instance
path, as for 2.0.

The read-back is 2.0's, with three differences:

Constraints
   Each SDC file must equal the file of ``constraints/`` at the commit of
   the speed grade's sign-off run, byte for byte. The functional file is
   not release 1.0's, so the board budgets are checked one by one instead.

Clocks and budgets
   The timing models are read against ``core_clk`` at 7.5 ns and the
   asynchronous inputs bounded to 7.0 ns. The functional SDC must give
   exactly these figures, and the ``trig_out`` clock-to-out must stay
   within 6.5 ns. The read-back lists the periods and the bound that it
   checked.

Pad table against release 2.0
   Every lead must carry the pad, signal, direction, cell, drive, supply
   pair and domain that it carries in 2.0's table. An output whose pad cell
   changed to another output pad of the kit is named, lead by lead, in the
   read-back instead of failing it, and any other change fails.

.. include:: handoff_readback_2_1.rst
   :start-after: .. readback-start
   :end-before: .. readback-end

.. include:: handoff_readback_2_1.rst
   :start-after: .. timing-start
   :end-before: .. timing-end

``make dpp2_133-handoff-check-fails`` plants 2.0's faults with a 6.0 ns core
clock in place of the 8.0 ns one, which would lengthen the speed grade's
period instead of shortening it. It also gives ``trig_out`` a 30 mA pad
cell, which the pad read-back must name, and ``adc0_clk`` an output pad
cell, which it must fail.

The board table has the columns of `Board timing`_ and is measured on the
speed grade's views:

.. include:: handoff_readback_2_1.rst
   :start-after: .. board-start
   :end-before: .. board-end

The pad and bonding table has the columns of `Pad and bonding table`_, and
the table below it compares the bond pad centres with 2.0's:

.. include:: handoff_readback_2_1.rst
   :start-after: .. pads-start
   :end-before: .. pads-end

.. include:: handoff_readback_2_1.rst
   :start-after: .. moves-start
   :end-before: .. moves-end

Both lanes read every bank in the same number of cycles. ``make
dpp2_133-latency-table`` writes the table from the bank latency check of
the speed grade, and ``make dpp2_133-handoff-check`` fails while it
differs from the handed-off views:

.. include:: bank_latency_table_dpp2_133.rst


Building the views
------------------

``make handoff`` needs the routed layout of both levels (``make flow``)
and a sign-off run of both levels, which writes the routed netlists and the
parasitics. It starts neither of them. It stops with the name of every
missing input, and also when sign-off has read another layout than the
one handed off. It writes every view of the table, and replaces the old
views only once all are written.

``make handoff-check`` then reads the views back and rewrites
``handoff_readback.rst``. It takes the commit of the sign-off run from
``SIGNOFF_COMMIT`` in ``flow/handoff.mk`` and stops if the sources that
the run read differ from those of that commit, so set it to the new run's
commit first. It writes nothing into the notes when a read-back fails.
``make handoff-check-fails`` shows that each read-back fails on its
planted fault.

``make dpp2-handoff`` needs the derivative's layout and GDS
(``build/flow/iwana_dpp2``), the shaper's layout and views, and the
sign-off runs of the derivative and the shaper, all of which ``make
dpp2-signoff`` writes. ``make dpp2-handoff-check`` names the run by
``DPP2_SIGNOFF_COMMIT`` in ``dpp2/checks.mk``. After another sign-off run
of the derivative, run ``make dpp2-check-latency dpp2-latency-table
dpp2-handoff dpp2-handoff-check DPP2_SIGNOFF_COMMIT=<commit>`` with the
run's commit, in that order, so that the notes' bank-read table follows
the new layout before the read-back compares it.

``make dpp2_133-handoff``, ``make dpp2_133-handoff-check`` and ``make
dpp2_133-handoff-check-fails`` do the same for the speed grade. They need
the speed grade's layout and GDS (``build/flow/iwana_dpp2_133``), the
layout and views of ``dpp_shaper_133``, and the sign-off runs of both
levels, and they name the run by the commit that ``DPP2_SIGNOFF_COMMIT``
gives with ``DPP2_GRADE=133``. After another sign-off run of the speed
grade, run ``make dpp2_133-check-latency dpp2_133-latency-table
dpp2_133-handoff dpp2_133-handoff-check`` in that order.
