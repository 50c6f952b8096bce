Fill, chain 2 and the shaper's testbench
========================================

This record follows the sign-off at the frozen outline, which left four
items open: the shaper's mutant score, scan chain 2, the current-density
check on pin shapes and the chip's fill and DRC. Both levels were laid out
with ``make flow`` (4 threads) and signed off with ``signoff run ...``, the
shaper first. The density trials below were made at commit ``53360a8``, in
a work tree of the commits that added the fill, and the rest at the
commits named in each section.


Fill and density
----------------

The kit's fill script did not finish on a die of this size, so the GDS
step now adds a tiled fill of the flow's own after the seal ring: Activ and
GatPoly tiles between the cells, and metal tiles in three sizes over what
the routing leaves. The kit's density deck was first run by hand on a GDS
filled everywhere but the notch, as the design review asks, and every
800 um window over the notch failed:

===========  =====  =======  ======  ======  ======  ======  ======
notch empty  Activ  GatPoly  Metal1  Metal2  Metal3  Metal4  Metal5
===========  =====  =======  ======  ======  ======  ======  ======
die          34.6   14.7     35.6    34.9    43.8    46.2    45.1
worst        10.8   n/a      11.0    15.8    12.6    14.9    12.4
window
===========  =====  =======  ======  ======  ======  ======  ======

Densities are in percent, and the worst window is (1600, 1600) to
(2400, 2400) um. The minimum is 35% over the die (15% for GatPoly) and 25%
in a window. The notch therefore takes the same floating fill as the rest
of the die. With it filled, the GDS of the final run below has these
densities over the die, as the density deck of sign-off's DRC printed them:

=========  =====  =======  ======  ======  ======  ======  ======  =========  =========
filled     Activ  GatPoly  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
=========  =====  =======  ======  ======  ======  ======  ======  =========  =========
die        36.5   16.1     38.2    38.0    45.7    48.1    46.9    44.7       42.9
fill's     8.4    6.2      12.3    22.4    14.7    17.7    19.2    9.8        16.6
share
=========  =====  =======  ======  ======  ======  ======  ======  =========  =========

The fill takes six minutes on the chip. The first trials left Metal2 at
34.2% over the die, because KLayout's fill returns only the part of each
filled polygon that is left over, and the pieces between routed wires that
took no tile were lost to the smaller tiles. Once they were kept, and each
pass laid grids fitted to the pieces, the fill added 22.4% of the die on
Metal2 instead of 18.6%. A whole DRC run at commit ``53360a8`` then failed
only ``metal1_pin_Offgrid`` (512 markers), on pin shapes of a driver inside
the kit's 512x32 memory in the shaper, because the shaper had no passing
sign-off run on that GDS and was read flat. With the shaper's own run
passed, the chip reads it as a black box.


Scan chain 2
------------

``make check-scan`` showed chain 2 one place short, the bits arriving after
2,580 cycles instead of 2,581. The SPI's falling-edge ``u_spi.miso_q`` stood
at the end of the SPI segment, after a rising-edge flop of the same tree,
so it took that flop's new bit half a cycle later and passed it on half a
cycle after that. At commit ``08d4124`` the stitch puts falling-edge flops
at the head of their tree's segment, behind the lockup latch, which holds
the last bit of the tree before it through the high phase.

The stitched chip still read one place short in the scan simulation,
because the latch models from Liberty handed the falling-edge flop the
latch's new value on the edge that opens it. In silicon the flop takes the
old value when its shift-mode hold check is met, which sign-off times. The
latch models now drive ``Q`` 1 ns late (commit ``e1c21c1``):

=====================================  ==============================
stitch and latch model                 chain 2
=====================================  ==============================
``miso_q`` last, latch without delay   FAIL, 2,580 cycles
``miso_q`` first, latch without delay  FAIL, 2,580 cycles
``miso_q`` last, latch 1 ns late       FAIL, 2,580 cycles
``miso_q`` first, latch 1 ns late      PASS, every bit after 2,581
=====================================  ==============================

The third row is the stitch of the frozen-outline record, simulated on its
stitched netlist with the new model.


Current density
---------------

The check took every segment that lay on no wire of the DEF at the layer's
minimum width, and failed 291 segments at up to 689%, all on the pad ring's
rails inside the pad cells. It now reads the LEFs of the cells, pads and
macros and places the pin shapes that each supply net joins (commit
``fed68b9``). On the chip's static drop run of the first whole run below,
no segment is left at minimum width:

