Runs
====

Each row is one run that decided something. The record named in the first
column says what was run, what it showed and what followed. Synthesis rows
give the synthesis tool's own timing at the slow corner, with ideal clocks
and wires estimated by fan-out, and the standard-cell area of the chip with
its shapers, without pads and SRAMs. Layout rows give the router's own
figures at the stage reached: slack at the slow corner and hold at the fast
one over both modes, on global-route estimates up to ``7_groute`` and on
the router's extraction from ``8_droute`` on, the places over capacity, the
router's violations, and the level's standard-cell area without fill.

================================  =============  =======  ========  ========  ========  ===  ============
run                               stage reached  WNS, ns  TNS, ns   hold, ns  overflow  DRC  area, um2
================================  =============  =======  ========  ========  ========  ===  ============
`synth_lanes`_ (1)                synthesis      -1.719   -106.3    n/a       n/a       n/a  957,629
`synth_lanes`_ (2)                synthesis      -1.794   -174.3    n/a       n/a       n/a  1,226,648
`synth_lanes`_ (3)                synthesis      -1.704   -219.0    n/a       n/a       n/a  1,501,254
`early_constraints`_              synthesis      n/a      n/a       n/a       n/a       n/a  1,226,648
`synth_lanes`_ (1)                synthesis      -1.495   -88.9     n/a       n/a       n/a  843,017
`synth_lanes`_ (2)                synthesis      -1.500   -157.3    n/a       n/a       n/a  1,114,831
`synth_lanes`_ (3)                synthesis      -1.474   -219.3    n/a       n/a       n/a  1,386,579
`equiv_placed`_                   placement      n/a      n/a       n/a       n/a       n/a  843,017
`route_congestion`_               7_groute       0.000    0.000     0.051     158       n/a  981,173
`route_congestion`_               8_droute       0.000    0.000     0.059     0         0    977,542
`route_layout`_ (blk)             GDS            0.000    0.000     0.099     0         0    102,608
`route_layout`_ (top)             GDS            -1.933   -8.491    -1.046    0         0    977,542
`align_rejoin`_                   bench          n/a      n/a       n/a       n/a       n/a  n/a
`signoff_freeze`_ (blk)           sign-off       0.430    0.000     0.133     0         0    102,608
`signoff_freeze`_ (top)           sign-off       0.000    0.000     0.056     0         n/a  984,470
`signoff_fill`_ (blk)             sign-off       0.430    0.000     0.133     0         0    102,608
`signoff_fill`_ (top)             sign-off       0.145    0.000     0.032     0         0    981,639
`chip_mutants`_                   bench          n/a      n/a       n/a       n/a       n/a  n/a
`signoff_release`_ (blk)          sign-off       0.519    0.000     0.134     0         0    102,659
`signoff_release`_ (top)          sign-off       0.264    0.000     0.014     0         0    989,534
`clock_trees`_                    records        0.264    n/a       0.014     n/a       n/a  n/a
`eco1`_ (layout)                  10_eco         -1.762   -1.762    0.056     n/a       0    989,534
`eco1`_ (blk)                     sign-off       0.519    0.000     0.134     0         0    102,659
`eco1`_ (1.0)                     sign-off       0.264    0.000     0.014     0         0    989,534
`eco1`_ (1.1)                     sign-off       0.264    0.000     0.014     0         0    989,534
`iwana_dpp2`_ (1.0 plan)          placement      -0.014   -0.014    n/a       n/a       n/a  n/a
`iwana_dpp2`_ (own plan)          placement      0.000    0.000     n/a       n/a       n/a  1,167,155
`iwana_dpp2`_                     7_groute       0.000    0.000     0.064     0         n/a  1,272,767
`iwana_dpp2`_                     8_droute       -1.035   -1.035    0.061     n/a       0    1,272,778
`iwana_dpp2`_ (bench)             bench          n/a      n/a       n/a       n/a       n/a  n/a
`iwana_dpp2`_ (blk)               sign-off       0.519    0.000     0.134     0         0    102,659
`iwana_dpp2`_ (top)               sign-off       0.842    0.000     0.059     0         0    1,272,778
`clock_tree_choice`_ (chosen)     sign-off       0.958    0.000     0.052     0         0    1,221,478
`clock_tree_choice`_ (largest)    sign-off       0.842    0.000     0.059     0         0    1,272,778
`clock_tree_choice`_ (mixed)      sign-off       0.769    0.000     0.055     0         0    1,214,962
`clock_tree_choice`_ (8x, 16x)    sign-off       0.776    0.000     0.032     0         0    1,236,450
`clock_tree_choice`_ (16x, M4)    sign-off       0.965    0.000     0.020     0         0    1,266,368
`release_2_0`_ (blk)              sign-off       0.519    0.000     0.134     0         0    102,659
`release_2_0`_ (1.0)              sign-off       0.264    0.000     0.014     0         0    989,534
`release_2_0`_ (1.1)              sign-off       0.264    0.000     0.014     0         0    989,534
`release_2_0`_ (2.0)              sign-off       0.958    0.000     0.052     0         0    1,221,478
`iwana_dpp2_133`_ (first)         7_groute       0.132    0.000     0.047     70        n/a  1,209,218
`iwana_dpp2_133`_ (mouths 25%)    sign-off       0.044    0.000     0.004     0         0    1,216,049
`iwana_dpp2_133`_ (blk)           sign-off       0.053    0.000     0.124     0         0    102,996
`iwana_dpp2_133`_ (final)         sign-off       0.124    0.000     0.037     0         0    1,216,778
`release_2_1`_ (blk 2.1)          sign-off       0.053    0.000     0.124     0         0    102,996
`release_2_1`_ (2.1)              sign-off       0.124    0.000     0.037     0         0    1,216,778
`iwana_dpp2_133`_ (signed off)    sign-off       0.124    0.000     0.037     0         0    1,216,778
`release_2_2`_ (blk 2.2)          sign-off       0.053    0.000     0.124     0         0    102,996
`release_2_2`_ (2.2)              sign-off       0.124    0.000     0.037     0         0    1,216,778
`reservation_mend`_ (2.0 first)   sign-off       0.896    0.000     0.022     0         n/a  1,221,051
`reservation_mend`_ (2.0)         sign-off       0.907    0.000     0.010     0         0    1,221,637
`reservation_mend`_ (133 groute)  7_groute       n/a      n/a       n/a       1         n/a  n/a
`reservation_mend`_ (133, 20%)    sign-off       0.062    0.000     -0.003    0         n/a  1,222,916
`reservation_mend`_ (133)         sign-off       0.143    0.000     0.021     0         0    1,219,420
`reservation_mend`_ (1.1)         sign-off       0.263    0.000     0.051     0         0    993,805
`release_2_3`_ (1.1)              sign-off       0.263    0.000     0.051     0         0    993,805
`release_2_3`_ (2.0)              sign-off       0.907    0.000     0.010     0         0    1,221,637
`release_2_3`_ (2.3 grade)        sign-off       0.143    0.000     0.021     0         0    1,219,420
`topmetal2_ring`_ (1.0)           8_droute       -1.855   -1.855    0.062     0         0    993,471
`topmetal2_ring`_ (1.1)           8_droute       -1.720   -1.720    0.068     0         0    992,301
`topmetal2_ring`_ (2.0 40%)       7_groute       n/a      n/a       n/a       1         n/a  n/a
`topmetal2_ring`_ (2.0 M3 0.40)   7_groute       n/a      n/a       n/a       1         n/a  n/a
`topmetal2_ring`_ (2.0)           8_droute       -1.045   -1.045    0.058     0         0    1,223,925
`topmetal2_ring`_ (133 groute)    7_groute       n/a      n/a       n/a       1         n/a  n/a
`topmetal2_ring`_ (133)           8_droute       -1.937   -1.937    0.069     0         0    1,224,061
`topmetal2_ring`_ (2.0 record)    sign-off       0.734    0.000     -0.018    0         0    1,223,925
`topmetal2_ring`_ (2.0 ECO)       sign-off       0.734    0.000     0.017     0         n/a  1,223,940
`release_2_4`_ (1.0)              sign-off       0.212    0.000     0.061     0         0    993,471
`release_2_4`_ (1.1)              sign-off       0.332    0.000     0.063     0         0    992,301
`release_2_4`_ (2.0)              sign-off       0.734    0.000     0.017     0         0    1,223,940
`release_2_4`_ (2.4 grade)        sign-off       0.134    0.000     0.059     0         0    1,224,061
================================  =============  =======  ========  ========  ========  ===  ============

.. _synth_lanes: synth_lanes.rst
.. _early_constraints: early_constraints.rst
.. _equiv_placed: equiv_placed.rst
.. _route_congestion: route_congestion.rst
.. _route_layout: route_layout.rst
.. _align_rejoin: align_rejoin.rst
.. _signoff_freeze: signoff_freeze.rst
.. _signoff_fill: signoff_fill.rst
.. _chip_mutants: chip_mutants.rst
.. _signoff_release: signoff_release.rst
.. _clock_trees: clock_trees.rst
.. _eco1: eco1.rst
.. _iwana_dpp2: iwana_dpp2.rst
.. _clock_tree_choice: clock_tree_choice.rst
.. _release_2_0: release_2_0.rst
.. _iwana_dpp2_133: iwana_dpp2_133.rst
.. _release_2_1: release_2_1.rst
.. _release_2_2: release_2_2.rst
.. _reservation_mend: reservation_mend.rst
.. _release_2_3: release_2_3.rst
.. _topmetal2_ring: topmetal2_ring.rst
.. _release_2_4: release_2_4.rst
