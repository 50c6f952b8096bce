TopMetal2 beside the supply ring
================================

The supply ring's TopMetal2 sides, south and north, ran two 10 um lines
4 um apart over about 1,985 um in every chip level. The kit recommends 5
um of space beside a TopMetal2 line wider than 5 um where the two run side
by side for more than 50 um (rule TM2.bR). The sign-off command's DRC did
not report it, since the kit's deck measures that space with shielding
and two wide lines side by side hide each other's edges. The ring now has
5 um between its lines in all four chip levels, and every chip level's
sign-off runs an own deck that measures the rule without shielding.


The deck and its cases
----------------------

``signoff/decks/topmetal2_wide_space.drc`` keeps the parts of TopMetal2
wider than 5 um and measures every TopMetal2 edge against them, over a
run of more than 50 um, without shielding (``scripts/README.rst``). On the
1.0 layout of commit ``ea78ec4`` it gave 4 edge pairs in 2 places, each
pair counted once from either line::

    edge-pair: (2397.52,416.48;418.16,416.48)/(415.16,412.48;2400.52,412.48)
    edge-pair: (2400.52,2399.84;415.16,2399.84)/(418.16,2395.84;2397.52,2395.84)

Their middles are (1407.84, 414.48) and (1407.84, 2397.84). On the same
GDS the kit's deck, run on its TopMetal2 table with the recommended rules
(``run_drc.py --table=topmetal2 --run_mode=deep --no_density``), gave no
marker, and so did a copy of the own deck measured with shielding. The
five drawn cases of ``make check-topmetal2-deck`` pass, and
``check-topmetal2-deck-fails`` fails the shielded copy on ``wide_close``,
as it must.


The ring
--------

The ring is ``widths 10.0 spacings 5.0 core_offsets 12.0`` in the 1.0 and
the two-lane settings, so the outer line moves 1 um out, and the rails and
straps that reach it grow by 1 um. Lines of 9 um at 5 um, with the outer
edges kept, were tried on the derivative to keep the core's placement: the
straps then end where they did, but the via stacks from the rails and
straps to the ring move with its lines and the timing-driven placement still differed,
so the lines stay 10 um wide.


Layouts
-------

1.0 and revision 1.1 laid out again with no other change: no overflow in
either global route and no router violation. Both two-lane levels got new
timing-driven placements from the grid's change, and their routes after
the repairs went one track over the adjusted capacity in one place. Each
trial below was judged at global route from the placement of the row's
settings.

===============================================  ===================  ====================================================
derivative, settings                             first route          route after the repairs
===============================================  ===================  ====================================================
mouths at 40%, Metal3 cut 0.45                   0                    1 place, 3 tracks across, (1,886, 1,678) um, mouth
                                                                      between banks 4 and 5
mouths at 20% (the grade's), Metal3 0.45         0                    1 place, 1 track, (1,886, 1,670) um, same mouth:
                                                                      bank 4's read data
the same, incremental route after the repairs    0                    the same place
the same, 100 congestion rounds in place of 50   0                    the same place
mouths at 20%, Metal3 0.40                       1                    1 place, 1 track, (1,102, 986) um, in the body
mouths at 20%, Metal3 0.35 (kept)                0                    0, and no router violation
===============================================  ===================  ====================================================

The speed grade's placed timing first missed the report's gate, -0.389
ns on ``core_clk`` against -0.375 ns, on a path into the frame aligner,
while the placement's own repair found no setup violation. The report
timed with the platform's wire values alone, and every stage with the
parasitics hook, which follows the kit's extraction rules; with the hook
the report gives +0.215 ns on the same placement, and it now uses it.

===============================================  ===================  ====================================================
speed grade, settings                            first route          route after the repairs
===============================================  ===================  ====================================================
Metal2 0.2, Metal3 0.45                          1                    1 place, 1 track upright, (1,987, 1,613) um,
                                                                      capacity 5: bank 5's ``A_DOUT[8]``, ``A_BM[8]``
                                                                      and ``A_BIST_BM[8]`` with their tie cells
Metal2 0.15, Metal3 0.40                         1                    the same place
Metal2 0.1, Metal3 0.35 (kept)                   0                    0, and no router violation
===============================================  ===================  ====================================================

The router's own figures at ``8_droute`` (setup at the slow corner over
both modes, whose worst path is ``trig_out`` against the ideal clock, and
hold at the fast corner):

