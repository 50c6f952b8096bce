Iwana-DPP2, the two-lane derivative
===================================

This record covers the derivative ``iwana_dpp2`` from its RTL freeze to
its sign-off: the cells at freeze, the outline, the floorplan, global
routing, the clock trees, the worst paths and hold margins, the bank-read
table of both lanes, the testbench's figures and the sign-off verdicts.
Every layout figure below comes from the layout built at commit
``0d61085`` (the flow stages at 8 threads) and the sign-off run started at
that commit with ``signoff run signoff/iwana_dpp2.toml --record -j 12``,
unless a line names another run.

That layout's clock tree, built from ``sg13g2_buf_16`` alone, was later
replaced by the tree of every buffer size with a wide rule on its trunks
(commit ``905ca23``). The run record *Clock tree of the derivative* gives
the trials and the reason, and the record of release 2.0 gives the figures
of the released layout. The clock-tree and sign-off figures below are
those of the first layout.


Freeze and outline
------------------

The two-lane testbench passed on the derivative's sources as they were
added, so the RTL was frozen at ``8a285e5`` with no change. Synthesis of
the frozen RTL::

    synth: iwana_dpp2 has 55199 cells, 52154 of them logic (3043 buffers, 2 ties, 11081 registers)

The outline follows the method of 1.0 (specification, section *Two-lane
derivative*). The floorplan log of the frozen netlist::

    L area 4213821 um2, cells 954554 um2, macros 1219027 um2, utilization 51.6%, of the rows 33.6%
    side S at 52% would be 2168.5 um, against 2177.28 um set

S = 2,177.28 um is the first side above 2,168.5 um that is whole in sites
and rows. The core sets the die at 3,058 um square, and sign-off reads
``die_area_um2`` 9,351,364.


Floorplan
---------

The floorplan is the derivative's own (document *Iwana-DPP2 floorplan*).
A first run with 1.0's floorplan carried over (both shapers in the body's
south-west corner, both bank pairs of each arm where 1.0 has them) gave a
setup worst slack of -0.014 ns at placement. The two-lane floorplan, with
the pairs moved toward the inner corner, both transport sets held in one
region there and the shapers under their lane fronts, gave +0.224 ns at
the same stage. The floorplan check passes with the derivative's two new
items::

    check transport_region: pass (lanes {225 225} in (1620.2 1618.5) to (1880.2 1878.5))
    check trig_out_register: pass (19.2 um aside of its pad, 52.9 um above the core's edge)

``make dpp2-check-registers-fails`` moves one lane-1 transport register
and the trig_out register and sees both items fail.


Placement and global routing
----------------------------

The router's own figures at each stage (slow corner setup, fast corner
hold, both modes):

===========  ===============  ==============  ========  ==============
stage        setup worst, ns  hold worst, ns  overflow  cell area, um2
===========  ===============  ==============  ========  ==============
6_cts        0.944            0.030           n/a       1,262,224
7_groute     0.920            0.064           0         1,272,767
8_droute     see below        0.061           n/a       1,272,778
===========  ===============  ==============  ========  ==============

Global routing reports no overflow anywhere, the channel mouths included
(D4), and detailed routing ends with no violation. At ``8_droute`` the
router's own extraction puts 1.86 pF on the core clock's port net, the bond
pad's metal and the pad cell's pin, so its one failing end (``trig_out``,
-1.035 ns) carries 2.1 ns of port delay that sign-off's extraction does
not give. Sign-off's figures below are the ones that count.


Clock trees
-----------

The builder was bounded at 0.15 ns, as for 1.0. In release 1.0 the core
tree's registers, latches and memories lay 0.321 ns apart at the slow
corner. The cause lay in the subtrees behind the 51 clock gates: the
builder put two levels of 2x and 4x buffers there, about 0.2 ns a level,
and balanced the gates' arrivals only coarsely against them. Three
changes were tried. The figures are the spread of the core tree's late
arrivals over its registers, latches and memories at the slow corner, on
placement estimates after the tree or on the router's extraction after
detailed routing:

============================================  ============  ==============
tree                                          after tree    after routing
============================================  ============  ==============
builder choosing for timing, all buffers      0.244 ns      not routed
builder on skew alone (``-no_timing``)        0.198 ns      0.254 ns
builder's own repair of the routed tree       n/a           no change, its
                                                            rounds undone
skew alone, ``sg13g2_buf_16`` alone           n/a           0.185 ns
============================================  ============  ==============

Tighter skew limits, shorter buffer distances, a smaller cluster span, a
lower load ratio and a 60 ps slew aim gave the same or a wider spread.
The layout keeps the builder on skew alone with ``sg13g2_buf_16``.
``make dpp2-trees`` on the sign-off parasitics then gives:

