Early sign-off of the constraints
=================================

The early sign-off was run on both synthesized netlists at two lanes, at
commit ``abce00b``, with the shaper's timing views written by OpenSTA from
its synthesized netlist (``-D shaper_views=FOLDER``), so that the chip's
paths into and out of the shaper were judged too. It runs the lock, the SDC
audit, the constrained check and the exceptions check in both modes at all
three corners, with ideal clocks.


Unclocked latch
---------------

The first run of the chip failed the constrained check:

::

    FAIL  constrained  16 of 19 items passed
            fail clock/func: 1 register clock pins have no clock: u_spi.u_block_latch/GATE
            fail registers: 1 registers are clocked in no mode: u_spi.u_block_latch/GATE

The SPI blocking latch opens while ``spi_cs_n`` is high, and no clock
reaches its gate. Both modes now create ``spi_block`` on the latch's gate
pin, with the uncertainty of SCLK, and the functional mode bounds its path
into the SCLK domain like the other crossings. The sign-off configuration
gives the clock's period and uncertainty and lists the latch as a crossing
of its own.

=====================  ======  =====
check                  before  after
=====================  ======  =====
constrained, items     16/19   19/19
exceptions, items      2/3     3/3
sdc, items             26/26   26/26
=====================  ======  =====

The exceptions check passed only once the front end was complete, because
the bounds between the core clock and the ADC clocks matched no path while
those units were port lists. All 24 exceptions now match paths, and 28,204
endpoints are covered by them.


Crossings
---------

The crossing search ran on a database written from the synthesized
netlist. Its drafts gave the schemes now listed in ``signoff/iwana_dpp.toml``:
the Gray pointers of the five FIFOs, the request and acknowledge toggles, the
sample offsets, the soft resets and reset releases, the FIFO words and the
SPI requests. All of them pass but one:

::

    fail reset/rst_n: rst_n reaches g_lane[0].u_shaper.rst_n, which is no flip-flop, ...
      ... feeds g_bus[0].u_capture.u_sync_up.stage1_q and 8127 more

The test bypass in ``reset_sync`` (``test_mode ? test_rst_n : stage2_q``) is
built of gates in a glitch-free form, whose consensus term ANDs ``rst_n``
with the synchronizer's output. ``rst_n`` then reaches every reset in the
functional mode too, and case analysis cannot remove it. The same happens
to the SPI reset selection, where the latch keeps a path to the SPI resets
in shift mode. The bypass is now a kit multiplexer cell (commit
``8945bfb``), as ``clock_mux`` has for the clocks, and the search on the
new netlist passes all 16 items, the reset scheme among them.


Not checked
-----------

Slack, clock trees, port budgets against the real clock arrival and the
crossings of the final netlist need a layout. The shaper's views came from
its synthesized netlist, not from its layout.
