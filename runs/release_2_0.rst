Release 2.0
===========

Release 2.0 is the two-lane derivative ``iwana_dpp2``, signed off beside
releases 1.0 and 1.1 by one run of every level under the release bars.
The run started at commit ``7b70503`` in a fresh clone beside the working
checkout, so that the lock check compared the locked limits, with its
``build/`` a new link to an empty folder::

    make signoff RELEASE=1 THREADS=5 FLOW_THREADS=4

It synthesized every level, laid out the shaper, the 1.0 chip and the
derivative to GDS (the derivative's stages at their pinned 8 threads),
applied revision 1.1's metal-only change to the 1.0 layout, and ran the
sign-off command on the shaper and then on the three chip levels side by
side, in both modes at the slow, typical and fast corners. The project's
own checks of each chip level and revision 1.1's hand-made mutants came
last. The run ended with exit status 0 after 4,448 s (74 minutes): 19 to
the last GDS, 3 for the shaper's sign-off, 42 for the three chip levels
side by side (the derivative's DRC took 2,192 s and its LVS 2,495 s of
them) and 11 in the checks.


Verdicts
--------

::

    SIGNOFF PASS dpp_shaper: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS iwana_dpp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS iwana_dpp-eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS iwana_dpp2: 31 passed; not applicable: frozen, rebuilt, faults

    make checks (1.0)          checks: 8 passed, 0 failed
    make eco-checks (1.1)      checks: 8 passed, 0 failed
    make eco-mutants (1.1)     mutants: 12 of 12 caught, 0 survived, 0 could not be judged
    make dpp2-checks (2.0)     checks: 9 passed, 0 failed

The lock check ran and passed in each level's run. The record check of
each chip level compared the run's figures with ``runs/signoff.csv`` and
passed: 1.0's and 1.1's with the rows of their releases, and the
derivative's with the rows renewed by ``--record`` at ``268893b`` on the
same layout. The derivative's goals passed: ``lane_cycles`` 1,046 (at
most 1,100), ``event_cycles`` 2,111 (at most 2,200) and ``die_area_um2``
9,351,364, the locked outline. Under the release bars the sign-off command
ran the kit's main deck with density (591 rules) and left the extra rules
out, as it does for a release of over 10,000 cells. The derivative's
earlier run at ``e83d81f``, which was not a release run, counted no
marker with the extra rules.

``signoff/pending`` holds one row, ``iwana_dpp2_clock_spread``. It is the
project's own row, not one of the sign-off command's checks, so the
release bars did not refuse it, and the derivative's verdict is PASS. The
spread it describes is open all the same (see below).


Layouts
-------

Every level rebuilt to the same database and GDS as before. 1.0 and 1.1
kept their released files, and the derivative rebuilt the layout of its
chosen tree (first built at ``905ca23``).

==========  ====================================================================  ====================================================================
level       final DEF, SHA-256                                                    GDS, SHA-256
==========  ====================================================================  ====================================================================
shaper      ``04f62417c8d548c87c3893e61d8109e1fe201e63b2c88fe7b9343839781d7f67``  ``368d85a9d015a3b8540139e3414675a88ca36af30abb7f08133320f9cf47369b``
1.0         ``1e449533c20795748b60bef729338807cdb0f5c63205f7131f8458ffd1fc078b``  ``8cc6f9c15c6889b36e64e45d50938d33abccf8a9d08ab1d2e677adeb3acfa8b3``
1.1         ``d73fd664f6e940bedc6436efa3b0779b377f4684070247197ccbd6ab05f016c9``  ``2c1f31f754660b32ec0e632f696cea93bd123f4f0ed500972f1de009b9b6cf68``
2.0         ``2f1ac9ce0b395593ff9ecb12de1da234acb5bebe1af42b80cf054fa1ca7a9d4e``  ``c83b4f21a67df68c57df741220676f88880314f11806c2a0419049715bbce65b``
==========  ====================================================================  ====================================================================

1.1's DEF is the ECO stage's (``10_eco.def``). In the same clone, ``make
handoff handoff-check`` and ``make eco-handoff eco-handoff-check`` wrote
1.0's and 1.1's read-backs again, byte for byte equal to the committed
ones, so the hand-off rules that now serve the derivative too still give
1.0 and 1.1 what they gave. ``make dpp2-latency-table dpp2-handoff
dpp2-handoff-check`` wrote the derivative's read-back and bank-read table
from this run, and ``make dpp2-handoff-check-fails`` showed each planted
fault failing.


``make dpp2-checks-fail``, run on the output of the derivative's run at
``e83d81f`` (the same layout), showed every check's planted case failing
(``checks: 8 passed, 0 failed``). The flat timing check now names the
failing paths before it stops, where it used to crash in its report::

    flat: FAIL func slow setup: worst -4.286 ns at u_hits.trig_out$_DFF_PN0_/D, total negative -13472.595 ns, 10647 endpoints negative
    flat: FAIL func slow setup path: -4.286 ns from u_ring.head_q$_DFFE_PN0P_/Q to u_hits.trig_out$_DFF_PN0_/D
    flat: FAIL func slow hold path: -0.544 ns from u_bank7.wdata_q[21]$_DFF_PN0_/Q to u_bank7.u_sram.u_macro/A_DIN[23]
    dpp2-check-flat-fails: the check failed its bad input with 'FAIL func slow setup path', as it must


Figures of release 2.0
----------------------

From the derivative's run, unless a line names a check:

==============================================  ============================================
figure                                          release 2.0
==============================================  ============================================
setup, slow corner, both modes                  +0.958 ns (func), +4.298 ns (shift)
hold, fast corner, both modes                   +0.052 ns, a scan connection out of the
                                                ``u_ts_gate`` subtree
``trig_out`` output, func, slow                 +1.105 ns against the 1.0 ns budget
power on the workload, typical corner           71.87 mW, 12.19 mW of it in the clock
static IR drop, worst rail                      7.52 mV (0.63%)
die                                             3,058 um square, 9,351,364 um2
``lane_cycles``                                 1,046 cycles (bound 1,100)
``event_cycles``                                2,111 cycles (bound 2,200)
event period, rate                              2,131 cycles, 55,138 events/s
core clock spread, slow / fast                  0.261 / 0.124 ns (``make dpp2-trees``)
bank read, both lanes                           5 cycles for every bank, worst stage slack
                                                1.113 ns (``make dpp2-checks``)
clock nets' current                             26.9% of the limit at worst
==============================================  ============================================


Open, and what to know
----------------------

* The core tree's spread is 0.261 ns at the slow corner, against the tree
  builder's 0.15 ns bound. The tree was chosen on sign-off figures (the
  run record *Clock tree of the derivative*), and the row stays in
  ``signoff/pending`` with its best figure, 0.189 ns, its cause and the
  attempts.
* The kit's extra DRC rules ran on this layout in the run at ``e83d81f``,
  not in the release run.
* ``spi_cs_n`` needs 0.218 ns of hold after the falling SCLK edge at the
  fast corner when the board's edges are as slow as 1.2 ns (1.0: 0.14 ns).
  The integration notes give it, as for 1.0.
* The six surviving mutants of the derivative stay survivors, each with a
  written reason in the record of the chip's mutants.