==============  ===========  ==========  ==========  ============  ====================  ===================
level           setup, ns    hold, ns    overflow    violations    cell area, um2        TM2.bR markers
==============  ===========  ==========  ==========  ============  ====================  ===================
1.0             -1.855       +0.062      0           0             993,471               0
1.1             -1.720       +0.068      0           0             992,301               0
2.0             -1.045       +0.058      0           0             1,223,925             0
speed grade     -1.937       +0.069      0           0             1,224,061             0
==============  ===========  ==========  ==========  ============  ====================  ===================

The two-lane levels' final DEFs equal those of the trial runs with the
same settings, each laid out in a build folder of its own. Both shapers
rebuilt to their released DEF and GDS.


Hold on the derivative
----------------------

The record run of the derivative failed hold at the fast corner in both
modes, on one of 22,696 endpoints::

    fail hold/func/fast_1p32V_m40C: -0.017611 ns (at least 0), u_bank3.wdata_q[3]$_DFF_PN0_/Q to u_ring.g_queue[0].data_q[87]$_DFF_PN0_/SCD

The router's extraction gave the same path +0.102 ns. The capture clock
runs through the queue's clock gate and its subtree, and from where the
two clock paths part sign-off sees the capture 0.239 ns later than the
launch, the router 0.124 ns. Detailed routing now ends with a scripted
ECO for the capture pins that the level's settings list
(``routed_hold_pins``): they get 0.15 ns more hold uncertainty and the
router's repair of the routed layout inserts and routes what they need.
On the derivative it inserted one ``sg13g2_dlygate4sd1_1`` (+0.084 ns on
that path), with no router violation. Sign-off's slack check on the new
layout (``--only slack``) passed 48 of 48, with hold +0.017 ns at the fast
corner and setup +0.734 ns at the slow one. The speed grade lists no pin,
since its record run met hold.


Record runs
-----------

``make signoff-chip signoff-eco1 RECORD=1 THREADS=3`` on the sources of
``c7d1a4e`` gave ``SIGNOFF PASS iwana_dpp: 30 passed`` and ``SIGNOFF PASS
iwana_dpp-eco1: 30 passed``, with the TopMetal2 deck's item
``own/topmetal2_wide_space`` passing in each DRC. Both shapers passed with
their released layouts. The two-lane levels' full record runs, side by
side with those, did not finish: the machine's memory stopped the
grade's, and the derivative's was stopped after its hold miss. Their rows
in ``runs/signoff.csv`` come from runs at ``a780a6b`` of the design, size,
structure, bench, slack, corner, parasitics, power, routing, clock, SDC,
constraint, exception and goal checks (``--only ... --record``), the
derivative's on its layout with the hold ECO. Those runs end in ``SIGNOFF
FAIL`` on the goal of the die area alone, which the size check measures
only in a full run, and are not sign-off. Their cell-area rows were not
renewed and lie within 0.4% of the new layouts'.

=====================  ==================  ==================  ==================  ==================
figure                 1.0                 1.1                 2.0                 speed grade
=====================  ==================  ==================  ==================  ==================
setup, slow            +0.264 -> +0.212    +0.263 -> +0.332    +0.907 -> +0.734    +0.143 -> +0.134
hold, fast             +0.014 -> +0.061    +0.051 -> +0.063    +0.010 -> +0.017    +0.021 -> +0.059
power, mW              61.53 -> 61.38      61.96 -> 61.53      72.05 -> 71.40      77.36 -> 77.07
wire length, m         3.224 -> 3.206      3.207 -> 3.203      3.997 -> 3.987      4.000 -> 4.025
=====================  ==================  ==================  ==================  ==================

The derivative's worst setup path is now in the hit filter
(``u_hits.max_q[36]``) and ``trig_out`` meets its budget by +1.079 ns; the
grade's is in lane 1's product register (``g_lane[1].u_lane.product_q[179]``)
and ``trig_out`` has +0.189 ns.
