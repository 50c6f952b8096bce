Reservation at window ready: the new layouts
============================================

Two faults of the scheduler and the ring were mended in revision 1.1, the
two-lane chip and its speed grade. ``pass_sched`` asked the event builder
for space only while idle, for the oldest held window, so an event whose
window became ready during the older event's passes was reserved, or
dropped and released, only after those passes. With the readout stalled,
two windows then stayed held for about 3,000 core cycles, and every
trigger and frame in that time was lost. At ``PRETRIG`` 0 the ring refused
a trigger taken between a release and the next written frame, because its
fresh-word term held while the count was at most ``PRETRIG``. The ring now
describes the newer held window as well, the scheduler reserves its space
while the lanes run the older event and releases it at once when the space
is not there, and the fresh-word term holds only for ``PRETRIG`` above 0.
The testbench runs ``reserve`` and ``pretrig0`` fail on release 2.2's RTL
and pass on the mended RTL (testbench cases, section *Runs*).

The mend needs state and wide multiplexers that the spare cells of 1.0
cannot carry, so revision 1.1 is laid out in full by the 1.0 flow. Every
level was laid out at the pinned thread counts: 4 for 1.1, 8 for the
two-lane levels.


Two-lane chip
-------------

The first layout of the mended RTL met the router's figures, and the
sign-off run on it (``--only slack,electrical``) failed electrical::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_clkmux_spi.u_cell/S 2.517 ns (at most 2.507),
         g_adc_clock[2].u_clkmux_adc.u_cell/S 2.514 ns (at most 2.507)

Both select pins hang on ``test_mode`` behind an inverter pair that the
timing repair had put there, an ``sg13g2_inv_1`` driving 0.28 pF over
1,500 um. Both modes hold ``test_mode`` and ``scan_en`` constant, so the
flow's repairs saw no slew on those nets (0.34 ns estimated), while
sign-off judges it (2.11 ns estimated with the case analysis lifted, 2.52
ns extracted). The flow now repairs those nets once more after the timing
repairs on the routes, with the case analysis lifted and a slew margin of
25% (``level_route_repair``); on this layout that inserted 90 buffers and
resized 47 cells.

=====================  ================  ================
figure                 first layout      with the repair
=====================  ================  ================
setup, slow            +0.896 ns         +0.907 ns
hold, fast             +0.022 ns         +0.010 ns
electrical             17 of 19          19 of 19
cell area              1,221,051 um2     1,221,637 um2
=====================  ================  ================


Speed grade
-----------

The grade's first global route overflowed by one track in one gcell at
(1886, 1678), where bank 4's read data and the hit filter's wires cross the
mouth between banks 4 and 5, as in release 2.1. The first routes only give
the repairs their wires, so that round now reports and saves its overflow,
and only the repaired round must be clear. The repaired round still
overflowed by one track beside it, so the mouths hold their cells to 20%
instead of 25%. The placed estimate then missed by 0.459 ns (0.916 ns at
25%), on paths into the frame aligner that weak gates drive over long
wires, beyond the 5% of the period (0.375 ns) that the CI placement check
allows, and sign-off found hold missed by 0.003 ns at the fast corner,
from ``u_bank2.wdata_q[14]`` to the scan input of
``u_ring.g_queue[0].data_q[95]``. The grade now repairs setup after
placement as well (``level_place_repair``).

=====================  ================  ================
figure                 mouths at 20%     with the repair
=====================  ================  ================
placed estimate        -0.459 ns         -0.321 ns
setup, slow            +0.062 ns         +0.143 ns
hold, fast             -0.003 ns         +0.021 ns
electrical             19 of 19          19 of 19
cell area              1,222,916 um2     1,219,420 um2
=====================  ================  ================


Revision 1.1
------------

Level ``iwana_dpp_1_1`` runs the 1.0 flow's scripts and settings on the
patched netlist, in 1.0's die, pad ring and floorplan, with 48 spare
groups by 1.0's rule. Global routing had no overflow and detailed routing
no violation. The chains now hold every register of 1.1, 2,583 to 2,584
flops each against 2,581 in 1.0. Its worst setup path is ``trig_out``, as
in 1.0.


Record runs
-----------

``make dpp2-signoff RECORD=1`` and ``make dpp2_133-signoff RECORD=1`` at
commit ``b28a00f``, and ``make eco eco-signoff RECORD=1`` then
``make eco-checks`` at ``18543dc``, all with ``THREADS=4``::

    SIGNOFF PASS dpp_shaper: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS iwana_dpp2: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS dpp_shaper_133: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS iwana_dpp2_133: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS iwana_dpp-eco1: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks passed 9 of 9 on 2.0 and on the grade and 8 of 8 on
1.1.

==================  ===================  ===================  ===================
figure              1.1                  2.0                  grade
==================  ===================  ===================  ===================
setup, slow         +0.264 -> +0.263 ns  +0.958 -> +0.907 ns  +0.124 -> +0.143 ns
hold, fast          +0.014 -> +0.051 ns  +0.052 -> +0.010 ns  +0.037 -> +0.021 ns
cell area, um2      989,534 -> 993,805   1,221,478 ->         1,216,778 ->
                                         1,221,637            1,219,420
power, mW           61.53 -> 61.96       71.87 -> 72.05       77.23 -> 77.36
excepted endpoints  1,344 -> 1,240       1,344 -> 1,522       1,344 -> 1,522
==================  ===================  ===================  ===================

In 2.0 and the grade the ``rst_n`` port's 8 ns bound covers 89 more
endpoints a mode, the reset pins of the SPI target's registers, which the
synthesized reset terms now reach through gates that the two modes share.
The same paths from ``spi_cs_n`` gave the shift views setup and hold arcs,
which the hand-off read-back refused. Every SPI reset equals ``rst_n`` in
the shift mode (``check-shift-resets`` passed on both layouts, and an
exhaustive evaluation of the 11-gate cone of ``u_spi.miso_q``'s reset
found no dependence on ``spi_cs_n`` with ``test_mode`` high), so the
shift views are written with a false path from ``spi_cs_n``. The three
read-backs then passed.


Not checked
-----------

The race in which the newer window's reservation is answered in the
cycles of the older event's last record is handled (the older release
waits for the answer) but no run reaches it. The clock spreads of the new
trees are in the pending rows.