=================  ==============  ===================  ==================
clock, corner      spread, ns      1.0's spread, ns     latency, ns
=================  ==============  ===================  ==================
core_clk, slow     0.189           0.321                1.927 to 2.376
core_clk, fast     0.137                                0.827 to 1.073
scan_clk, slow     0.189                                as core_clk
=================  ==============  ===================  ==================

The core tree is still 0.039 ns over the builder's bound at the slow
corner. The spread is now spread evenly over the 8,443 sinks of a
2,177 um core, with no tail of one gate's subtree, and no setting of the
builder that was tried narrowed it further. It stays open.

The ``trig_out`` register takes its clock from four ``sg13g2_buf_8`` on a
branch of its own that leaves the core clock pad's net ahead of the tree
(D3). Its clock arrives at 1.082 ns at the slow corner, against 1.976 ns
in 1.0, and sign-off lists it under ``timing.offset``.


Worst paths and hold
--------------------

From the sign-off run's reports (``timing/MODE/CORNER/sta.tsv``):

======================================================  ============  ============
path                                                    derivative    release 1.0
======================================================  ============  ============
worst setup, func, slow                                 +0.842 ns     +0.264 ns
``trig_out`` output, func, slow                         +1.076 ns     +0.264 ns
worst hold, both modes, fast                            +0.059 ns     +0.014 ns
======================================================  ============  ============

The worst setup path runs from the event reset synchronizer
(``u_rst_events.stage2_q``) to lane 1's shaper ``rst_n`` pin, followed by
lane 0's product registers (+0.883 ns). The worst hold paths are scan
connections from one gated subtree into the next, as in 1.0, such as
``u_ring.g_queue[0].data_q[195]`` into ``u_ring.g_queue[1].data_q[195]``.
With the gated subtrees closer to the rest of the tree, the capture clock
of such a connection arrives later than the launch by less, and the flow's
hold repair (0.02 ns over the 0.05 ns hold uncertainty) leaves 0.059 ns
where 1.0 had 0.014 ns.


Bank read
---------

``make dpp2-check-latency`` finds five stages for every bank and both
lanes, and ``doc/bank_latency_table_dpp2.rst`` (generated) gives each
stage's slack. The read-data stage binds, as in 1.0, with 1.095 ns at the
worst (bank 2, both lanes). The transport stage, from the read-data
registers in the channels to the transport region at the inner corner,
keeps 6.095 ns or more, against 5.205 ns in 1.0. The farthest read-data
registers (banks 0 and 3) lie up to 1,225 um from the inner corner by
Manhattan distance (D7).


Testbench
---------

From the sign-off bench at ``8a285e5`` (``--only design,bench,goals``),
and again in the sign-off run:

==================  ======  ======  ===========================
figure              value   limit   note
==================  ======  ======  ===========================
``lane_cycles``     1,046   1,100   longest pass on either lane
``event_cycles``    2,111   2,200
``event_period``    2,131           12 back-to-back events
event rate          55,138          events/s at 117.5 MHz
==================  ======  ======  ===========================

The testbench sees the chip's pins alone, so ``event_cycles`` is taken
from the window's end and the record headers and can read long by a few
cycles, and ``event_period`` is measured between result headers.

The bench check sums the wall times of the five runs against 40 s, because
gate-level simulation and the mutants repeat them. The C++ build before
them takes about 21 s at 4 threads and is not counted. The runs simulated
11.2 ms in all (align 4.26 ms, resets 2.69 ms, workload 2.16 ms, lanes
1.62 ms, trigout 0.50 ms) at about 350 us a second, and nearly all of that
time goes into evaluating the chip at each separate time step, mostly its
clock gates and their triggers. Waits and printing cost little, and no run
prints more than 100 lines. The testbench drove each ADC word 4.5 ns after
the rising clock edge and the falling edge 0.5 ns later, three steps a
cycle on each of the four buses. The word now changes with the falling
edge, 5.0 ns after the rising one and still inside the bus's 3.5 to 5.5 ns,
so each bus takes two steps a cycle. This takes 21% of the instructions
off the trigout run (counted with callgrind), and every run prints the
same lines as before. The align run's 16,500 ``trig_in`` pulses for
``BUSY`` now come every 60 ns, high and low for the interface's least
30 ns, instead of every 80 ns, which takes 0.33 ms off that run. Every case keeps its steps and checks, and the
figures are unchanged.

The bench (``--only design,bench -j 4``) was run three times before and
three times after, in turns, once with a load average of 2.7 to 7.6 on
the machine's 15 cores and once with 10.4 to 13.3:

