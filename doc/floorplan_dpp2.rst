Iwana-DPP2 floorplan
====================

Iwana-DPP2 has the pad ring, the L-shaped core, the notch and the power
grid of Iwana-DPP, at a larger side, and a floorplan of its own inside the
L for two lanes. This guide gives what differs from the document
*Iwana-DPP floorplan and power grid*, which you should read first. Every
figure is set by ``flow/iwana_dpp2/settings.tcl`` and ``floorplan.tcl`` or
read from the layout signed off in the sign-off run started at commit
``e83d81f``, which the release 2.0 run at ``7b70503`` rebuilt to the same
DEF and GDS (run records of the derivative, of its clock tree and of
release 2.0).

.. figure:: figures/iwana_dpp2_floorplan.png

   The derivative's floorplan by unit, drawn by ``make dpp2-figures`` from
   the final DEF.


Outline
-------

The outline was fixed at the RTL freeze by the method of 1.0, and the
specification (section *Two-lane derivative*) derives it:

=====================  ======================  ====================================
quantity               value                   from
=====================  ======================  ====================================
core side S            2,177.28 um             4,536 sites by 576 rows, frozen
notch                  725.76 um square        1,512 sites by 192 rows
body (south-west)      1,451.52 x 1,451.52 um  3,024 sites by 384 rows
die                    3,058 um square         2 x (140 + 180 + 120) + S, set by
                                               the core
die area               9,351,364 um2           sign-off's ``die_area_um2``
cells and macros       57.9% of the L          1,221,478 um2 of cells after scan,
                                               trees and repairs and 1,219,027 um2
                                               of macros (51.5% of the core's
                                               bounding square, sign-off's figure)
=====================  ======================  ====================================

In die coordinates the core starts at (440.16, 438.48) um and the inner
corner of the L lies at (1,891.68, 1,890.00) um. The pad table is 1.0's,
and with 3,058 um sides its rows spread the same pads further apart.


Banks
-----

The banks keep 1.0's facing pairs, orientations and 70 um channels, with
their registers in the channels. Both arms hold their pairs toward the
inner corner, where the lane fronts take the read data, so that the near
pairs' mouths open right beside the transport region. The free ends of the
arms, by the west and south pad rows, hold the ADC captures of adc0 and
adc1.

=====  =========  ===============================  =========================================
arm    pairs      place in die coordinates         channel mouth, distance to inner corner
=====  =========  ===============================  =========================================
north  0, 1       x 889.92 to 1,342.38, y 1,908.9  x 1,081 to 1,151, about 770 um
north  6, 7       x 1,409.76 to 1,862.70           x 1,601 to 1,671, about 250 um
east   3, 2       y 914.76 to 1,370.70, x 1,891.7  y 1,106 to 1,179, about 750 um
east   5, 4       y 1,425.06 to 1,881.00           y 1,616 to 1,689, about 240 um
=====  =========  ===============================  =========================================

The read-data registers of the far pairs lie nearer the inner corner than
the plan's 1.5 to 1.65 mm: up to 1,225 um (bank 0) and 1,211 um (bank 3) by Manhattan
distance, with their centres 833 um and 800 um away (D7). The read-data
stage binds at 1.095 ns of setup slack (bank 2), and the transport stage
keeps 6.095 ns or more (``doc/bank_latency_table_dpp2.rst``, generated).


Lanes and shapers
-----------------

Both lanes' transport registers (224 each) and their two clock gates are
held in one region at the inner corner, from (1,620.2, 1,618.5) to
(1,880.2, 1,878.5) um, beside the mouths of banks 6 and 7 and of banks 5
and 4 (D4). Each read-data wire therefore runs once from its mouth and
branches only inside the region. The operand registers that the transport
stage feeds sit just south-west of it, lane 0's west of lane 1's:

===============================  ===================================  ====================
registers                        middle 80%, die coordinates, um      unit in the picture
===============================  ===================================  ====================
transport, lane 0                x 1,629 to 1,794, y 1,650 to 1,843   transport registers
transport, lane 1                x 1,700 to 1,868, y 1,642 to 1,862   transport registers
lane 0 front, other registers    x 636 to 1,564, y 1,026 to 1,465     lane 0 front
lane 1 front, other registers    x 1,625 to 2,027, y 588 to 1,419     lane 1 front
===============================  ===================================  ====================

The two ``dpp_shaper`` blocks stand side by side on the body's south edge,
lane 0's unturned at (554.88, 449.82) um and lane 1's mirrored (``MY``) at
(1,110.24, 449.82) um. Their ports, on their north edges, face their lane
fronts and the event builder above them. They keep their ports on a north
or south edge, because their TopMetal1 supply pins run north-south and the
chip's TopMetal2 straps, which feed them, run east-west. Lane 1's shaper
ends 285 um short of the east arm, so that the arm's south end, where the
adc1 capture stands, stays open to the body.

The coefficient memory stands on the body's west edge at (452.16,
1,285.2) um, pins north, clear of both shapers' ports. Its loads into
both lanes' shadow registers take one word a cycle, and the path has
several nanoseconds to spare at any place in the body.


