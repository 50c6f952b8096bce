Iwana-DPP floorplan and power grid
==================================

The chip is a 2,816 um square die with a 96-pad ring around an L-shaped
core: a square of side S = 1,935.36 um less a north-east notch of a third
of that in each direction. The notch stays empty of logic for the next
revision's bias and test-pulse DAC. The eight bank memories stand in the
two arms of the L, four in each, with their pins facing channels that open
into the body, the south-west square. The body holds the one ``dpp_shaper``
block, in its south-west corner, with its own 512x32 delay buffer, and the
256x32 coefficient memory. The chip thus holds nine 512x32 memories and
one 256x32 memory. The standard cells of every unit are placed by the
placer around these macros.

.. figure:: figures/iwana_dpp_floorplan.png
   :width: 100%

   The routed chip of the release run at commit ``1acadbd``, drawn by
   ``make figures`` (``flow/common/unit_picture.py``) from its final DEF.
   The small black marks are the spare groups.
   The netlist is flat, so each unit's colour marks the cells that keep its
   name, which are its registers and the memory wrappers' tie cells.

Every number below is either set by the flow (``flow/iwana_dpp/settings.tcl``
and ``floorplan.tcl``), read from a layout signed off at commit
``b173ef7`` or at ``1acadbd`` (``build/flow/iwana_dpp/``), or measured by the
sign-off run at that commit (``build/signoff/iwana_dpp/report.json``,
recorded in the run records of the fill and of the release). The two
layouts differ only by the spare groups, which the release run added, so
the floorplan's own figures are the same in both. Each table names its
source.

========================================  ====================  ==============================
figure                                    value                 from
========================================  ====================  ==============================
die                                       2,816 um square,      sign-off run at ``b173ef7``
                                          7.93 mm2
core side S                               1,935.36 um           settings, frozen at RTL freeze
standard-cell area, without fill          989,534 um2           release run at ``1acadbd``
placed standard cells, without fill       51,421                release run at ``1acadbd``
macro area                                953,137 um2           release run at ``1acadbd``
cells and macros in the L                 58.4%                 (989,534 + 953,137) /
                                                                3,328,626 um2
power, typical corner, workload           61.5 mW               release run at ``1acadbd``
static IR drop, worst rail                5.89 mV (0.49%)       release run at ``1acadbd``
========================================  ====================  ==============================

Sign-off's own utilization figure, 51.9%, is the same area over the core's
bounding square (3,745,618 um2) instead of the L.


Die and pad ring
----------------

The pad cells are 80 um wide and 180 um deep, and the corner cells 180 um
square (``sg13g2_io`` LEF of the PDK). Each pad cell has a 70 um bond pad
outside it, and the seal ring takes another 70 um to the die edge, as the
kit's pad-ring set-up places them. The core sets the die, because the 25
pads of the north edge would need only 2,650 um:

=====================================  ===========  ===================================
quantity                               value        from
=====================================  ===========  ===================================
bond pad and seal-ring offset          140 um       70 + 70 um, each side
I/O cell depth                         180 um       each side
core to pad ring                       120 um       settings, each side
die side                               2,816 um     2 x (140 + 180 + 120) + 1,935.36,
                                                    rounded up to whole I/O sites of 1 um
pad-limited die side                   2,650 um     2 x (140 + 180) + 25 x 80 + 10 um
                                                    of fillers beside the supply pads
pad row between the corner cells       2,176 um     2,816 - 2 x 320
=====================================  ===========  ===================================

The floorplan spreads the pads of each row evenly, in whole microns, and
keeps 1 um beside every supply pad for an I/O filler. Its log gives 6 um
between the pads of the north edge (25 pads), 9 um on the west and south
edges (24 pads) and 13 um on the east edge (23 pads).

Each ADC bus's pads lie along the arm or edge of the core nearest its
channels, and the pads beside the notch take the readout, the SPI and
supplies:

=====  =========================  ====================================  ====================================
edge   direction                  first group                           second group
=====  =========================  ====================================  ====================================
west   south to north             ``core_clk``, ``ro_clk``, ``rst_n``,  adc0 bus (15 pads), toward the
                                  ``scan_en``, ``test_mode``, 1 core    north arm
                                  pair, 1 I/O pair
south  west to east               ``ts_sync``, ``trig_in``,             adc1 bus (15 pads), toward the east
                                  ``trig_out``, 2 core pairs, 1 I/O     arm
                                  pair
