Sign-off at the frozen outline
==============================

Both levels were rebuilt with ``make synth`` and ``make flow`` at commit
``324fedd``, with the frozen RTL and the chip's core at 1,935.36 um (die
2,816 um), and signed off with ``signoff run ... --record``, the shaper first.

The shaper's run is OPEN: 27 checks pass and only the mutant score, which
stands in the pending list, is open. Setup slack is 0.430 ns at the slow
corner and hold slack 0.133 ns at the fast one, and the workload gives
4.13 mW.

::

    OPEN  mutants      1 of 2 items passed, 453 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN dpp_shaper (not signed off): 27 passed; open: mutants

The chip's run passed lock, design, size, bench, placement, structure,
grid, antenna, parasitics, electrical, coverage, corners, slack (48 of 48
items, both modes, every corner), macros, constrained, exceptions, clocks,
sdc, gatesim, routing, mutants, power, ir and lvs (25 of 25 items). Three checks failed on the
configuration, not on the layout:

::

    ERROR rtl          error run: [[inserted]] ports: g_lane*.u_shaper/scan_in matches no port of the final netlist
    ERROR equiv        error run: [[inserted]] ports: g_lane*.u_shaper/scan_in matches no port of the final netlist
    FAIL  crossings    fail other/u_spi.u_block_latch#2: u_spi.u_block_latch: matches no crossing that an
                       earlier entry has not taken

The shaper's scan input, which the RTL ties low and the layout feeds from a
chain, was named as a port; it is now held low for the comparison. The
shift-mode crossing entry of the SPI blocking latch matched nothing once
the shift constraints took the SPI resets from ``rst_n`` alone, and it was
removed. A run of those three checks alone on the same layout
(``--only equiv,rtl,crossings``) then passed all three.

The chip's DRC was still running when the session's time for runs ended
(the kit's extra rules on a 2.8 mm die), so it is not judged here. Of its
parts, four groups of the extra rules and the well rules had finished with
no marker; the density, front-end, back-end and remaining extra rules had
not. The GDS has no fill yet, so the density rules are expected to fail. The project's own checks on the runs' output (``make checks``) passed
the control outputs after reset, flat timing in both modes at both corners,
the bank latency (five stages for every bank, worst stage slack 1.107 ns)
and the shift-mode resets, and failed on scan chain 2 and on current
density; both stand in the pending list with their figures.

======================================  ==========  ==========
figure                                  shaper      chip
======================================  ==========  ==========
checks passed                           27          24
setup slack, slow corner, ns            0.430       0.000
hold slack, fast corner, ns             0.133       0.056
router violations                       0           0
global-route overflow                   0           0
standard-cell area, um2                 102,608     984,470
======================================  ==========  ==========

The chip's worst setup slack of 0.000 ns is a scan lockup latch that
borrows time; the worst flip-flop paths have more. Both figures are the
worst of every path group in the sign-off's own timing reports, func and
shift mode.