==============  ==================  ==================  ==============
load            before, s           after, s            after, mean
==============  ==================  ==================  ==============
2.7 to 7.6      30.6, 35.7, 34.5    22.6, 23.1, 25.6    23.8 s (-29%)
10.4 to 13.3    37.9, 42.6, 38.3    26.5, 23.7, 33.9    28.0 s (-29%)
==============  ==================  ==================  ==============

In the loaded runs align took 9.8 s on average (12.9 s before), resets
6.5 s (10.3 s), workload 5.8 s (9.1 s), lanes 4.2 s (5.3 s) and trigout
1.7 s (2.0 s).


Sign-off
--------

The shaper's own run (``signoff run signoff/dpp_shaper.toml -j 6``), on
its released layout, which the levels check reads::

    SIGNOFF PASS dpp_shaper: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The derivative's run:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  bench        14 of 14 items passed, 34 s
    PASS  placement    3 of 3 items passed, 55 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  crossings    13 of 13 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  parasitics   3 of 3 items passed, 118 s
    PASS  electrical   19 of 19 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  slack        48 of 48 items passed, 122 s
    PASS  corners      12 of 12 items passed, 122 s
    PASS  grid         11 of 11 items passed, 145 s
    PASS  exceptions   3 of 3 items passed, 306 s
    PASS  clocks       28 of 28 items passed, 338 s
    PASS  constrained  19 of 19 items passed, 341 s
    PASS  gatesim      10 of 10 items passed, 343 s
    PASS  sdc          26 of 26 items passed, 351 s
    PASS  macros       15 of 15 items passed, 393 s
    PASS  power        9 of 9 items passed, 416 s
    PASS  ir           2 of 2 items passed, 513 s
    PASS  rtl          7 of 7 items passed, 573 s
    PASS  routing      6 of 6 items passed, 576 s
    PASS  mutants      2 of 2 items passed, 686 s
    PASS  lvs          25 of 25 items passed, 1256 s
    PASS  drc          3 of 3 items passed, 2710 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_workload_from_ns=3.6668e+05 bench_workload_to_ns=9.1029e+05 bench_lane_cycles=1046 bench_event_cycles=2111 bench_event_period=2131 synth_cells=55277 die_area_um2=9.3514e+06 core_area_um2=4.7405e+06 cell_area_um2=1.2728e+06 wire_length_um=3.9618e+06 power_mw=84.383 period_ns=8.5106 setup_slack_ns=0.84171 hold_slack_ns=0.059423 timed_endpoints=67681 exceptions=25 excepted_endpoints=1344 max_delays_ns=8 event_rate_per_s=55138
    SIGNOFF PASS iwana_dpp2: 30 passed; not applicable: frozen, rebuilt, faults, record

The run took 45 minutes at 12 threads, DRC 2,710 s of them beside the other checks. The main deck
ran with density and the kit's extra rules (863 rules), because this was
not a release run, and counted no marker outside the black boxes. The 1,014
``Pad.fR`` markers where the kit's bond pads meet their I/O cells are not
counted, as for 1.0. The shaper is read as a black box from its own
passing run on the same GDS. The run wrote its figures into
``runs/signoff.csv`` (``--record``), which is committed with this record.
Static IR drop is 10.52 mV (0.88%) on the worst rail, against the chip's
2%, and power 84.4 mW at the typical corner on the workload.

``make dpp2-checks`` on the same run's output::

    flat: PASS func slow
    flat: PASS func fast
    flat: PASS shift slow
    flat: PASS shift fast
    current: PASS every segment and via of 2 nets within its limit
    latency: PASS every bank reads in 5 stages in lanes 0, 1, worst setup slack 1.095 ns
    shift: PASS with test_mode at 1 every SPI reset equals rst_n, whatever the latch holds
    checks: 8 passed, 0 failed

