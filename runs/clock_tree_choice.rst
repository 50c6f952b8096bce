Clock tree of the derivative
============================

Release 2.0 builds its clock trees from every buffer size, balanced on
skew alone, and routes the clock nets that drive buffers, inverters or
clock gates at twice the width and twice the spacing (``clock_double`` on
Metal2 to Metal5). The tree that the derivative was first signed off with
(commit ``0c5b660``) used ``sg13g2_buf_16`` alone. It held the core
registers closer together, but that spread bought no timing that the chip
needs, and it doubled the clock power. This record compares five trees on
sign-off figures and gives the reason for the choice.


How the trials were run
-----------------------

``make dpp2-tree-trials`` lays out each tree in a clone of the committed
project, from this build's synthesis, shaper and placement. The clone
redoes those stages, and the trial stops unless the shaper and the
stitched placement come out equal to the build's. It then runs the sign-off
command with ``--only parasitics,slack,clocks,electrical,power``, the
clock-tree records (``make dpp2-trees``) and the clock current check
(``make dpp2-check-clock-current``) on that run's parasitics, and
``scripts/tree_table.py`` writes the table below. ``FLOW_TREE_TRIAL``
selects each tree in the derivative's settings:

==================  ============================================================
trial               tree
==================  ============================================================
``chosen``          every buffer size, the wide rule on the trunks (release 2.0)
``largest``         ``sg13g2_buf_16`` alone, no rule (the layout of ``0c5b660``)
``mixed``           every buffer size, no rule
``large_rule``      ``sg13g2_buf_8`` and ``sg13g2_buf_16``, the wide rule
``largest_high``    ``sg13g2_buf_16``, the wide rule on Metal4 and Metal5, and
                    the clock nets routed on Metal4 and Metal5 alone
==================  ============================================================

Every trial routed with no global-route overflow and no detailed-route
violation. The ``largest`` trial gave the DEF of ``0c5b660`` again
(``4a3a70b5``), so the flow change does not touch a tree without the rule.
An earlier form of ``largest_high``, with the rule on Metal2 to Metal5 and
the clock nets on Metal3 to Metal5, overflowed global routing by one track
in one place beside bank 4, and was not carried on. Power includes each
shaper at the 8.12 mW of its own sign-off run. The workload is the
testbench's. The trials ran at commits ``d651af1`` (``chosen``,
``largest``, ``mixed``) and ``2e811c6`` (the other two), which differ only
in the Makefile's sign-off target.

.. include:: clock_tree_trials.rst


Where the spread comes from
---------------------------

The 51 clock gates are not the cause. ``make dpp2-tree-geometry`` runs
``scripts/tree_geometry.py``, which follows the core tree in a layout and
measures each gate's distance from the middle of its flip-flops, along x
plus along y. It read the placement that every trial starts from and the
routed layouts of release 2.0 and of the largest buffer alone, and wrote
the table *Clock-tree geometry of the derivative*. At placement the gates
stand 61 to 1,340 um from that middle, and the tree step moves most of
them among their flip-flops. In release 2.0's layout 45 stand within 37 um
of it. The other six stand 171 to 250 um away. Both transport gates, which
the transport region holds, stayed where they were placed, and lane 0's
``g_shadow[0]`` hardly moved. The frame gate and both queue gates, whose
flip-flops spread over most of the core, came to 171 to 214 um. Moving the
gates to their flip-flops before the tree was therefore dropped.

An earlier script outside the project had given 60 to 1,340 um at
placement, 46 gates within 44 um in the routed layout and five at 187 to
263 um. The script in the project gives the figures above instead. Its
figures for the largest buffer's layout (45 gates within 45 um, the frame
gate at 76 um, and five at 192 to 259 um) lie closer to the earlier ones,
which suggests that the earlier script read that layout.

