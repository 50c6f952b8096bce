Revision 1.1, a metal-only change
=================================

Revision 1.1 adds ``TRIG_CTRL`` bit 2, which limits ``trig_out`` to
accepted triggers, and reads 0x1DA0_0101 in ``ID``. It was made on the
rebuilt 1.0 layout with spare cells and new metal only. This record gives
the change, its cones, the spare cells and nets, the masks, the timing of
the touched paths and the sign-off verdicts. The guide to the steps is the
document *Iwana-DPP metal-only ECO*.


Base
----

``make flow`` at the working tree rebuilt 1.0 from its own sources. Its
final DEF has the SHA-256 of the release run's (``1e449533…``), and its
GDS, now written without timestamps, equals the released GDS in a
layer-by-layer XOR on all 58 layer and datatype pairs (no difference, 77 s).
The README records both SHA-256, and ``eco/eco.mk`` stops the change on
any other base.


Cones
-----

``make eco-cones`` compared the 1.0 netlist with that of the patched RTL,
30,341 points in 3 s:

====================================  ========
register                              cone
====================================  ========
``u_regs.trig_ctrl_q[2]``             new
``u_regs.reg_rdata_q[0]``             changed
``u_regs.reg_rdata_q[2]``             changed
``u_hits.out_count_q[0]`` to ``[5]``  changed
``u_hits.trig_out``                   changed
====================================  ========

The list equals ``eco/eco1.cones``. With two equal netlists the comparison
fails, as ``make eco-cones-fails`` shows.


Spare cells and nets
--------------------

``eco/eco1.tcl`` placed the ten cells of the change on free spares of
groups 08 and 09, the nearest to the logic they join (distances from the
middle of the cells that each one is wired to):

==================  ==================  ==========================  ===================  ========
role                cell                spare                       place, um            distance
==================  ==================  ==========================  ===================  ========
bit 2 register      ``sdfrbpq_1``       ``spare_09_sdfrbpq_1_11``   (1380.48, 850.50)    119.5
bit 2 write         ``mux2_1``          ``spare_09_mux2_1_10``      (1396.80, 842.94)    77.8
ID read             ``nand2_1``         ``spare_08_nand2_1_4``      (1132.80, 858.06)    49.9
read data 0         ``inv_2``           ``spare_08_inv_2_0``        (1129.44, 854.28)    67.4
read data 0         ``nand2_1``         ``spare_08_nand2_1_5``      (1124.16, 854.28)    18.0
bit 2 read select   ``nand2_1``         ``spare_09_nand2_1_4``      (1402.08, 850.50)    72.3
read terms 2        ``inv_2``           ``spare_08_inv_2_1``        (1131.36, 854.28)    67.0
read terms 2        ``nand2_1``         ``spare_09_nand2_1_5``      (1399.20, 854.28)    165.3
local trigger       ``inv_2``           ``spare_09_inv_2_0``        (1405.92, 850.50)    146.1
pulse start         ``a21oi_1``         ``spare_09_a21oi_1_8``      (1397.28, 850.50)    24.4
==================  ==================  ==========================  ===================  ========

Three 1.0 pins moved to nets of the change: ``reg_rdata_q[0]``'s D,
input A2 of ``_64489_`` (the read terms of ``reg_rdata_q[2]``) and the
input of ``rebuffer2619``, which drives the pulse counter's start. The
router took 24 nets: 7 that lost a pin (four tie nets, ``_32015_``,
``_32046_``, ``u_hits.trig_local``), 7 that gained one and kept their wires,
and 10 new ones. It reported no violation and no antenna, in about 20 s.
Five neighbouring nets were moved to make way (``net746``,
``u_regs.counter_q[1][13]``, ``u_ring.fresh_q[0]``, ``u_ring.fresh_q[1]``
and ``u_sched.word_q[6]``), so sign-off's frozen check counts 29 nets
rerouted, and no cell added, removed, resized or moved.

.. image:: ../doc/figures/iwana_dpp_eco1.png
   :width: 600
   :alt: the nets and spare cells of the change