east   south to north             adc2 bus (15 pads), along the east    SPI (4 pads), 1 core pair, 1 I/O
                                  arm                                   pair, beside the notch
north  west to east               adc3 bus (15 pads), along the north   readout (6 pads), 1 core pair, 1 I/O
                                  arm                                   pair, beside the notch
=====  =========================  ====================================  ====================================

The exact order of the pads is in the pad and bonding table written with
the layout.


Core outline
------------

S was fixed at RTL freeze from the floorplan stage of the frozen netlist
with one lane, before scan insertion, at the starting utilization of 52%.
The L is 8/9 of the square of side S:

==================  ========================  =====================================
quantity            value                     from
==================  ========================  =====================================
standard cells      768,707 um2               floorplan log, before scan
macros              953,137 um2               8 x 416.64 x 191.34 um (banks),
                                              416.64 x 118.78 um (coefficients),
                                              495.36 x 536.76 um (shaper)
cells and macros    1,721,844 um2
L at 52%            3,311,238 um2             1,721,844 / 0.52
S at 52%            1,930.1 um                square root of 9/8 x 3,311,238 um2
S as frozen         1,935.36 um               4,032 sites of 0.48 um and 512 rows
                                              of 3.78 um, the first side above
                                              1,930.1 um that is whole in both
notch               645.12 x 646.38 um        1,344 sites by 171 rows
body (south-west)   1,290.24 x 1,288.98 um    2,688 sites by 341 rows
north arm           1,290.24 x 646.38 um      above the body
east arm            645.12 x 1,288.98 um      east of the body
L area              3,328,626 um2             floorplan log, 51.7% utilization
==================  ========================  =====================================

In die coordinates the core starts at (440.16, 438.48) um and the inner
corner of the L, where the notch begins, lies at (1,730.40, 1,727.46) um.
By sign-off, scan insertion, the clock trees and the repairs had raised the
standard-cell area to 981,639 um2.

No cell, wire or via below TopMetal1 enters the notch. Its placement
blockage and its routing blockages on Metal1 to Metal5 and their vias
start 1 um inside its edges, where the rails of the rows along it reach
in. The kit's density rules ask for 25% of Activ and of each metal in
every 800 um window, and the notch is 645 um square. Density was checked
with the notch empty first, and every window over it failed, with 11% of
Activ and of Metal1 in the worst (run record of the fill). The notch
therefore takes floating fill shapes on the kit's filler layers, and
nothing else.


Window banks
------------

A 512x32 bank is a strip of 416.64 by 191.34 um with all its pins on one
long edge. The banks of each arm stand in two facing pairs around a 70 um
channel, pin edge to pin edge. The channel holds each bank's address,
write-data and read-data registers and opens into the body, so that every
bank's read data leaves it on the body side. Places are snapped to the site
and row grid, which makes the channels 69.78 um wide in the north arm and
69.48 um in the east arm:

=====  ===============  ============  ===================================  =====================================
arm    banks            orientation   place in die coordinates             room left in the arm
=====  ===============  ============  ===================================  =====================================
north  0, 1 (adc0),     R90 west of   pairs from x 456.00 and 1,249.92 um  15.8 um at the west end, 341.5 um
       6, 7 (adc3)      the channel,  at y 1,746.36 um, each 452.46 um     between the pairs, 28.0 um at the
                        R270 east     wide and 416.64 um deep              inner corner, 210.8 um to the north
east   3, 2 (adc1),     MX below the  pairs from y 585.90 and 1,236.06 um  147.4 um at the south end, 198.0 um
       5, 4 (adc2)      channel, R0   at x 1,730.40 um, each 452.16 um     between the pairs, 39.2 um at the
                        above         tall and 416.64 um wide              inner corner, 228.5 um to the east
=====  ===============  ============  ===================================  =====================================

The north banks stand 18.9 um into their arm (20 um in the settings, on
the row grid). Every route between the body and the north arm crosses the
arm's edge, and with the banks flush against it global routing overflowed
at the channel mouths (run record of the chip's global routing).


Body
----

The ``dpp_shaper`` block, 495.36 by 536.76 um, stands unrotated at
(452.16, 449.82) um, 12 um from the core's west edge and 11.34 um from its
south edge (12 um in the settings, on the row grid). Its ports are on its
north edge and its delay buffer lies along its south edge. Every data port
of the shaper is registered at its edge, the lane front registers the sum
that it sends, and a pass feeds the block one sample every second cycle
and takes back one result, so the block needs no place at the read
network. In the corner it stays out of the routes between the arms and the
body, and its port edge faces the lane front's multipliers, which the
placer put north of it.

The coefficient memory (416.64 by 118.78 um, MX, pins north) stands at
(999.84, 1,024.38) um, 560 um from the core's west edge and 37.8 um above
the top of the shaper. It serves the lane loads and the SPI accesses,
which are few compared with the bank reads, so its place was set by
routing: 140 um west of its first place, it leaves a 314 um corridor to
the east arm, through which the read data of banks 2 and 3 and the hit
filter's wide registers pass north (run record of the chip's global
routing).