Most of the spread lies between subtrees. With every buffer size
the builder hangs two levels of ``sg13g2_buf_2`` and ``sg13g2_buf_4``
behind most gates, 0.6 to 0.7 ns deep, and their delay follows the routed
load closely. The 18 event-entry gates, whose 65 registers each lie over
500 um by 350 um, then spread 0.06 to 0.09 ns inside their own subtrees
and end 0.1 ns apart from each other. The frame and queue gates, whose
registers cover most of the core, reach theirs 0.8 to 0.9 ns after the
gate. For the tree of every size without the rule, routing moved the
router's estimate after the tree, 0.198 ns (run record of the derivative),
to 0.284 ns on sign-off's parasitics.

The same table gives the routed clock wires' resistance and capacitance
per micron, vias included, from sign-off's slow-corner extraction of each
tree. Release 2.0's SPEF comes from ``signoff run signoff/iwana_dpp2.toml
--only parasitics`` at commit ``067ca47`` on its layout (DEF
``2f1ac9ce…``), whose exported DEF differs from that file only in the
order of the regions' members, and the trials' from their own runs. On the
layout of the largest buffer alone the trunks measure 1.62 ohm and 0.129
fF per micron, and the leaves 3.87 ohm and 0.137 fF, as the earlier script
had found (1.6 ohm, 0.13 fF and 3.9 ohm). The leaves run 64% of their
length on Metal2 and Metal3 and the trunks 6%, and the leaves carry 17
vias per 100 um against 6 on the trunks.

The wide rule was meant to halve the trunks' resistance, but sign-off's
extraction gives a wire under the rule the resistance of a default one.
The pad's net ``_000406_`` runs the same 120 um along Metal3 in release
2.0's layout, at 0.4 um under the rule, and in the trial of every size
without the rule, at 0.2 um. Read by hand, its largest resistor is
53.0 ohm in the first SPEF and 52.9 ohm in the second. Over all trunks the
tree of every size measures 1.86 ohm per micron with the rule and 1.69
without it, and 0.124 against 0.128 fF per micron. In the parasitics that
sign-off times, the rule changed the trunks' routes and spacing, not their
resistance. With it the spread at the slow corner went from 0.284 to
0.261 ns, the spread at the fast corner from 0.116 to 0.124 ns, and setup
improved by 0.19 ns. Which part of the routes made these changes was not
measured. On the trees of large buffers the rule came with a wider spread
(0.223 and 0.228 ns against 0.189 ns). An earlier reading put that on the
load of the wider wires, but the ruled trunks of those trees measure 0.123
and 0.120 fF per micron against 0.129 without the rule, so the cause is
not known.


The choice
----------

The chosen tree spends 12.2 mW on the clock, against 24.5 mW for the
largest buffer alone. The chip's power on the workload falls from 84.4 to
71.9 mW, 15% less. Setup improves from +0.842 to +0.958 ns. Hold at the
fast corner is +0.052 against +0.059 ns, and both come from scan
connections between gated subtrees, which the flow's hold repair holds
at its 0.02 ns margin over the 0.05 ns uncertainty. The spread is wider
(0.261 against 0.189 ns at the slow corner), but it is already counted in
every slack above, and sign-off's clock check at the ports passes with
either tree. The clock nets' worst current is 27% of the limit, against
34%. For a hand-off, you would take the tree that meets timing with more
setup margin and 12 mW less power, so release 2.0 takes it.

The builder's bound stays at 0.15 ns. The spread is listed as open in
``signoff/pending``, with the best figure (0.189 ns, the largest buffer
alone) and the attempts above. The tree that would close it must split
the frame and queue gates' subtrees, or clone those gates, and neither
was tried.


What was not done
-----------------

* The trials ran only the sign-off groups named above, not DRC, LVS or the
  function checks. The chosen tree is signed off in full in the
  derivative's run record and the release run.
* Gate cloning and useful skew were not tried.
* Why the wide rule moved the spread and setup, when it left the trunks'
  resistance as it was in sign-off's parasitics, was not found.
