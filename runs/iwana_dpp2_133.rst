Iwana-DPP2 speed grade at 7.5 ns
================================

The speed grade ``iwana_dpp2_133`` is the two-lane chip of release 2.0
with its core clock at 133.3 MHz (7.5 ns), inside 2.0's die and pad ring.
Both levels were laid out again at the new period from their first
synthesis, with scan, clock gates, 5% OCV and the 0.225 ns setup
uncertainty in from the start. This record follows each class of path
from the first layout to the signed-off one. Unless a line names another
run, the final figures come from the layout built at commit ``40782fe``
(DEF SHA-256 ``e672ddac``, the chip's stages at 8 threads) and the
sign-off runs started at that commit: ``signoff run
signoff/iwana_dpp2_133.toml --record`` with every check but DRC and LVS,
and DRC and LVS in a run of their own (``--only drc,lvs``). The shaper's
figures come from ``signoff run signoff/dpp_shaper_133.toml --record`` at
``6a43d82`` on its layout ``3933cbb2``.


Synthesis and the first layout
------------------------------

Synthesis against the grade's constraints gave::

    synth: iwana_dpp2_133 has 55300 cells, 52630 of them logic (2668 buffers, 2 ties, 11081 registers)
    synth: dpp_shaper_133 has 5369 cells, 5187 of them logic (180 buffers, 2 ties, 760 registers)

The shaper's synthesis estimated -0.488 ns at the slow corner, close to
the -0.47 ns that the plan expected for its deconvolution product. The
layout repairs closed it, so the shaper keeps 2.0's RTL: its product
register ``u_deconv.product_q`` ends at +0.192 ns in the shaper's own
sign-off run, without a second multiplier stage, and the running sum
closes in one cycle.

The chip's first global route stopped on 70 overflows in 7 places, all at
x = 1,886 to 1,893 um, y = 1,620 to 1,692 um: the mouth of the channel
between banks 4 and 5, where bank 4's read data, the hit filter's
``diff_q`` and clock nets cross into the body, one or two tracks over the
adjusted capacity. Three placements were judged at global route:

==================================================  ========================================
mouth setting                                       first global route
==================================================  ========================================
40 um held to 40% (2.0's)                           70 overflows in 7 places
80 um held to 40%                                   70 overflows in 8 places
40 um held to 25% (chosen)                          none
80 um held to 25%                                   none, but setup -0.017 ns after the tree
==================================================  ========================================


Paths by class
--------------

The first layout passed sign-off timing (``--only`` the timing checks, on
the layout at ``067ca47`` with the mouths at 25%). The table gives each
class at the slow corner, setup, and hold at the fast one, before and after
its fix.

=========================================  ==============  ==============  =========================================
class                                      first layout    final           fix
=========================================  ==============  ==============  =========================================
bank read: memory to ``rd_data``           +0.044 ns       +0.370 ns       one clock branch for each memory and
                                                                           its read-data registers
shaper: ``u_deconv.product_q``             +0.192 ns       +0.192 ns       none needed (shaper's own run)
lane multiply-accumulate ``product_q``     > +0.075 ns     +0.195 ns       none needed
lane running sum ``acc_q``                 > +0.075 ns     +0.245 ns       none needed, one cycle
``trig_out`` into 10 pF, 1.0 ns budget     > +0.075 ns     +0.124 ns       2.0's early branch, kept
``trig_out`` register's input path         (not read)      > +0.245 ns     timed with its clock lead
hold, worst, fast                          +0.004 ns       +0.037 ns       bank branches, the tree chosen below
=========================================  ==============  ==============  =========================================

Sign-off lists the five worst paths of each group, so "> +0.075 ns" marks
a class that stood behind the banks in the first layout's report, and
"> +0.245 ns" one behind the final report's five.

**Bank read.** The first layout's worst path was bank 7's read, +0.044 ns.
The memory took its clock 0.295 ns after its read-data register did, from
another branch of the tree, and the read itself takes 6.75 ns of the
cycle::

    2.4086 ^ u_bank7.u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
    9.1570 ^ u_bank7.u_sram.u_macro/A_DOUT[31] (RM_IHPSG13_1P_512x32_c2_bm_bist)
    9.6140 ^ u_bank7.rd_data[31]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    0.0444   slack (MET)

After the tree, each memory's clock pin and its 32 read-data registers
now hang on a branch of their own (``flow/iwana_dpp2_133/geometry.tcl``):
one ``sg13g2_buf_8`` drives the memory and four ``sg13g2_buf_4``, each of
eight registers, so the memory's edge leads its registers' by one buffer
in every bank alike. The paths into the memories, which that lead
shortens, stand behind the group's five worst (above +0.245 ns). A first form with one buffer for
all 33 pins raised the read to +0.188 ns but broke the cells' fanout limit
of 8 in sign-off's electrical check; the four leaf buffers raised it to
+0.354 ns in a trial layout. The bank read keeps its five cycles from a
lane's address to its operand registers in every bank of both lanes
(bank-read table below).

**trig_out.** The register takes 2.0's early branch from the clock pad,
and its path into the board's 10 pF meets the 1.0 ns budget at 7.5 ns
with +0.124 ns, as the plan expected (about +0.12 ns). The fallbacks, a
shorter branch and the 30 mA pad, were not needed, so the pad table is
2.0's::

    1.0509 ^ u_hits.trig_out$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    1.5755 ^ u_hits.trig_out$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
    6.1511 ^ u_pad_south_trig_out.u_cell/pad (sg13g2_IOPadOut16mA)
    0.1239   slack (MET)

Its own input path, from the ring's accept logic into a register clocked
about 1.2 ns early, is timed with that lead and stands behind the group's
five worst (above +0.245 ns; the router's own estimate on a trial layout
was +0.874 ns), and its reset recovery behind the asynchronous group's
five worst (above +1.013 ns).

**Hold between gated subtrees.** The first layout's worst hold, +0.004 ns
in shift mode at the fast corner, ran from the SPI's ``ack_toggle_q`` to
its synchronizer. In the final layout the worst is +0.037 ns, inside the
timestamp counter, and the worst between subtrees +0.047 ns, from bank 3's
address register into queue entry 1.


Clock tree
----------

The tree is 2.0's (every buffer size, the wide rule on the trunks) with
the bank branches. The untried fix of 2.0's spread, splitting the frame
and queue gates, was tried as ``FLOW_GATE_PARTS``: before the tree the
registers of the frame gate and both queue gates are halved by position
into two or four parts, each driven by its own copy of the gate
(``flow/common/clone_gates.tcl``). ``make dpp2_133-tree-trials`` laid out
each tree from the same placement and timed it by sign-off:

.. include:: clock_tree_trials_133.rst

Splitting the gates did not narrow the spread. In two parts hold failed
by 0.032 ns between the timestamp slots and the event builder, and in
four the spread at the slow corner widened to 0.444 ns and setup fell to
+0.103 ns. Feeding the bank branches from the memories' own leaves put
their registers two buffers below the tree and widened the spread to
0.529 ns; feeding them one level higher gave the narrowest spread,
0.377 ns, and the best hold, and is the chosen tree.

The spread above counts each memory's designed lead over its read-data
registers. ``make dpp2_133-tree-spread`` splits it, from the same
sign-off parasitics, into the spread of the sinks that the tree balances,
the lead of each bank branch, and the spread of all sinks:

.. include:: clock_spread_133.rst

The memories fall inside the tree's range and their registers above it,
so the branches widen the spread only from above, by 0.123 ns at the slow
corner. The tree's own sinks are still 0.254 ns apart at the slow corner,
above the tree builder's 0.15 ns bound, and 0.138 ns at the fast one. The
cause is 2.0's: behind the event entries' clock gates
(``u_events.g_entry[*].u_gate``, fed by a 2x leaf buffer) three levels of
8x and 4x buffers take 0.67 ns to the registers, where the lanes'
shadow-word gates drive two levels and take 0.39 ns. The trials give the
same ranking on the tree's own sinks (``make dpp2_133-tree-spread-trials``,
on the trials' layouts and parasitics at ``40782fe``):

==================================  ==================  ==================  =====================
tree                                tree's sinks, slow  tree's sinks, fast  all sinks, slow / fast
==================================  ==================  ==================  =====================
banks one level up (chosen)         0.254 ns            0.138 ns            0.377 / 0.203 ns
banks at their leaf                 0.282 ns            0.165 ns            0.529 / 0.253 ns
frame and queue gates in 2          0.270 ns            0.205 ns            0.431 / 0.245 ns
frame and queue gates in 4          0.326 ns            0.156 ns            0.444 / 0.198 ns
==================================  ==================  ==================  =====================

The slow figure stays open in ``signoff/pending``. The layout is the one
released in 2.1, so the tree was not changed again.


The testbench's trigout run
---------------------------

The speed grade holds ``trig_out`` for 37 core cycles (277.5 ns), so that
the board gets the 272 ns that the interface gives it. Until release 2.1
the testbench matched every pulse to its planned triggers as exactly 32
cycles, and the grade's trigout run failed on every pulse::

    trig_out high from edge 5557 to 5594 (37 cycles) for the triggers at samples 2078 to 2078; expected from 5557..5557 to 5589..5589

The testbench now takes the length as a run argument,
``+trig_pulse_cycles=N`` (32 when absent), in the matching, in the check of
every pulse and in their messages. The file differs from release 2.0's in
those 11 places alone, 12 lines in and 10 out (``make dpp2_133-sources``). Every bench run of the
grade passes ``+trig_pulse_cycles=37``: the sign-off configuration, the
netlist simulations, the make targets and CI. With it the grade's five
runs pass, and so do coverage, mutants and the netlist simulations, which
need every run to pass. 2.0's five runs give release 2.0's pass and
figure lines without the argument (``make dpp2-bench-release``). Each
grade's trigout run fails on the other's length alone (``make
dpp2_133-trigout-length-fails``, 24 failures, all on the pulse length,
and ``make dpp2-trigout-length-fails``).


Sign-off
--------

=====================================  =====================  ==================================================
figure                                 limit                  speed grade
=====================================  =====================  ==================================================
setup, slow, both modes                slack >= 0             +0.124 ns (func), +4.258 ns (shift)
hold, fast, both modes                 slack >= 0             +0.037 ns
``trig_out`` into 10 pF                1.0 ns at the pin      +0.124 ns
event rate, core and three segments    60,000 events/s        62,568 events/s, a period of 2,131 cycles
``lane_cycles``, ``event_cycles``      1,100 and 2,200        1,046 and 2,110 cycles
static IR drop                         2% chip, 1% shaper     8.3 mV, 0.69%; shaper 0.44 mV, 0.04%
power on the workload, typical         none set               77.2 mW, 13.1 mW of it in the clock
                                                              (2.0: 71.9 and 12.2 mW)
shaper, own run                        slack >= 0             setup +0.053 ns (``rst_n`` recovery under its
                                                              5.0 ns port budget), hold +0.124 ns, 9.21 mW
core clock spread, slow / fast         0.15 ns, tree bound    tree's own sinks 0.254 / 0.138 ns (slow open);
                                                              all sinks 0.377 / 0.203 ns
coverage, lines and branches           90% each               99.526% and 97.553%
mutants, all and control               85% and 70%            90% (27 of 30) and 85% (17 of 20)
DRC, LVS                               no marker              none: 863 rules with density (the extra rules
                                                              included); LVS clean, 25 of 25 items
=====================================  =====================  ==================================================

At ``40782fe`` the chip's run passed 24 checks and left bench, coverage,
mutants and gatesim open on the trigout run, and DRC and LVS passed in
their own run. Both count 1,014 markers inside the kit's bond pad and I/O
cells as not theirs, as for 2.0; the shaper's gave ``SIGNOFF PASS
dpp_shaper_133: 28 passed``. ``make dpp2_133-checks`` passed 9 of 9 on
that run's output: scan shift through the four chains and the shapers',
control outputs on the RTL, the synthesized and the final netlists, flat
timing across both levels in both modes at both corners, current density,
clock-net current (worst 29.8% of its limit), bank latency (every bank of
both lanes in 5 stages, worst setup slack 0.370 ns) and the shift-mode
resets.

Once the testbench took the pulse length, ``signoff run
signoff/iwana_dpp2_133.toml --record`` ran every check on the same layout
at ``a035b6d`` (8 threads, 2,559 s in DRC)::

    PASS  bench        14 of 14 items passed, 27 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  gatesim      10 of 10 items passed, 314 s
    PASS  lvs          25 of 25 items passed, 1262 s
    PASS  mutants      2 of 2 items passed, 1336 s
    PASS  drc          3 of 3 items passed, 2559 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iwana_dpp2_133: 30 passed; not applicable: frozen, rebuilt, faults, record

Its 19 recorded figures equal the rows recorded at ``40782fe``, so
``runs/signoff.csv`` did not change.


What was not done
-----------------

A second multiplier stage in the shaper and an earlier ``trig_out``
branch or the 30 mA pad were not needed and were not built. The bank
branches' level above the memories' leaves was tried at one and zero
levels only.
