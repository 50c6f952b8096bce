Release 1.0
===========

Release 1.0 is the one-lane chip ``iwana_dpp`` at commit ``1acadbd``. It
is one die of IHP SG13G2 with a 117.5 MHz core clock, a 96-pad ring and an
L-shaped core, built as two levels: the chip and the hardened shaper
``dpp_shaper``. It was signed off by one ``make signoff THREADS=8
FLOW_THREADS=4 RELEASE=1`` from a fresh clone of that commit with an empty
``build/``. The run record *Release run* gives that run, its verdict lines
and what moved since the sign-off before it. This record gives the
release's figures against its targets, what it closed and what it left
open. The RTL of 1.0 is frozen, and the runs of releases 1.1 and 2.0
rebuilt 1.0 to the same DEF and GDS.

.. image:: ../doc/figures/iwana_dpp.png
   :width: 400
   :alt: the routed chip, 2.816 mm square

The routed chip at the outline fixed at RTL freeze, drawn by ``make
figures`` from its final DEF in the release run at commit ``1acadbd``.
``doc/figures/dpp_shaper.png`` shows the shaper, and
``doc/figures/iwana_dpp_floorplan.png`` the units, memories and spare
groups. The notch in the north-east corner holds no cell or wire below
TopMetal1. The GDS adds floating fill there and over the rest of the die,
which the DEF and the picture do not show.


Figures
-------

The table gives release 1.0's figures from the release run at commit
``1acadbd``, unless its row names another run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 32 18

   * - target
     - limit
     - measured, run at ``1acadbd``
     - verdict
   * - core clock 117.5 MHz, setup at slow, hold at fast, 5% OCV, both
       modes
     - slack >= 0
     - shaper setup +0.519 ns, hold +0.134 ns; chip setup +0.264 ns (the
       ``trig_out`` output),
       hold +0.014 ns (a scan connection at the fast corner), all 48 slack items pass
     - met
   * - flat timing across the hierarchy, both modes, slow and fast
     - slack >= 0
     - worst setup +0.264 ns, worst hold +0.014 ns
     - met
   * - ADC, readout and ``ro_ready`` board budgets
     - 3.5 to 5.5 ns in, 12 ns out into 10 pF, 9 ns / 2 ns
     - sdc, slack and clocks checks pass; the read-back of the hand-off
       views gives the figures at the pins (integration notes, *Board
       timing*)
     - met
   * - pass length, first address to record
     - 1,100 cycles
     - 1,046 cycles (``FIGURE lane_cycles``)
     - met
   * - bank read latency, equal for every bank
     - 5 cycles
     - 5 register stages for all eight banks; read-data stage slack,
       banks 0 to 7: 1.181, 1.200, 1.151, 1.156, 1.201, 1.196, 1.190 and
       1.202 ns (every stage in the integration notes)
     - met
   * - static IR drop, chip / shaper
     - 2% / 1%
     - 0.49% / 0.041%
     - met
   * - current density within the LEF's DC limits
     - 100%
     - 17.5% (chip), 11.8% (shaper)
     - met
   * - DRC with density (notch filled), LVS
     - no marker
     - no marker counted on either level (the chip: 591 rules with
       density); LVS clean (25 and 10 items)
     - met
   * - scan shift through every chain
     - every bit
     - four chains of 2,581 flops and the shaper's 760 pass
     - met
   * - coverage, lines and branches
     - 90%
     - chip 99.1% and 96.2%; shaper 100% and 99.1%
     - met
   * - mutants, all and control
     - 85% and 70%
     - chip 27 of 30 and 17 of 20; shaper 26 of 30 and 18 of 20
     - met
   * - cells, synthesized (chip / shaper)
     - 69,000 / 10,500 logic cells
     - 39,555 / 5,149
     - met
   * - spare cells, every logic cell within about 200 um of a group
     - floorplan check
     - chip 48 groups, 768 cells (1.60%), farthest logic cell 192 um,
       bank channels 239 um; shaper 4 groups, 64 cells (1.11%), 199 um
     - met
   * - outline fixed at RTL freeze
     - 7,929,856 um2
     - 2,816 um square, 7,929,856 um2
     - met
   * - event rate, core and three segments
     - 53,000 events/s with two lanes
     - about 26,700 events/s with the one lane that the cell count chose
     - not met, see `Lane count`_