The picture, drawn by ``make eco-picture`` from the working tree's ECO
DEF, shows the new nets (green) and the ten spare cells (yellow) between
x = 1000 and 1480 um and y = 780 and 930 um: group 08 on the left, group 09
on the right, and the pulse start's net rising to ``rebuffer2619``. The
other nets and the grid are left out.

The new register stays out of the scan chains: the chains keep the lengths
of release 1.0, and the one bit is read back through the SPI target.


Masks
-----

``make eco-masks-release`` compared the 1.0 and 1.1 GDS:

::

    masks changed: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4
    masks kept: Activ, GatPoly, Cont, Passiv, pSD, DigiBnd, SRAM, SalBlock, NWell, EdgeSeal,
      Substrate, dfpad, ThickGateOx, Via4, Metal5, EXTBlock, TopVia1, TopMetal1, TopVia2, TopMetal2
    masks: PASS, every kept mask is unchanged

The XOR areas are 4.0 um2 on Metal1, 722 on Metal2, 1,143 on Metal3 and
177 on Metal4, fill included, and 1.7, 5.5 and 0.4 um2 on Via1 to Via3.
Metal4 and Via3 change because two tapped nets, the TRIG_CTRL address
decode ``_31820_`` and the buffered write data ``net2823``, run on Metal4
and have no copy of equal function routed lower (the other decode,
``_06297_``, already drives the limit of 8 loads), and because the router
moved ``u_sched.word_q[6]`` on Metal4. Three ways to keep
Metal4 were tried on the same base:

====================================================  =========================================
try                                                   Metal4
====================================================  =========================================
every touched net held to Metal2 and Metal3           the router took ``net2823``'s Metal4 wire
                                                      down, and moved two neighbours on Metal4
nets with upper wires left free                       ``net2823``'s branch and one neighbour on
                                                      Metal4; later a branch on Metal5
every other net dont_touch                            the same as above: the router still moves
                                                      neighbours
nets with upper wires held to their own top layer     branches of the two nets and one
(kept)                                                neighbour on Metal4, nothing above
====================================================  =========================================

Fill follows each layer's own wires, so it is unchanged on every kept mask.


Timing of the touched paths
---------------------------

The router's extraction, slow corner for setup and fast for hold, from the
ECO stage's report before and after the change:

=====================================  ==========  ==========  =========  =========
endpoint                               setup, ns   setup, ns   hold, ns   hold, ns
                                       before      after       before     after
=====================================  ==========  ==========  =========  =========
``u_regs.reg_rdata_q[0]``              3.188       2.812       0.319      0.423
``u_regs.reg_rdata_q[2]``              3.648       2.947       0.286      0.286
``u_hits.trig_out``                    5.964       1.552       0.288      0.288
``u_hits.out_count_q[5]``              6.388       2.043       0.283      0.283
``u_ring.hit_start``                   3.081       2.895       0.694      0.771
bit 2 register                         ..          4.009       ..         0.266
=====================================  ==========  ==========  =========  =========

The pulse start now waits for the acceptance, which takes most of the
4.4 ns that ``trig_out`` lost. The chip's worst slacks did not move.


Hold margin and clock spread
----------------------------

The change adds no clock sink: the spare flip-flop was already on the core
clock tree, which keeps its 6,900 sinks. Sign-off of the working tree's
revision 1.1 layout and the clock-tree record of that layout
(``make records`` pointed at it) against the release 1.0 run:

=====================================  =========  ============
figure                                 1.0        revision 1.1
=====================================  =========  ============
hold slack, worst, fast corner         +0.014 ns  +0.014 ns
setup slack, worst, slow corner        +0.264 ns  +0.264 ns
``core_clk`` register spread, slow     0.321 ns   0.321 ns
``spi_sclk`` spread, slow              0.167 ns   0.167 ns
``adc0_clk`` spread, slow              0.157 ns   0.157 ns
=====================================  =========  ============

