Release 2.2
===========

Release 2.2 signs off the speed grade ``iwana_dpp2_133`` beside releases
1.0, 1.1 and 2.0 and both shapers. Its one change from release 2.1 is the
chip's testbench, which takes the ``trig_out`` pulse length as a run
argument (``+trig_pulse_cycles=N``, 32 when absent), with the grade's runs
passing 37. No RTL, constraint or layout setting changed. The run started
at commit ``ff65c3a`` in a fresh clone beside the working checkout, so that
the lock check compared the locked limits, with its ``build/`` a new link
to an empty folder::

    make signoff RELEASE=1 THREADS=3 FLOW_THREADS=4

It synthesized every level, laid out both shapers, the 1.0 chip, the
derivative and the speed grade to GDS, applied revision 1.1's metal-only
change, ran the sign-off command on both shapers and then on the four chip
levels side by side, in both modes at the slow, typical and fast corners,
and ended with the project's own checks of each chip level and revision
1.1's hand-made mutants. The run ended after 5,748 s (96 minutes) with exit
status 0. In the chip levels' runs, DRC took 1,973 to 2,077 s, LVS 1,420
to 2,802 s and mutants 2,390 to 3,046 s, each level's checks running side
by side.


Verdicts
--------

::

    SIGNOFF PASS dpp_shaper: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS dpp_shaper_133: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS iwana_dpp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS iwana_dpp-eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS iwana_dpp2: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS iwana_dpp2_133: 31 passed; not applicable: frozen, rebuilt, faults

    make checks (1.0)              checks: 8 passed, 0 failed
    make eco-checks (1.1)          checks: 8 passed, 0 failed
    make eco-mutants (1.1)         mutants: 12 of 12 caught, 0 survived, 0 could not be judged
    make dpp2-checks (2.0)         checks: 9 passed, 0 failed
    make dpp2_133-checks (2.2)     checks: 9 passed, 0 failed

The lock check passed in every level's run, and the record check of each
chip level passed against ``runs/signoff.csv`` (the speed grade's 21 items
against the rows recorded at ``40782fe`` and confirmed by the run at
``a035b6d``). Under the release bars an open item fails, and none did. The
speed grade's bench passed 14 of 14 items, its netlist simulations 10 of
10, coverage 3 of 3 and mutants 2 of 2 on the testbench itself.


Layouts
-------

Every level rebuilt to the DEF and GDS of release 2.1. No hash moved.

==============  ====================================================================  ====================================================================
level           final DEF, SHA-256                                                    GDS, SHA-256
==============  ====================================================================  ====================================================================
shaper          ``04f62417c8d548c87c3893e61d8109e1fe201e63b2c88fe7b9343839781d7f67``  ``368d85a9d015a3b8540139e3414675a88ca36af30abb7f08133320f9cf47369b``
1.0             ``1e449533c20795748b60bef729338807cdb0f5c63205f7131f8458ffd1fc078b``  ``8cc6f9c15c6889b36e64e45d50938d33abccf8a9d08ab1d2e677adeb3acfa8b3``
1.1             ``d73fd664f6e940bedc6436efa3b0779b377f4684070247197ccbd6ab05f016c9``  ``2c1f31f754660b32ec0e632f696cea93bd123f4f0ed500972f1de009b9b6cf68``
2.0             ``2f1ac9ce0b395593ff9ecb12de1da234acb5bebe1af42b80cf054fa1ca7a9d4e``  ``c83b4f21a67df68c57df741220676f88880314f11806c2a0419049715bbce65b``
shaper, grade   ``3933cbb2061358e302c3ddcfa4f443623094074672318102cf36bab723ddb8c8``  ``000000808a6e7c81bd1438e57af9a73ff33c51c64d043cbeb05a919d63492a2a``
speed grade     ``e672ddac4249f755a39c61e9dcb21c1456124a41335ee4ddb1454f451bb817d1``  ``cc604d36649816e9ee3e88741e5294f216e4014898cf30ae6695ff4395a8b9d1``
==============  ====================================================================  ====================================================================

1.1's DEF is the ECO stage's (``10_eco.def``). Since the speed grade's
layout is 2.1's, its views and read-back (``doc/handoff_readback_2_1.rst``,
from the sign-off run at ``40782fe``) serve this release.


Figures of the two-lane levels
------------------------------

From each level's run in this release, unless a line names a check:

==============================================  ==========================  ==============================
figure                                          2.0 chip                    speed grade
==============================================  ==========================  ==============================
setup, slow corner, func mode                   +0.958 ns                   +0.124 ns (``trig_out``)
hold, fast corner, both modes                   +0.052 ns                   +0.037 ns
power on the workload, typical corner           71.87 mW, 12.19 mW clock    77.23 mW, 13.15 mW clock
static IR drop, worst rail                      0.63%                       0.69%
event rate                                      55,138 events/s             62,568 events/s
testbench coverage, lines / branches            99.526% / 97.553%           99.526% / 97.553%
mutants caught, all / control                   90% / 85%                   90% / 85%
bank read, both lanes                           5 cycles for every bank     5 cycles for every bank
                                                (``make dpp2-checks``)      (``make dpp2_133-checks``)
core clock spread, tree's own sinks, slow       0.261 ns                    0.254 ns
                                                (``make dpp2-trees``)       (``make dpp2_133-tree-spread``,
                                                                            on the run at ``40782fe``)
==============================================  ==========================  ==============================


Open, and what to know
----------------------

* The core tree spread of both two-lane levels is above the tree builder's
  0.15 ns bound at the slow corner: 0.261 ns for 2.0 and 0.254 ns for the
  tree's own sinks in the speed grade, whose bank memories also lead their
  read-data registers by one buffer on purpose (0.188 to 0.209 ns, equal
  within 0.021 ns), which gives 0.377 ns over all sinks. Both stay in
  ``signoff/pending`` with their cause and the trees tried.
* ``spi_cs_n`` needs 0.243 ns of hold after the falling SCLK edge at the
  fast corner when the board's edges are as slow as 1.2 ns (2.0: 0.218 ns).
* The speed grade's views were not written again in this run; they are
  2.1's, on the same DEF and GDS.