trig_out
--------

The 60 um gap between the shapers lies under the ``trig_out`` pad. The
``trig_out`` register is held within 30 um of the pad's middle and 60 um
of the core's edge, in that gap (19 um aside, 53 um up in the signed-off
layout). It takes the core clock from a branch of its own: four
``sg13g2_buf_8``, one every 330 um, from the core clock pad's net along
the pad's height and then south through the gap, which the flow wires after
the tree is built. Its clock arrives at 1.051 ns at the slow corner,
against 1.930 to 2.451 ns for the other core registers, and its output
path keeps 1.105 ns of setup slack into the board's 10 pF against the
1.0 ns budget (D3). The sign-off configuration lists the register under
``timing.offset``. The floorplan check holds the register's place
(``trig_out_register``) and the transport region (``transport_region``),
and ``make dpp2-check-registers-fails`` shows both failing on a layout
with the registers moved.


Routing, clock and grid
-----------------------

Cells are held to 20% density 40 um deep at the four channel mouths,
against 40% in 1.0. The corridor east of 1.0's coefficient memory has no
counterpart. Global routing cuts the capacity of Metal3 by 0.35 against
1.0's 0.45, and the speed grade that of Metal2 by 0.1 against 0.2. It
reports no overflow, and detailed routing no violation.

The clock trees are built from every buffer size, balanced on skew without
the data paths, and the clock nets that drive a buffer, an inverter or a
clock gate (514 of them) are routed at twice the width and twice the
spacing on Metal2 to Metal5 (rule ``clock_double``). The leaf nets keep
the default rule. The core tree's registers, latches and memories lie
0.261 ns apart at the slow corner and 0.124 ns at the fast one, against
the builder's bound of 0.15 ns and 0.321 ns in 1.0. The clock takes
12.2 mW of the chip's 71.9 mW at the typical corner on the workload.

This tree was chosen on sign-off figures over the one built from
``sg13g2_buf_16`` alone, with which the derivative was first signed off.
That tree held the registers 0.189 ns apart, but it spent 24.5 mW on the
clock (84.4 mW in all) and met setup with 0.12 ns less margin (+0.842
against +0.958 ns). Hold is met in both at the fast corner (+0.059 and
+0.052 ns), and the wider spread is already part of every slack, so no
path needs the narrower one. You would keep the tree that meets timing
with more setup margin and 12 mW less power. The run record *Clock tree
of the derivative* compares five trees and gives the cause of the spread,
which stays open in ``signoff/pending``.

The power grid is 1.0's, with the macro grids of the north arm's banks on
TopMetal1 and of the east arm's banks and the coefficient memory on
Metal5. The static drop is 7.52 mV (0.63%) on the worst rail, within the
chip's 2%.