The crossbars, MACs and adder trees are not hardened, because the 256-bit
read network reaches them from both arms and the placer must be free to
spread them. To keep room for the routes, cells are held to 40% density in
four boxes 40 um deep at the channel mouths and in the corridor east of
the coefficient memory, from (1,416.5, 984.4) to (1,730.4, 1,183.2) um
(floorplan log).


Placed units
------------

The places below are where the middle 80% of each unit's named cells lie
in the final DEF of the layout signed off at ``b173ef7``, in die
coordinates, as the log of the floorplan picture prints them. The reason
given is the data flow that holds the unit there.

======================  ==========================================  ==================================================
unit                    place, x and y in um                        reason
======================  ==========================================  ==================================================
ADC captures            pad registers in the row along their pads;  A bus changes 3.5 to 5.5 ns after each rising edge
                        the rest of adc0 in the north arm between   of its forwarded clock, so the pad registers stand
                        its pairs (726 to 1,218, 2,107 to 2,315),   at the pads. The packed words leave at 25 MHz
                        adc1 south of the east arm (1,494 to        through the crossing FIFO, whose read side the
                        1,961, 455 to 644), adc2 east of its banks  frame aligner pops, so the FIFO is placed toward
                        (2,198 to 2,363, 898 to 1,344), adc3 at     the core.
                        the north arm's mouth and in the channel
                        of banks 6 and 7 (1,372 to 1,693, 1,499
                        to 2,202)
bank channel registers  in the channels, for example bank 0 from    The SRAM stage leaves about 1.1 ns for the wire
                        x 657 to 675, against pins at x 647         and the clock skew (see `Bank read path`_).
lane front              transport and operand registers in the      The transport register has a whole cycle to take
                        gap between the north arm's pairs and just  the read data from any channel. The operands feed
                        below it (970 to 1,230, 1,620 to 1,880);    eight multipliers and the adder tree, whose sum
                        multiplier and accumulator stages in the    goes to the shaper's port edge every second cycle.
                        body's north-west (530 to 920, 1,130 to
                        1,660)
coefficient store       around its memory (1,056 to 1,348, 970 to   It loads the lane front's shadow registers and
                        1,162)                                      answers the register file.
event builder           middle of the body (919 to 1,468, 1,162 to  It takes the scheduler's records and hands
                        1,408)                                      entries north to the readout FIFO.
readout and its FIFO    north of the event builder (1,043 to        Entries cross into ``ro_clk`` there, and the
                        1,320, 1,465 to 1,608)                      outputs have 12 ns to reach the north pads.
SPI target              south of the body's middle, beside the      Each access crosses into the core clock to the
                        register file (997 to 1,219, 671 to 803)    register file, and the 100 ns SCLK period leaves
                                                                    time for the long wires to its pads beside the
                                                                    notch.
======================  ==========================================  ==================================================

The lane front's sub-stages were read from the same DEF by register name
(``transport_q``, ``operand_q`` and the rest). The inner corner of the L
holds the adc3 capture's FIFO and parts of the hit filter and the ring
controller, which write all eight banks.


Bank read path
--------------

Each stage of the five-cycle read path has one core period. The SRAM stage
binds, so the read-data registers are placed in the channel against the
SRAM pins:

=================================================  ==========  ==============================================
item                                               ns          from
=================================================  ==========  ==============================================
core period                                        8.5106
setup uncertainty, 3%                              -0.255
SRAM clock to ``A_DOUT``, 6.45 ns with 5% derate   -6.77       slow corner Liberty, 1.08 V 125 C
setup of the scan flip-flop                        -0.34       ``sg13g2_sdfrbpq_1``, slow corner
left for the wire and the clock skew               1.14
=================================================  ==========  ==============================================

The clock tree must therefore balance each SRAM clock pin against its
read-data registers. The latency check (``make check-latency``) on the
output of the sign-off run at ``b173ef7`` found five stages for every bank,
with these worst setup slacks at the slow corner. On the release run at
``1acadbd`` the read-data stage's worst slack is 1.151 ns, and the
integration notes give every bank's stages from that run.

