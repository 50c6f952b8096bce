Iwana-DPP integration notes
===========================

Iwana-DPP is a complete chip in IHP SG13G2: a 2.816 mm square die with its
own pad ring, seal ring and fill, for a 100-lead TQFP of which 96 leads are
bonded. It takes four 14-bit ADC buses with their forwarded clocks, is set
up over SPI and sends its events on a 4-bit readout port. Its ports,
registers and data formats are specified in the interface document, and
its floorplan and power grid in the floorplan document.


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
                                                                  ring and fill, the ``dpp_shaper`` block of
                                                                  each lane and the SRAMs merged in
abstract                   ``iwana_dpp.lef``                      die outline, every bond pad as a pin shape on
                                                                  TopMetal2, blockages on every metal layer
timing model               ``iwana_dpp_<corner>.lib``             the chip's timing at its pins in the functional
                                                                  mode, one file for each corner
netlist                    ``iwana_dpp.v``, ``dpp_shaper.v``      routed gate-level netlists, scan chains
                                                                  stitched, SRAMs, signal pad cells and bond pads
                                                                  as instances
parasitics                 ``iwana_dpp_<corner>.spef``,           extracted from the routed layout, one file for
                           ``dpp_shaper_<corner>.spef``           each corner
constraints                ``iwana_dpp_func.sdc``,                the board timing by mode, as in
                           ``iwana_dpp_shift.sdc``                ``constraints/``
pad and bonding table      ``iwana_dpp_pads.csv``                 pad number, edge, bond pad centre (x and y in
                                                                  um), pad cell, signal and package lead, one row
                                                                  for each of the 100 leads
=========================  =====================================  ================================================

To simulate the routed chip, read ``iwana_dpp.v`` and ``dpp_shaper.v``
with the kit's cell, SRAM and pad models. The supply pads, corner cells and
fill cells have no signal pins and are left out of the netlist, and so
appear only in the GDS. For timing, read each level's SPEF, the shaper's
with its instance path (``g_lane[0].u_shaper``).

The timing models are written from the functional SDC without its driving
cells, because your board's drivers index their tables. They hold
``test_mode`` and ``scan_en`` low, so shift-mode timing must be taken from
the netlists, the SPEF files and ``iwana_dpp_shift.sdc``. The model leaves
out the exceptions of the SDC that name a ``-to``, all of them between the
chip's own clocks, and may therefore state an arc tighter than the chip
needs.

Leads and pads are numbered counter-clockwise from the top of the west
edge, 25 leads to an edge, and the pads of each edge are bonded in order to
its middle leads with an odd spare lead at the edge's end, which leaves
leads 25, 50, 51 and 75 unbonded (``NC`` in the table).


Board-timing constraints
------------------------

The board budgets are listed in the specification under *Board timing* and
in the interface document's port table. The SDC files hold the same figures
in the form the timing tools read. Every figure is taken at the package
pin: each clock is created on its own pin, and a delay is counted from
that clock's edge at the pin. The pad cells' own delays therefore belong to
the chip's budget, and only the package and board traces belong to yours.

* An input delay ``-max X -min Y`` on a data pin means that the board
  changes the pin between ``Y`` and ``X`` ns after the clock edge, and the
  chip takes it at the next edge. For the ADC buses that is 3.5 to 5.5 ns
  after a rising ``adcK_clk``, for ``ro_ready`` 2 to 9 ns after a rising
  ``ro_clk``, and for ``spi_mosi`` 0 to 15 ns after a falling SCLK.
* An output delay ``-max X -min Y`` means that the board needs the pin
  stable from ``X`` ns before the capturing edge until ``-Y`` ns after it,
  so the chip's clock-to-out lies between ``-Y`` and the period
  less ``X``. For ``ro_data`` and ``ro_valid`` the figures 8 and 0 ns give
  0 to 12 ns in the 20 ns period. ``spi_miso`` is launched on the falling
  SCLK edge and needed 10 ns before the rising one, which leaves 40 ns at
  10 MHz.
* Every output drives 10 pF (``set_load``), and every input is modelled
  with the edge of a ``sg13g2_buf_4`` (``set_driving_cell``). If your load is
  heavier or your edges slower, the budgets above shrink.
* ``rst_n``, ``ts_sync`` and ``trig_in`` have no clock. The SDC only bounds
  their wire to the first synchronizer stage, and the board needs to meet
  only the pulse widths of the interface document. ``trig_out`` is timed
  against ``core_clk`` inside the chip, and you must synchronize it on the
  board.
* The crossings between the chip's clocks are bounded by ``set_max_delay``
  inside the chip and do not concern the board.
* In shift mode the tester drives the scan inputs (on ``adcK_d[0]``) 5 to
  20 ns after a rising ``scan_clk`` on the ``core_clk`` pin and strobes the
  scan outputs (on ``ro_data[k]``) 10 ns before the next rising edge, with
  ``test_mode``, ``scan_en`` and ``rst_n`` held high.

Setup uncertainty is 3% of each clock period and hold uncertainty 50 ps,
with 5% on-chip variation on cells and nets, at all three corners.


Power-up and calibration
------------------------

Bring the chip up in the order below. Register names and bit fields are in
the interface document.

1. **Reset.** Apply ``VDD`` (1.2 V) and ``IOVDD`` (3.3 V) with ``rst_n``
   low, ``test_mode`` and ``scan_en`` low and ``spi_cs_n`` high. Start
   ``core_clk``, ``ro_clk`` and the four ADC clocks, and hold ``rst_n`` low
   for at least 100 ns after the supplies and clocks are stable. Release
   ``rst_n`` with ``spi_cs_n`` high and wait at least 50 ns before the first
   transfer. Read ``ID`` and check that it returns 0x1DA0_0100.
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
   and start reading events.

Repeat step 4 for a bus after every reset of its capture, since its A/B
order and start are new, and repeat step 6 after every reset of the adc3
capture and after ``rst_n``. If the host loses track of the event framing,
set and clear the readout bit of ``SOFT_RESET``. The next nibble is then the
first of a header.


Building the views
------------------

``make handoff`` needs the routed layout of both levels (``make flow``)
and a sign-off run of both levels, which writes the routed netlists and the
parasitics. It starts neither of them. It stops with the name of every
missing input, and also when sign-off has read another layout than the
one handed off. It writes every view of the table.