The worst hold path is still the scan connection into
``g_lane[0].u_lane.over_pipe_q[0]`` at the fast corner, which the change
does not touch.


Checks on the revision's layout
-------------------------------

On the working tree's layout, ``make eco-checks`` passed 8 of 8: the four
chains of 2,581 flops and the shaper's 760 shift every bit (the new
register is in no chain), the control outputs are known after reset and
``ID`` reads 0x1DA0_0101, flat timing passes in both modes at both corners,
and current density and bank latency pass. The first try of that target
failed the control-output check on the ID read, since the check's bench
expected 0x1DA0_0100; the patch now gives the revision's copy of that bench
the new value. ``make eco-mutants`` caught 12 of 12 hand-made mutants of
the change with the ``trigout`` run, and ``make eco-mutants-fails`` let 7
survive with a run that skips the cases with bit 2 set, as it must.


DRC with the kit's extra rules
------------------------------

The release bars leave the kit's extra DRC rules out above 10,000 cells,
so they had not run on a layout with the spare groups. They ran once on
the revision 1.1 GDS, by the sign-off command without the release bars::

    signoff run signoff/iwana_dpp_eco1.toml --only drc -j 4 --out ...

    PASS  drc          3 of 3 items passed, 4679 s
            note: black boxes, not checked inside: dpp_shaper (passed in build/signoff/dpp_shaper/report.json)
            note: not counted: 1014 markers inside black boxes, where a bond pad meets its I/O cell
              (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The main deck with density and the six extra decks counted no marker, in
78 minutes. The GDS that it read has the SHA-256 ``2c1f31f7…``, the same as
the revision 1.1 GDS of the release run, and the 1.0 layout differs from it
only on Metal1 to Metal4 and Via1 to Via3. The shaper is read as a black
box here, from its own passing run on the same GDS, and the 1,014
``Pad.fR`` markers where the kit's bond pads meet their I/O cells are not
counted, as in release 1.0.


Sign-off
--------

Release 1.1 is the run at commit ``e730700``: one ``make signoff
THREADS=8 FLOW_THREADS=4 RELEASE=1`` from a fresh clone beside the working
checkout (so that the lock check finds the locked limits), with an empty
``build/``, in 91 minutes. It rebuilt 1.0 with the released DEF and GDS
(the base check printed both SHA-256), applied the change (the same DEF,
``d73fd664…``, and GDS, ``2c1f31f7…``, as the working tree's), listed the
same cones and masks, and ran the sign-off command under its release bars,
the 1.0 chip and revision 1.1 side by side after the shaper::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS dpp_shaper: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2251 s
    PASS  lvs          25 of 25 items passed, 2530 s
    PASS  drc          3 of 3 items passed, 2897 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iwana_dpp: 31 passed; not applicable: frozen, rebuilt, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 760 s
    PASS  mutants      2 of 2 items passed, 2331 s
    PASS  lvs          25 of 25 items passed, 2556 s
    PASS  drc          3 of 3 items passed, 2969 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iwana_dpp-eco1: 32 passed; not applicable: rebuilt, faults

    mutants: PASS                       (the 12 hand-made mutants, make eco-mutants)
    checks: 8 passed, 0 failed          (1.0 layout)
    checks: 8 passed, 0 failed          (revision 1.1 layout)

The revision's figures: coverage 99.1% of lines and 96.4% of branches,
mutants 27 of 30 and 17 of 20 (the survivors are those of 1.0's draw),
power 61.53 mW, IR drop 0.49%, setup +0.264 ns and hold +0.014 ns. The
router's own timing in the ECO stage reports one endpoint at -1.762 ns,
before and after the change alike, as in 1.0's routing stage; sign-off's
timing of the same layouts passes at +0.264 ns.

Before that run, two sign-off runs on the working tree found two faults,
both fixed at their cause: a ninth load on ``_38744_/Y`` (electrical), and
the levels check, which found no run of the shaper on the same RTL while
the revision's design file named a copy of every RTL file; the design file
now takes the 1.0 files and only the four changed ones from the copy.