==================  ===========  ===========================
stage               slack, ns    worst bank or register
==================  ===========  ===========================
bank address        2.494        ``u_bank0``
SRAM pins           6.786        ``u_bank5``
read data           1.088        ``u_bank5``
transport           5.205        ``transport_q[103]``
operand             6.070        ``operand_q[72]``
==================  ===========  ===========================

The SRAM inputs need 0.85 to 0.91 ns of hold at the slow corner for
``A_ADDR`` and ``A_DIN`` with sharp edges at the data and clock pins, and
up to 1.38 ns (``A_ADDR``) at the slowest edges of the kit's Liberty
table, and the address register sits
at the pins, so the flow adds hold delay on the address, data and enable
pins, with 0.1 ns more hold uncertainty at the memories' clock pins, and
leaves room in the channel for those cells.


Spare cells
-----------

Both levels carry spare cells, so that a functional fix after tape-out can
be made in the metal layers alone. Each spare group holds the cells that
small fixes use most:

=====================  =====  ==================================================
cell                   count  use
=====================  =====  ==================================================
``sg13g2_inv_2``       2      inversion, or a small repeater
``sg13g2_buf_2``       2      delay or a repeater on a rerouted net
``sg13g2_nand2_1``     2      gating and decoding
``sg13g2_nor2_1``      2      gating and decoding
``sg13g2_a21oi_1``     1      a term added to existing logic
``sg13g2_o21ai_1``     1      a term added to existing logic
``sg13g2_mux2_1``      1      a select or a bypass
``sg13g2_sdfrbpq_1``   1      a register bit, the design's own scan flop
``sg13g2_tielo``       4      ties, eight inputs each at most, the Liberty
                              fanout limit
=====================  =====  ==================================================

A group is 16 cells with 25 tied inputs. Every input but the flop's clock
is tied low, so the gates hold still and the flop stays in reset. An ECO
frees a pin by cutting its tie in metal.

Pitch and count
~~~~~~~~~~~~~~~

A fix is cheap only where a group lies near the logic it changes, so every
logic cell is given a group within 200 um, which keeps the new wires short
against the 8.51 ns core period. A square grid whose half diagonal is
within 200 um has a pitch of at most 283 um. The chip's core side of
1,935.36 um takes seven squares of 276.48 um (half diagonal 195.5 um) and
the shaper's core of 480.00 by 521.64 um takes two by two (240.00 by
260.82 um, half diagonal 177.2 um). ``flow/common/spares.tcl`` places one
group round the free site nearest each square's centre. It skips a centre
in the notch, and one with no free site within 150 um, which happens only
where a memory or the shaper block covers the square. The bank channels
are kept clear, so groups also stand 10 um beyond both ends of every
channel. A channel's registers are then within half a bank's 416.64 um
plus the 40 um of thinned cells at its mouth, which the floorplan check
allows as 250 um. Where a logic cell is still out of reach, the script adds
a group beside it.

The count follows from the reach, not from a share of the cells. About 1%
of the cells is usual. The chip comes out higher, because the memories
and the channels push groups aside:

========================  ===========  ===========  =====================================
level                     groups       cells        share of the logic cells
========================  ===========  ===========  =====================================
``iwana_dpp``             48           768          1.60% of 48,041, farthest 192 um
``dpp_shaper``            4            64           1.11% of 5,774, farthest 199 um
========================  ===========  ===========  =====================================

The figures are those of the floorplan check (``make flow-LEVEL-check``) on
the placed layout of each level, which fails on a group that is not whole,
an open input, a spare in a keep-out, a logic cell out of reach, or a
level with no groups at all (``make flow-LEVEL-check-fails`` shows the last).
Of the chip's 48 groups, 39 stand at grid points (four centres fall in the
notch and six under macros), 8 at the channel ends, and one was added
where the east arm's mouth pushed a grid group aside.

Placement and clock
~~~~~~~~~~~~~~~~~~~

The spares are placed after global placement and legalization, into sites
that the script finds free by querying the rows and the placed cells, never
in the notch, over a memory or its halo, under a placement blockage or in
a bank channel. They are fixed in place and kept from the repairs
(``dont_touch``), so that every later stage leaves them as they are.