Lane count
----------

The requirements planned about 30,000 cells and eleven SRAMs with two
correction lanes. One lane already took 47,426 synthesized cells (42,136
at the top and 5,290 in the shaper, 44,704 of them logic) and ten SRAMs
(nine of 512x32 and one of 256x32), so ``LANES`` is 1 in release 1.0. Two
lanes would have needed 68,753 cells at the first synthesis. The per-pass
budget holds, so the chip sustains about 26,700 events/s of the core and
three segments, half of the two-lane figure. The specification's section
*Lane count* gives the counts. Release 2.0 is the two-lane chip that meets
the rate.


What the release holds
----------------------

Commit ``1acadbd`` holds the RTL, testbenches, constraints, flow and
sign-off configuration that rebuild the chip with ``make signoff
RELEASE=1`` and its views with ``make handoff``. The generated documents
that carry the run's figures (the read-back, the clock-tree tables, the
bank latency table, the pictures and ``runs/signoff.csv``) were written
from the run's output and committed after it. The release does not hold a
lead-frame check of the pad-to-lead assignment, which is the project's own
choice. The RTL was frozen at commit ``2edbc0c``, and the outline that 52%
utilization gives followed from it (the specification's section *Outline
at RTL freeze*). Later RTL changes need a reason from a report, a review or
a failing test.

The release closed the specification, interface, floorplan guide,
integration notes and design review, true to the built design; the full
RTL, frozen; the chip's and the shaper's testbenches with their model and
cases; both levels routed to GDS with spare cells, fill and seal ring at
the frozen outline (core 1,935.36 um, die 2,816 um); sign-off of both
levels under the release bars; the project's own checks; the hand-off
views with their read-back (``make handoff``, ``make handoff-check``); the
records of the clock trees and worst paths (run record *Clock trees and
worst paths*); and CI. Nothing stood on the pending list.


Points to know
--------------

* Mutants: four survivors of the shaper's draw and six of the chip's stay,
  each unreachable at its level's ports within the specification (run
  records *Fill, chain 2 and the shaper's testbench* and *Chip mutants:
  tests at the ports for the survivors*). One of the chip's (91) is
  logically equivalent, but the sign-off command's proof did not finish.
* The chip's DRC reads the shaper as a black box, from the shaper's own
  passing run on the same GDS, and does not count 1,014 ``Pad.fR`` markers
  where the kit's bond pads meet their I/O cells.
* The release run had nothing to compare in its lock check, because its
  clone stood where the locked limits are not. The release 1.1 run's clone
  stood beside the working checkout, and its lock checks passed.
* The power figures come from runs without cell delays, so glitch power is
  left out, and the shaper's 8.12 mW comes from its testbench's
  back-to-back passes.
* The core clock tree spreads 0.32 ns over its registers at the slow corner,
  the SPI tree 0.17 ns and the adc0 tree 0.16 ns, more than the tree
  builder's 0.15 ns bound. Sign-off's clocks check passes, and the worst
  paths are in the clock-tree record.
* The chip's DRC in the release run ran the kit's main deck with density
  (591 rules) and, as the release bars do above 10,000 cells, left the
  extra rules out. They ran without the release bars on the revision 1.1
  GDS, spare groups included, and counted no marker (run record *Revision
  1.1, a metal-only change*).
* The hand-off timing models carry no on-chip variation and sit about 5%
  below the netlist timing, the output pads' Liberty capacitance limit
  (2.1 pF at slow) lies below the 10 pF board load that the SDC sets, and
  ``spi_cs_n`` needs 0.14 ns of hold after the falling SCLK edge when the
  board's edges are as slow as 1.2 ns. The integration notes give each.
