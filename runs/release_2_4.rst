Release 2.4
===========

Release 2.4 moves the supply ring's two TopMetal2 lines 5 um apart in
every chip level, for the kit's recommended rule TM2.bR, and gives every
chip level's sign-off the project's TopMetal2 deck for that rule. The 1.0
chip, revision 1.1, the two-lane chip and its speed grade are laid out
again, and the two-lane chip ends its detailed routing with a hold ECO on
one endpoint (run record *TopMetal2 beside the supply ring*). The run
started at commit ``bb6b688`` in a fresh clone beside the working
checkout, so that the lock check compared the locked limits, with its
``build/`` a new link to an empty folder::

    make signoff RELEASE=1 THREADS=3 FLOW_THREADS=4

It synthesized every level, laid out both shapers, the 1.0 chip, revision
1.1, the derivative and the speed grade to GDS, ran the sign-off command on
both shapers and then on the four chip levels side by side, in both modes
at the slow, typical and fast corners, and ended with the project's own
checks of each chip level and revision 1.1's hand-made mutants. The run
ended after 7,165 s (1 h 59 min) with exit status 0. A CI run at the same
commit shared the machine for its first hour (README).


Verdicts
--------

::

    SIGNOFF PASS dpp_shaper: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS dpp_shaper_133: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS iwana_dpp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS iwana_dpp-eco1: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS iwana_dpp2: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS iwana_dpp2_133: 31 passed; not applicable: frozen, rebuilt, faults

    make checks (1.0)              checks: 8 passed, 0 failed
    make eco-checks (1.1)          checks: 8 passed, 0 failed
    make eco-mutants (1.1)         mutants: 12 of 12 caught, 0 survived, 0 could not be judged
    make dpp2-checks (2.0)         checks: 9 passed, 0 failed
    make dpp2_133-checks (grade)   checks: 9 passed, 0 failed

The lock check passed in every level's run, and the record check of each
chip level passed against ``runs/signoff.csv``, whose chip rows were
recorded by the runs named in the run record *TopMetal2 beside the supply
ring*. The DRC of every chip level ran the TopMetal2 deck as its item
``own/topmetal2_wide_space``, which passed; the shapers have no TopMetal2
and do not run it.


Layouts
-------

Both shapers rebuilt to the DEF and GDS of release 2.3. The four chip
levels have new layouts, which equal those of the runs that the record,
the read-backs and the spreads were taken from.

==============  ====================================================================  ====================================================================
level           final DEF, SHA-256                                                    GDS, SHA-256
==============  ====================================================================  ====================================================================
shaper          ``04f62417c8d548c87c3893e61d8109e1fe201e63b2c88fe7b9343839781d7f67``  ``368d85a9d015a3b8540139e3414675a88ca36af30abb7f08133320f9cf47369b``
1.0             ``3755b2801de1e99f8e5b7e5e2abafaef06ea41a05fadf055d395755858c26bbb``  ``7a48623fa40113e64e87465b99d3c4ccac9feb011189325a335b9d8437374318``
1.1             ``a0ca8f5c6f17c0fc951b1466dfd0feedfe4a3f78bbc639751d5ffcc4e07d0af4``  ``44c8ca43a560201969a86abdd8aea50193c9384f7c5db167702a64b85b6b30ce``
2.0             ``f31715d0ce7e4d3a6cd631e9413ecb4017e1e52c5656044d3ed598fb405009ce``  ``ee6153130eccbc474d39acb196f9a576bbc05b0857b9056170c8bd10433e9601``
shaper, grade   ``3933cbb2061358e302c3ddcfa4f443623094074672318102cf36bab723ddb8c8``  ``000000808a6e7c81bd1438e57af9a73ff33c51c64d043cbeb05a919d63492a2a``
speed grade     ``fc7e1224a7c66a5f94e087e362cf6748e47a0e20e158e9626a188b9cf67734d5``  ``3b3645cca7a506f512ed0921a0a7366ad022bb5836410f650c7275cdb02242cf``
==============  ====================================================================  ====================================================================


Figures
-------

From each level's run in this release, unless a line names a check:

==============================================  ==================  ==================  ==================  ==================
figure                                          1.0 chip            revision 1.1        2.0 chip            speed grade
==============================================  ==================  ==================  ==================  ==================
setup, slow corner, func mode                   +0.212 ns           +0.332 ns           +0.734 ns           +0.134 ns
                                                (``trig_out``)      (``trig_out``)
``trig_out``, func, slow                        +0.212 ns           +0.332 ns           +1.079 ns           +0.189 ns
hold, fast corner, both modes                   +0.061 ns           +0.063 ns           +0.017 ns           +0.059 ns
static IR drop, worst rail                      0.53%               0.50%               0.66%               0.77%
power on the workload, typical corner           61.38 mW            61.53 mW            71.40 mW            77.07 mW
cell area                                       993,471 um2         992,301 um2         1,223,940 um2       1,224,061 um2
TopMetal2 deck (TM2.bR) in the DRC              pass                pass                pass                pass
testbench coverage, lines / branches            99.052% / 96.248%   98.683% / 96.203%   99.144% / 97.310%   99.144% / 97.310%
mutants caught, all / control                   90% / 85%           90% / 80%           90% / 80%           90% / 85%
bank read, worst stage slack                    1.086 ns                                1.034 ns            0.368 ns
core clock spread, tree's own sinks, slow                                               0.300 ns            0.228 ns
==============================================  ==================  ==================  ==================  ==================

The spreads and the bank-read figures come from the runs at ``a780a6b``
(two-lane levels) and ``c7d1a4e`` (1.0), whose layouts these are.


Open, and what to know
----------------------

* The core tree spread of both two-lane levels is above the tree builder's
  0.15 ns bound at the slow corner: 0.300 ns for 2.0 and 0.228 ns for the
  tree's own sinks in the speed grade (0.319 ns with the bank branches).
  No tree was tried on the new placements. Both stay in
  ``signoff/pending``.
* The hold ECO names one capture pin of the derivative's present layout.
  A layout that changes before detailed routing needs its list read again
  from a sign-off run.
* The router's extraction sees the derivative's gated clock subtrees with
  about half the skew that sign-off sees (0.124 against 0.239 ns on the
  path that the ECO mends), so its hold repair keeps less margin than
  sign-off asks for on such paths.
* The two-lane levels' rows in ``runs/signoff.csv`` were recorded by runs
  of some checks alone (``--only``), not by full record runs, which the
  machine's memory did not allow side by side with the others.
* Each level's control draw leaves the mutant that lets a release act in
  the same cycle as a pending drop in ``ring_ctrl``; the ring's own
  testbench catches it, outside the sign-off count.
* The race in which the newer window's reservation is answered in the
  cycles of the older event's last record is handled but no run reaches
  it.
* ``ID`` is unchanged in all four chip levels, so a part does not tell its
  ring apart.
