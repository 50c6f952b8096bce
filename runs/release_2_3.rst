Release 2.3
===========

Release 2.3 mends two faults in revision 1.1, the two-lane chip and its
speed grade. Each event's space in the event FIFO is reserved when its
window is ready, also while the lanes run the event before it, and a
dropped event's window is released at once; a trigger at ``PRETRIG`` 0
just after a window's release is accepted. Revision 1.1 is laid out in
full by the 1.0 flow, and 2.0 and the grade are laid out again (run record
*Reservation at window ready: the new layouts*). The run started at commit
``4c3f4aa`` in a fresh clone beside the working checkout, so that the lock
check compared the locked limits, with its ``build/`` a new link to an
empty folder::

    make signoff RELEASE=1 THREADS=3 FLOW_THREADS=4

It synthesized every level, laid out both shapers, the 1.0 chip, revision
1.1, the derivative and the speed grade to GDS, ran the sign-off command on
both shapers and then on the four chip levels side by side, in both modes
at the slow, typical and fast corners, and ended with the project's own
checks of each chip level and revision 1.1's hand-made mutants. The run
ended after 6,304 s (1 h 45 min) with exit status 0. In the chip levels'
runs, DRC took 1,730 to 2,411 s, LVS 1,381 to 2,235 s and mutants 2,387
to 3,400 s, each level's checks running side by side.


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
chip level passed against ``runs/signoff.csv``, whose rows for 1.1, 2.0
and the grade were recorded by the runs at ``b28a00f`` and ``18543dc``.
Revision 1.1 no longer has a ``[frozen]`` table, since it is not a
metal-only change of 1.0; ``frozen`` is not applicable to any level.


Layouts
-------

1.0 and both shapers rebuilt to the DEF and GDS of release 2.2. The three
mended levels have new layouts, which equal those of the record runs.

==============  ====================================================================  ====================================================================
level           final DEF, SHA-256                                                    GDS, SHA-256
==============  ====================================================================  ====================================================================
shaper          ``04f62417c8d548c87c3893e61d8109e1fe201e63b2c88fe7b9343839781d7f67``  ``368d85a9d015a3b8540139e3414675a88ca36af30abb7f08133320f9cf47369b``
1.0             ``1e449533c20795748b60bef729338807cdb0f5c63205f7131f8458ffd1fc078b``  ``8cc6f9c15c6889b36e64e45d50938d33abccf8a9d08ab1d2e677adeb3acfa8b3``
1.1             ``b8fe6531cc55d8256652469f9c8677d8faa78b51cad5fcf6350875f61630c06e``  ``e97f5388c54e44ddd5f4f2b5af027592baf1a23e5a5141627a28240df0244d85``
2.0             ``e65a77767588f0462b7d2238b3ad2b9820673f2dc1deb38c473b14304cba1ea7``  ``b1a28b994973f8d476cb3e390da20824c3d0e22af3cdebc6fda55718223e607a``
shaper, grade   ``3933cbb2061358e302c3ddcfa4f443623094074672318102cf36bab723ddb8c8``  ``000000808a6e7c81bd1438e57af9a73ff33c51c64d043cbeb05a919d63492a2a``
speed grade     ``4c39179321837445d0bbf006c212e95b02db6a5e9b050d47e3f9da747da868c6``  ``ccbf7c834a56764d79a91ca04480fc77be4836312a9f4af7678a85cf547f182d``
==============  ====================================================================  ====================================================================

Since the layouts equal the record runs', the views and read-backs written
from those runs (``doc/handoff_readback_1_1.rst``, ``_2_0.rst`` and
``_2_1.rst``) serve this release.


Figures of the mended levels
----------------------------

From each level's run in this release, unless a line names a check:

==============================================  ==================  ==================  ==================
figure                                          revision 1.1        2.0 chip            speed grade
==============================================  ==================  ==================  ==================
setup, slow corner, func mode                   +0.263 ns           +0.907 ns           +0.143 ns
                                                (``trig_out``)                          (``trig_out``)
hold, fast corner, both modes                   +0.051 ns           +0.010 ns           +0.021 ns
power on the workload, typical corner           61.96 mW            72.05 mW            77.36 mW
cell area                                       993,805 um2         1,221,637 um2       1,219,420 um2
event rate                                                          55,138 events/s     62,568 events/s
testbench coverage, lines / branches            98.683% / 96.203%   99.144% / 97.310%   99.144% / 97.310%
mutants caught, all / control                   90% / 80%           90% / 80%           90% / 85%
core clock spread, tree's own sinks, slow                           0.337 ns            0.498 ns
                                                                    (``make             (``make dpp2_133-
                                                                    dpp2-trees``)       tree-spread``)
==============================================  ==================  ==================  ==================

The spreads and the bank-read figures come from the record runs at
``b28a00f``, whose layouts these are.


Open, and what to know
----------------------

* The core tree spread of both two-lane levels is above the tree builder's
  0.15 ns bound at the slow corner, and wider than release 2.2's: 0.337 ns
  for 2.0 and 0.498 ns for the tree's own sinks in the speed grade (0.509
  ns with the bank branches). The trees were built on new placements and
  no tree was tried on them. Both stay in ``signoff/pending``.
* Each level's control draw left the mutant that lets a release act in the
  same cycle as a pending drop in ``ring_ctrl``. The chip's testbench does
  not reach that timing; the ring's own testbench (``make dpp2-ring-drop``
  and ``-fails``) catches it, outside the sign-off count.
* The race in which the newer window's reservation is answered in the
  cycles of the older event's last record is handled but no run reaches
  it. In ``reserve``, ``DROPPED_WORDS`` may read 1, for a frame that comes
  in the six or so cycles in which the drop is answered.
* ``ID`` is unchanged in all three mended levels.
* 1.1's chains changed length (2,583 to 2,584 flops), so its test program
  takes them from its own chain list.
