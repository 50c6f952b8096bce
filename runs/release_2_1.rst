Release 2.1
===========

Release 2.1 adds the speed grade ``iwana_dpp2_133`` and its shaper
``dpp_shaper_133`` to releases 1.0, 1.1 and 2.0, all built and judged by
one run of every level under the release bars. The run started at commit
``91b8010`` in a fresh clone beside the working checkout, so that the lock
check compared the locked limits, with its ``build/`` a new link to an
empty folder::

    make signoff RELEASE=1 THREADS=3 FLOW_THREADS=4

It synthesized every level, laid out both shapers, the 1.0 chip, the
derivative and the speed grade to GDS (both two-lane chips' stages at their
pinned 8 threads), applied revision 1.1's metal-only change, and ran the
sign-off command on both shapers side by side and then on the four chip
levels side by side, in both modes at the slow, typical and fast corners.
The project's own checks of each chip level and revision 1.1's hand-made
mutants came last. The run ended after 5,621 s (94 minutes): 34 to the
last GDS, 7 for the shapers' sign-off, 41 for the four chip levels side by
side (the speed grade's DRC took 1,896 s and its LVS 2,164 s of them) and
16 in the checks. Its exit status was 2, because the speed grade's
sign-off failed.


Verdicts
--------

::

    SIGNOFF PASS dpp_shaper: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS dpp_shaper_133: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS iwana_dpp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS iwana_dpp-eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS iwana_dpp2: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL iwana_dpp2_133 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, faults

    make checks (1.0)              checks: 8 passed, 0 failed
    make eco-checks (1.1)          checks: 8 passed, 0 failed
    make eco-mutants (1.1)         mutants: 12 of 12 caught, 0 survived, 0 could not be judged
    make dpp2-checks (2.0)         checks: 9 passed, 0 failed
    make dpp2_133-checks (2.1)     checks: 9 passed, 0 failed

The lock check ran and passed in each level's run, and the record check of
each chip level passed against ``runs/signoff.csv`` (the speed grade's 21
figures against the rows recorded at ``40782fe``). The speed grade failed
only the four items that stand in ``signoff/pending``: the locked
testbench's trigout run, which expects a ``trig_out`` pulse of exactly 32
core cycles where the grade holds 37, and the netlist simulations,
coverage and mutants that stop on it. Under the release bars an open item
fails, so the speed grade is not signed off. Its DRC ran the kit's main
deck with density (591 rules, no marker) and its LVS passed; the extra
rules ran on the same layout at ``40782fe`` (863 rules, no marker).


Layouts
-------

Every level of 1.0, 1.1 and 2.0 rebuilt to its released database and GDS,
and the speed grade's levels to the layouts of their sign-off runs.

==============  ====================================================================  ====================================================================
level           final DEF, SHA-256                                                    GDS, SHA-256
==============  ====================================================================  ====================================================================
shaper          ``04f62417c8d548c87c3893e61d8109e1fe201e63b2c88fe7b9343839781d7f67``  ``368d85a9d015a3b8540139e3414675a88ca36af30abb7f08133320f9cf47369b``
1.0             ``1e449533c20795748b60bef729338807cdb0f5c63205f7131f8458ffd1fc078b``  ``8cc6f9c15c6889b36e64e45d50938d33abccf8a9d08ab1d2e677adeb3acfa8b3``
1.1             ``d73fd664f6e940bedc6436efa3b0779b377f4684070247197ccbd6ab05f016c9``  ``2c1f31f754660b32ec0e632f696cea93bd123f4f0ed500972f1de009b9b6cf68``
2.0             ``2f1ac9ce0b395593ff9ecb12de1da234acb5bebe1af42b80cf054fa1ca7a9d4e``  ``c83b4f21a67df68c57df741220676f88880314f11806c2a0419049715bbce65b``
shaper, 2.1     ``3933cbb2061358e302c3ddcfa4f443623094074672318102cf36bab723ddb8c8``  ``000000808a6e7c81bd1438e57af9a73ff33c51c64d043cbeb05a919d63492a2a``
speed grade     ``e672ddac4249f755a39c61e9dcb21c1456124a41335ee4ddb1454f451bb817d1``  ``cc604d36649816e9ee3e88741e5294f216e4014898cf30ae6695ff4395a8b9d1``
==============  ====================================================================  ====================================================================

1.1's DEF is the ECO stage's (``10_eco.def``). The speed grade's views and
read-back (``doc/handoff_readback_2_1.rst``) were written from its sign-off
run at ``40782fe``, on the same DEF and GDS.


Figures of the speed grade
--------------------------

From the speed grade's run, unless a line names a check:

==============================================  ============================================
figure                                          release 2.1, speed grade
==============================================  ============================================
setup, slow corner, both modes                  +0.124 ns (func, ``trig_out``), +4.258 ns
                                                (shift)
hold, fast corner, both modes                   +0.037 ns, inside the timestamp counter
``trig_out`` output, func, slow                 +0.124 ns against the 1.0 ns budget
bank read, both lanes                           5 cycles for every bank, worst stage slack
                                                0.370 ns (``make dpp2_133-checks``)
power on the workload, typical corner           77.23 mW, 13.15 mW of it in the clock
static IR drop, worst rail                      8.30 mV (0.69%); the shaper's 0.44 mV (0.04%)
die                                             3,058 um square, 9,351,364 um2
``lane_cycles``                                 1,046 cycles (bound 1,100)
``event_cycles``                                2,110 cycles (bound 2,200)
event period, rate                              2,131 cycles, 62,568 events/s (at least 60,000)
core clock spread, slow / fast                  0.377 / 0.203 ns (``make dpp2_133-tree-trials``)
clock nets' current                             29.8% of the limit at worst
==============================================  ============================================


Open, and what to know
----------------------

* The speed grade is not signed off. The locked testbench's trigout run
  fails on the grade's 37-cycle ``trig_out`` pulse, and the checks that
  need every run to pass stop on it (four rows in ``signoff/pending``). A
  copy of the testbench with the grade's pulse length passes the same case
  (``make dpp2_133-trigout-pulse``).
* The speed grade's core tree spread is 0.377 ns at the slow corner
  against the tree builder's 0.15 ns bound. It stays in ``signoff/pending``
  with its cause and the four trees tried (run record *Iwana-DPP2 speed
  grade at 7.5 ns*). 2.0's spread row stays as it was.
* ``spi_cs_n`` needs 0.243 ns of hold after the falling SCLK edge at the
  fast corner when the board's edges are as slow as 1.2 ns (2.0: 0.218 ns).
* The speed grade's coverage and mutant figures come from the testbench
  copy, not from the sign-off command.