Scan shift passed through all four chains (3,150 flops each, both
shapers' chains among them) and the shaper's own chain, and the control
outputs read ``ID`` 0x1DA0_0200 with no unknown output on the RTL, the
synthesized and the final netlists.

``make dpp2-signoff THREADS=8`` from a fresh clone of ``0c5b660`` with an
empty ``build/``, beside the working tree so that the lock check finds the
locked limits, took 58 minutes. It rebuilt the shaper with its released
DEF (``04f62417…``) and the derivative with the same DEF (``4a3a70b5…``)
and GDS (``59c86939…``) as this run, passed the shaper's run, and gave::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS iwana_dpp2: 31 passed; not applicable: frozen, rebuilt, faults
    checks: 8 passed, 0 failed

CI, from a fresh clone of ``b926b3b`` with an empty ``build/`` and an
empty ``HOME``, passed its 36 steps in 1,468 s, 18 of them the
derivative's.


The shaper's setup at the typical corner
----------------------------------------

The read-back of release 2.0's hand-off views times both levels flat and
sets the worst path held inside one shaper against the shaper's own
sign-off figure. At the typical corner it gives 3.458 ns inside
``g_lane[1].u_shaper``, at ``u_deconv.product_q[37]``, against 1.770 ns
from the shaper's own run. The two figures belong to different paths.

The shaper's own figure is the worst of all its paths, ports included,
and at the typical corner that path is a reset recovery from the ``rst_n``
port. A sign-off run of the shaper in this build at commit ``067ca47``, on
the layout that release 2.0 rebuilt (DEF ``04f62417…``), gave the release
run's figures at every corner. Its ``timing/func/typ_1p20V_25C/setup.rpt``
begins::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: cfg_k_q[7]$_DFF_PN0_
              (recovery check against rising-edge clock core_clk)
    Path Group: asynchronous
    ...
                        0.0320    0.0014    0.5216 ^ pass_chan_q[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  5.0000    5.5216 ^ input external delay
         1    3.2054    0.0204    0.0029    5.5245 ^ rst_n (in)
         4   19.4865    0.0975    0.4303    5.9548 ^ hold1046/X (sg13g2_dlygate4sd3_1)
    ...
                                            6.8218   data arrival time
    ...
                                            8.5923   data required time
    ...
                                            1.7704   slack (MET)

The shaper's SDC holds every input port to a budget of 5.0 ns after the
mean clock arrival at its registers, which the sign-off command takes at
``pass_chan_q[0]``. ``rst_n`` therefore arrives at 5.52 ns, and a hold-fix
delay cell (0.430 ns) and seven buffers take it to the reset pin of
``cfg_k_q[7]`` at 6.82 ns, against 8.59 ns required. The same run's
endpoint slacks (``sta.tsv``) give the worst path of each kind:

=====================================  ===========  ===========  ===========
worst path in the shaper's own run     slow, ns     typical, ns  fast, ns
=====================================  ===========  ===========  ===========
register to register, setup            0.519        3.459        5.134
``rst_n`` to a reset pin, recovery     0.881        1.770        2.276
other input port to register, setup    1.882        2.399        2.695
=====================================  ===========  ===========  ===========

The register path at the typical corner is ``u_deconv.mul_a_q[9]`` to
``u_deconv.product_q[37]``, the read-back's path. At the slow corner that
path is also the shaper's worst, so the two figures agree there (0.519 ns).
The budget stays 5.0 ns at every corner, so the port paths gain 0.5 to
0.9 ns from the slow corner to the typical one while the register paths
gain 2.9 ns, and at the typical and fast corners ``rst_n`` sets the
shaper's own figure. In the chip the shaper's ``rst_n`` comes from the
top level's event-pipeline reset synchronizer ``u_rst_events`` on
``core_clk``, so no path from it is held by one shaper alone. The read-back
counts those paths with the chip's, whose worst at the typical corner is
3.489 ns at ``trig_out``. It times recovery checks too, since its worst
shift-mode path at that corner ends at a reset pin. The +1.688 ns is therefore the margin that the shaper's
port budget keeps, not a gain of the chip over the shaper.

The speed grade's shaper ``dpp_shaper_133`` keeps the 5.0 ns budget at a
7.5 ns period. A first sign-off timing of it, made from a trial layout and
not from the final one, had the recovery from ``rst_n`` to
``u_deconv.mul_a_q[0]`` as its worst path at the slow, typical and fast
corners (+0.053 ns at the slow one), ahead of the register path into
``u_deconv.product_q[37]``. The port budget will therefore most likely set
the speed grade's own figures as well, and its read-back will show the same
kind of difference. Its final figures come from the speed grade's own
sign-off.


Not done or not checked
-----------------------

* The core tree's spread stays 0.039 ns over the 0.15 ns bound (see
  `Clock trees`_).
* No ECO stage ran: no violation remained after detailed routing.
* Building the trees from ``sg13g2_buf_16`` alone doubled the clock
  power, from 12.2 mW to 24.5 mW (71.9 to 84.4 mW in all), for 0.07 ns less
  spread.
* The testbench's ``event_cycles`` is taken at the pins and can read long
  by a few cycles. Its bench time, 23 to 34 s on a loaded machine, moves
  with the load, because the five runs share the check's four threads with
  the rest of the machine.
* The derivative's sign-off run was not a release run, so that the kit's
  extra DRC rules ran; a release run of the derivative belongs to release
  2.0.
