Release run
===========

This record is the run that signed off release 1.0: one ``make signoff``
from a fresh clone with an empty ``build/``, after the spare cells, the
chip's new port tests, the clock-tree records and the documents had
landed. The clone was made of commit ``1acadbd``, its ``build/`` a new link
to an empty folder, and the run was::

    make signoff THREADS=8 FLOW_THREADS=4 RELEASE=1

It synthesized both levels, laid them out to GDS (the shaper's layout and
views first), ran the sign-off command under its release bars on the
shaper and then on the chip, and ended with the project's own checks. It
took 73 minutes: 16 to the chip's GDS, 4.5 for the shaper's sign-off, 53
for the chip's (48 of them in DRC, beside LVS and the mutants) and the rest
in the checks.


Verdicts
--------

::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS dpp_shaper: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

    PASS  mutants      2 of 2 items passed, 2048 s
    PASS  lvs          25 of 25 items passed, 2364 s
    PASS  drc          3 of 3 items passed, 2854 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 1014 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iwana_dpp: 30 passed; not applicable: lock, frozen, rebuilt, faults

    checks: 8 passed, 0 failed

Three points in these lines need a word:

* The lock check had nothing to compare, because the clone stood where the
  locked limits are not. The configuration at ``1acadbd`` includes the
  locked limits files unchanged since ``4c693b6``, and ``signoff lock`` in
  the working tree gives LOCK PASS. CI runs the same command.
* At a release over 10,000 cells the command runs the kit's main deck with
  density (591 rules) and leaves the extra rules out. The run at
  ``b173ef7`` ran them as well, on a layout without the spares, and counted
  no marker.
* The record check compared the run's figures with ``runs/signoff.csv`` of
  the sign-off at ``b173ef7``, and every figure lay within 2% (slacks
  within 2% of the period). The file was then renewed by ``signoff run
  signoff/LEVEL.toml --record --only
  size,placement,routing,power,slack,constrained,exceptions,sdc,bench`` at
  the same commit, on the release run's build, and its 28 values equal the
  release run's figures.

A first attempt at commit ``6ac1d38`` asked for the release bars and the
record in one run. The sign-off command refused it (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of its own``)
before checking anything, and the Makefile now stops on that pair of
switches.


What moved
----------

The spare groups are the one change to the layout since ``b173ef7``. The
figures below are the sign-off command's and the project's checks'.

=============================================  ==================  ==================
figure                                         ``b173ef7``         ``1acadbd``
=============================================  ==================  ==================
chip setup, slow corner                        +0.145 ns           +0.264 ns
chip hold, fast corner                         +0.032 ns           +0.014 ns
shaper setup, slow corner                      +0.430 ns           +0.519 ns
shaper hold, fast corner                       +0.133 ns           +0.134 ns
chip power, typical corner, workload           61.31 mW            61.53 mW
shaper power, its own testbench                8.25 mW             8.12 mW
chip standard-cell area                        981,639 um2         989,534 um2
chip placed cells                              50,866              51,421
chip wire length                               3,171,209 um        3,223,896 um
static IR drop, chip / shaper                  0.48% / 0.036%      0.49% / 0.041%
current density, worst, chip / shaper          14.5% / 9.0%        17.5% / 11.8%
bank read latency, worst stage slack           1.088 ns            1.151 ns
chip mutants, all / control                    26 of 30 / 15 of 20 27 of 30 / 17 of 20
spare groups, chip / shaper                    none                48 / 4
=============================================  ==================  ==================

The chip's worst setup is still the ``trig_out`` output, whose pad drives
the SDC's 10 pF. The worst hold is now a scan connection into
``g_lane[0].u_lane.over_pipe_q[0]`` at the fast corner. The clock-tree
record gives the ten worst paths of each kind. The mutants moved with the chip's new port tests
(``runs/chip_mutants.rst``), not with the layout.

The project's own checks on the run's output gave: four chains of 2,581
flops and the shaper's 760 shifted every bit; every control output known
after reset on the RTL, the synthesized and the final netlists; flat timing
in both modes at slow and fast with worst setup +0.264 ns and worst hold
+0.014 ns; every supply segment within its current limit; five read stages
for every bank; and the SPI resets equal to ``rst_n`` in shift mode.


After the run
-------------

From the same build, at the same commit: ``make handoff`` wrote the views,
``make handoff-check SIGNOFF_COMMIT=1acadbd`` read each one back and wrote
``doc/handoff_readback.rst``, and ``make handoff-check-fails`` failed every
planted fault; ``make records`` wrote ``runs/clock_trees_tables.rst`` and
``make records-fail`` stopped on both bad inputs; ``make latency-table``
wrote ``doc/bank_latency_table.rst``; ``make figures`` drew the pictures;
and ``make checks-fail`` failed each of its six planted faults as it must,
with the checks' cases in their new place under ``tests/cases/checks/``.
These generated files were committed after the tag ``v1.0``.

CI (``.ci/run`` from a fresh clone with an empty ``HOME``, held to 7 cores)
passed 15 of 15 steps in 1,304 s at ``6ac1d38``, before the run, and in
1,129 s at ``4c999fc``, once the documents above had landed.
