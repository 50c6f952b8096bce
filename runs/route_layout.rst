Both levels from placement to GDS
=================================

Both levels were taken through the new stages with ``make flow`` at one
lane, the shaper first, on the placed layouts of commit ``c2122aa`` and
the flow of ``8660745``. Each stage ran with 4 threads. The figures below
are the router's own, at the slow corner for setup and the fast corner for
hold, over the functional and the shift mode. Up to ``7_groute`` they are
on global-route estimates, from ``8_droute`` on the router's extraction of
the routed wires with the kit's rules.


Stages
------

==========  =======  =====  ====================================================================
stage       shaper,  chip,  result
            s        s
==========  =======  =====  ====================================================================
4_place     3.0      16.8   placed, as before
5_stitch    0.7      4.6    one chain of 760 flops; four chains of 2,581 flops, 9 lockup latches
6_cts       11.0     74.5   trees built, both modes repaired
7_groute    4.1      32.1   no overflow; 174 diodes at the shaper's pins, 3 from antenna repair
8_droute    5.7      42.6   no router violation, no antenna violation
9_final     0.7      2.5    7,622 and 72,244 fill cells; supplies, macros, chains, routes pass
GDS         30       210    kit's layer map, cells' own layouts; seal ring on the chip
==========  =======  =====  ====================================================================

=================  ==========  ==========  ==========  ==========  ===========  ==========
level, stage       WNS, ns     TNS, ns     worst       hold, ns    overflow     router
                                           setup, ns                            violations
=================  ==========  ==========  ==========  ==========  ===========  ==========
shaper, 6_cts      0.000       0.000       0.077       0.069       n/a          n/a
shaper, 7_groute   0.000       0.000       0.447       0.098       0            n/a
shaper, 8_droute   0.000       0.000       0.450       0.099       0            0
chip, 6_cts        0.000       0.000       0.000       0.051       n/a          n/a
chip, 7_groute     0.000       0.000       0.000       0.059       0            n/a
chip, 8_droute     -1.933      -8.491      -1.933      -1.046      0            0
=================  ==========  ==========  ==========  ==========  ===========  ==========

The chip's worst setup slack of 0.000 ns up to ``7_groute`` is the lockup
latch behind the SPI tree's falling-edge flop, which borrows.


The chip after routing
----------------------

The chip's routed slack falls short of its estimate in two ways:

::

    max -1.938 trig_out u_hits.trig_out$_DFF_PN0_/Q
    2.138    2.138 ^ core_clk (in)                  (0.297 on the estimate)
    4.787    9.191 ^ u_pad_south_trig_out.u_cell/pad (sg13g2_IOPadOut16mA)
    min -1.051 u_spi.req_wdata_q[22]$_DFFE_PP0P_/RESET_B  from u_spi.u_block_latch/Q, shift mode
    max -0.305 u_spi.req_addr_q[14]$_DFFE_PP0P_/RESET_B   from rst_n, set_max_delay 8.0

The router's extraction puts 1.62 pF of wire on each input port's net,
although that net has no routed wire: it counts the metal of the bond pad
and the pad cell's pin. Every input then arrives 1.8 ns later, the core
clock among them, so ``trig_out``, whose pad alone takes 4.8 ns into 10 pF,
misses its 1.0 ns budget. Shrinking the port pins to 10 um squares did
not change the figure. In shift mode the SPI blocking latch reaches the
SPI flops' resets through a gate term that ``test_mode`` makes redundant,
which the timer cannot see; the shift-mode removal check then asks for
delay on a path that the functional mode bounds to 8.0 ns from ``rst_n``,
and hold repair spent up to six delay cells on it. Sign-off extracts
afresh, and its figures are the ones that count.


Sign-off of the shaper
----------------------

``signoff run signoff/dpp_shaper.toml --out build/route/signoff-shaper``:
25 checks passed, and every layout and timing check among them (placement,
grid, antenna, macros, electrical, slack, clocks, lvs, drc, routing, ir,
power, parasitics). Setup slack 0.430 ns, hold slack 0.133 ns, 4.29 mW,
cell area 102,610 um2.

==========  =====================================================================
check       failing items
==========  =====================================================================
coverage    lines 77.8% (at least 90), branches 77.5% (at least 90)
gatesim     the workload test fails on the synthesized netlist and the final one
            alike: "36 pulses, 25 expected triggers"
mutants     24 of 30 caught, 80% (at least 85)
record      ``runs/signoff.csv`` has no row for ``dpp_shaper``
==========  =====================================================================

The first run, before the output ports got buffers, also failed
``electrical`` (40 output ports driven straight from flops); the stitch
stage now buffers a block's outputs, and the second run passed it. The
bench failures are the same on the synthesized netlist, so they are not
the layout's.


Sign-off of the chip
--------------------

The first runs could not read the DEF, because sign-off did not read the
I/O library's or the bond pad's LEF with a routed DEF:

::

    error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell
    referenced (sg13g2_Corner) for instance (IO_CORNER_NORTH_EAST_INST)

The configuration now names them under ``[platform]``, and allows the
lockup latches. ``signoff run signoff/iwana_dpp.toml --out
build/route/signoff-top`` then read the layout, on the GDS with the seal
ring and without fill. Sign-off's own extraction gave no setup or hold
miss: ``slack`` passed all 48 items in both modes at every corner, and
``electrical``, ``placement``, ``grid``, ``antenna``, ``parasitics`` and
``corners`` passed too. So the router's routed figures above were too
pessimistic, mostly from the port nets' 1.6 pF.

==========  =====================================================================
check       failing items
==========  =====================================================================
structure   the SPI blocking latch ``u_spi.u_block_latch`` is not listed as an
            allowed latch
crossings   the pending row ``iwana_dpp:crossings:reset/rst_n`` covers nothing
            that fails now and must be removed
equiv       the shaper's ``scan_in`` differs from the synthesized netlist, where
            it was tied low; the chain now enters there, as it must
==========  =====================================================================

``routing`` (the router's checker afresh, opens, shorts, wires inside the
die) passed after 18 minutes. When this record was written, after 40
minutes, ``drc`` (the kit's deck with the extra rules, in tiles, and the
density rules), ``lvs``, ``ir``, ``power``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``rtl``, ``gatesim``, ``mutants`` and
``levels`` had not finished, so their verdicts are not known here. The
chip's GDS has no fill yet: the density check with the notch empty was
started on its own and stopped unfinished after 12 minutes, and the kit's
fill script (Metal and TopMetal only) was stopped unfinished too, to leave
the machine to the sign-off. Density will fail until fill is added.