The spare flop takes the core clock, on the same tree as the logic around
it. A fix that uses it then needs no new clock route, which would be the
hardest metal change to time, and the tree's balance is the one that
sign-off measured. The tree builder stops on a kept flop, so the flow keeps
the spare flops from the repairs only after the tree is built. The 48 flops'
clock pins add 0.14 pF to the core tree (2.9 fF each in the typical
Liberty). They are not stitched into
the scan chains, whose check and stitching pass over them by name.


Power grid
----------

The core is fed from its five core supply pairs through a ring of
TopMetal1 and TopMetal2 in the gap between the core and the pad ring. The
ring is square, 10 um wide for each net with 5 um between them, from 12 um
outside the core, so on the north and east it passes outside the notch.
The 5 um are the kit's recommended space beside a TopMetal2 line wider
than 5 um over a run of more than 50 um (rule TM2.bR).
The straps of both TopMetals run on across the notch, which its blockages
allow.

=============  ===========  ============================================  ==================  ===================
layer          direction    use                                           width at pitch, um  sheet resistance
=============  ===========  ============================================  ==================  ===================
TopMetal2      horizontal   main straps, from the ring across the core    4 at 75.6           0.0145 ohm/sq
TopMetal1      vertical     main straps                                   4 at 37.8           0.021 ohm/sq
TopMetal1      vertical     macro grids over banks 0, 1, 6 and 7          4 at 30             0.021 ohm/sq
Metal5         horizontal   straps down to the rails                      0.8 at 37.8         0.103 ohm/sq
Metal5         horizontal   macro grids over banks 2 to 5 and the         1.8 at 22.68        0.103 ohm/sq
                            coefficient memory
Metal1         horizontal   standard-cell rails                           0.44                0.135 ohm/sq
=============  ===========  ============================================  ==================  ===================

The shaper's TopMetal1 supply pins are joined to the TopMetal2 straps
above them. The vias from the rails to TopMetal1 are two cuts wide, because
full-width stacks under every TopMetal1 strap took half the upright tracks
of a routing cell and global routing overflowed in the bank channels.

Signals use Metal1 to Metal5. The SRAM supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) are Metal4 stripes 2.81 um wide across the
strip at a pitch of 11.24 um. ``VDD!`` covers the 38.8 um band of the strip
next to the pins and ``VDDARRAY!`` the array beyond it. ``VDDARRAY!`` is
joined to ``VDD``.

* In the east arm (R0 and MX) the stripes run north-south, and the Metal5
  straps cross them. At least one ``VDD`` strap must cross each bank's
  38.8 um band, or ``VDD!`` is left unconnected.
* In the north arm (R90 and R270) the stripes run east-west, parallel to
  Metal5, so Metal5 cannot reach them. Each of banks 0, 1, 6 and 7 gets a
  macro grid of vertical TopMetal1 straps with via stacks (TopVia1, Metal5,
  Via4) down to every stripe. At least one ``VDD`` strap of each grid must
  lie over the 38.8 um band next to the channel.

The flow's check for unconnected supply pins runs at every landing, and
sign-off's grid, macros and ir checks at every full pass. All three passed
in the sign-off run at ``b173ef7``.


IR-drop budget
--------------

The specification allows 3% of static IR drop per rail, shared out between
the levels because their drops add. The release runs at ``1acadbd``
measured each level's static drop from ideal supplies at the points in the
last column, leaving the pads' own current out:

==============  ======  ===========  ============================  ===================================================
level           share   at 1.2 V     measured                      from
==============  ======  ===========  ============================  ===================================================
``iwana_dpp``   2%      24 mV        5.89 mV on ``VSS``, 5.79 mV   core supply pads to every cell, macro and shaper pin
                                     on ``VDD``
``dpp_shaper``  1%      12 mV        0.49 mV                       its TopMetal1 supply pins to its own cells and SRAM
==============  ======  ===========  ============================  ===================================================

The chip's worst points are a hold buffer at (1,456.4, 1,988.1) um, in the
channel between banks 6 and 7, on ``VSS`` and a clock buffer at (1,710.0,
1,516.3) um, at the east arm's mouth, on ``VDD``. The chip's power in the
same run is 61.5 mW at the typical corner on the testbench's workload, and
it counts the shaper with the 8.12 mW of the shaper's own run. The sign-off
run at ``b173ef7`` gave 61.3 mW, shared as below:

==========================  =======
share                       mW
==========================  =======
sequential cells            27.0
memories and the shaper     18.2
clock network               10.6
combinational cells         4.7
pads                        0.8
==========================  =======

At 1.2 V that is 51 mA, about 10 mA for each of the five ``VDD`` pads,
and the measured drop is less than a quarter of the chip's share.