=======  =================  =================
net      before             after
=======  =================  =================
VDD      163 over, 689.5%   0 over, 13.8%
VSS      128 over, 424.0%   0 over, 13.1%
=======  =================  =================


The shaper's testbench
----------------------

The chip's testbench reached the shaper only through the chip's pins and
caught 25 of its 30 mutants (85% needed). Its survivors were four lost
resets of registers that are written before they are read and a
threshold register stuck at 1 that differs only between samples. The
shaper now has a testbench of its own (commit ``f6e0156``), which drives 17
passes at its ports as the scheduler and lane front do, compares every
result with the reference model, and requires the ``res_*`` outputs to
read zero while ``rst_n`` is low. It catches the lost reset of
``res_oob_q``, which holds a stale out-of-band flag on the output through
a reset:

::

    PASS  mutants      2 of 2 items passed
            all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

Its coverage is 100% of lines and 99.1% of branches. The four survivors of
the 'all' draw stay: ``index90_q`` is read only with ``found90_q``, which is
reset and set with it; ``flat_done_q`` passes on zeros after any reset;
``scale_valid_q`` stuck at 1 settles before the first compared sample at the
two-cycle sample rate; and ``mem_enable_q`` only adds an SRAM read during
reset. As the block's testbench it also sets the shaper's power, now from
back-to-back passes (8.25 mW, against 4.13 mW from the chip's workload).
The chip's testbench still runs the shaper inside the chip.


Sign-off
--------

Both levels were signed off at commit ``b173ef7`` with ``signoff run
signoff/LEVEL.toml --record``, the shaper first (6 threads, 5 minutes) and
then the chip (12 threads, 83 minutes, 72 of them in DRC). Both runs give
SIGNOFF PASS in both modes at the slow, typical and fast corners:

::

    PASS  mutants      2 of 2 items passed, 329 s
    PASS  drc          3 of 3 items passed, 324 s
    SIGNOFF PASS dpp_shaper: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

    PASS  slack        48 of 48 items passed, 172 s
    PASS  lvs          25 of 25 items passed, 2061 s
    PASS  drc          3 of 3 items passed, 5005 s
            note: not counted: 1014 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS iwana_dpp: 30 passed; not applicable: frozen, rebuilt, faults, record

An earlier whole run of the chip on the same layout, made while the shaper's
own run was still OPEN, failed only ``levels`` (no passing run of the
shaper), ``record`` (its power against the older recorded figure) and the
pending DRC row, under which nothing failed any longer. Its DRC read the
shaper as a black box that keeps only part of its metal, and the kit's
minimum-area rules marked 66 stubs inside it (M2.d, M3.d, M4.d), which the
command does not count. The shaper's own run checks those rules on its
whole GDS and passes them.

======================================  ==========  ==========
figure                                  shaper      chip
======================================  ==========  ==========
checks passed                           28          30
setup slack, slow corner, ns            0.430       0.145
hold slack, fast corner, ns             0.133       0.032
static IR drop, worst rail, %           0.036       0.480
DRC markers counted                     0           0
router violations                       0           0
lines and branches covered, %           100, 99.1   99.1, 96.2
mutants, all and control                26/30,      26/30,
                                        18/20       15/20
power, mW                               8.25        61.3
standard-cell area, um2                 102,608     981,639
======================================  ==========  ==========

The chip's worst setup slack is the output path to ``trig_out``, and its
worst hold slack lies between two core registers at the fast corner in
both modes. The chip's power counts the shaper with the 8.25 mW of its own
run.

The project's own checks on these runs' output (``make checks``) pass:
every bit through the four chains of 2,581 flops and the shaper's chain
of 760, no control output unknown after reset on the RTL, the synthesized
and the final netlists, flat timing in both modes at the slow and fast
corners (worst setup 0.145 ns at ``trig_out``, worst hold 0.032 ns), the
current density (worst 14.5% of its limit on the chip and 9.0% on the
shaper, whose current now comes from its own testbench), five read stages for every bank
(worst stage slack 1.088 ns) and the SPI resets in shift mode. Each check's
planted fault (``make checks-fail``) fails it as it must.
