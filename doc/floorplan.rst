Iwana-DPP floorplan and power grid
==================================

The plan's estimates made the chip pad-limited, with a 96-pad ring setting
the die at 2.65 mm square around an L-shaped core of 1.77 mm. The frozen RTL
is larger than those estimates, so at RTL freeze the core sets the die: the
core side is 1,935.36 um and the die 2,816 um square, as the specification's
section 'Outline at RTL freeze' derives. The notch in the core's north-east
corner stays empty for the next revision's bias and test-pulse DAC.
The eight window banks stand in two arms of the L, four in each, with their
pins facing channels that open into the body, where the lane fronts,
shapers and event logic sit around the inner corner.

Figures marked *estimate* rest on the estimates below and give the plan's
pad-limited floorplan. The layout now uses the outline fixed at RTL freeze,
and the derivations below carry over with S at 1,935.36 um.

================================================  ============================
item                                              estimate
================================================  ============================
``iwana_dpp`` own logic with two lane fronts      23,000 cells, event FIFO
                                                  included
``dpp_shaper``                                    3,500 cells each, two
standard-cell area in all                         30,000 cells, 0.60 mm2
core power                                        about 100 mW at 1.2 V
================================================  ============================


Die and pad ring
----------------

The pad cells are 80 um wide and 180 um deep, and the corner cells 180 um
square (``sg13g2_io`` LEF of the PDK). Each pad cell has a 70 um bond pad
outside it, and the seal ring takes another 70 um to the die edge, as the
kit's pad-ring set-up places them. The north edge carries the most pads, 25.

=====================================  ===========  =============================
quantity                               value        from
=====================================  ===========  =============================
pad row of the north edge              2,000 um     25 pads of 80 um
bond pad and seal-ring offset          140 um       70 + 70 um, each side
I/O cell depth                         180 um       each side
die side                               2,650 um     2 x (140 + 180) + 2,000,
                                                    rounded up by 10 um
die area                               7.02 mm2
pad row between the corner cells       2,010 um     2,650 - 2 x 320, which is also
                                                    the inner edge of the ring
=====================================  ===========  =============================

The spare length of each pad row is taken up by pad fillers: 10 um on the
north edge, 90 um on the west and south edges (24 pads) and 170 um on the
east edge (23 pads).

Each ADC bus's pads lie as near its arm as the edge allows, so that its
capture unit sits against them and the ADC clock tree stays local. The
pads over the notch take the readout, the SPI and supplies.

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
                                  arm                                   pair, over the notch
north  west to east               adc3 bus (15 pads), along the north   readout (6 pads), 1 core pair, 1 I/O
                                  arm                                   pair, over the notch
=====  =========================  ====================================  ====================================

The exact order of the pads is in the pad and bonding table written with
the layout.


Core outline
------------

The core is a square of side S less a north-east notch of S/3 by S/3, so
its area is 8/9 of S squared.

======================================  ==============  ===================================
quantity                                value           from
======================================  ==============  ===================================
SRAM area                               846,700 um2     10 x 416.64 x 191.34 um (512x32)
                                                        and 416.64 x 118.78 um (256x32)
standard-cell area                      603,000 um2     30,000 cells, *estimate*
content                                 1.45 mm2        *estimate*
core area at 52% utilization            2.79 mm2        1.45 / 0.52
S                                       1,770 um        square root of 9/8 x 2.79 mm2
notch                                   590 x 590 um    S / 3
body (south-west square)                1,180 x 1,180   2S / 3, in um
north arm                               1,180 x 590 um  above the body
east arm                                590 x 1,180 um  east of the body
core to pad ring                        120 um          (2,010 - 1,770) / 2, each side
======================================  ==============  ===================================

The 120 um between the core and the pad ring hold the core power ring and
the wires from the pads. No cell, wire or via below TopMetal1 enters the
notch, so the wires from the pads beside it run in that gap to the ends of
the arms.

The kit's density rules ask for 25% of Activ and of each metal in every
800 um window, and an empty notch is 590 um square (645 um at the frozen
outline). Density was checked with the notch empty first, and every window
over it failed, with 11% of Activ and of Metal1 in the worst. The notch
therefore takes floating fill shapes on the kit's filler layers, and
nothing else.


Window banks
------------

A 512x32 bank is a strip of 416.64 by 191.34 um with all its pins on one
long edge. The banks of each arm stand in two facing pairs around a 70 um
channel, pin edge to pin edge. The channel holds each bank's address,
write-data and read-data registers and opens into the body, so that every
bank's read data leaves it on the body side.

=====  ======================  ============  ==================================  ====================
arm    banks                   orientation   pair size                           area used
=====  ======================  ============  ==================================  ====================
north  0, 1 (adc0), 6, 7       R90 west of   191.34 + 70 + 191.34 = 452.7 um     905 of 1,180 um
       (adc3)                  a channel,    wide, 416.64 um deep                wide, 417 of 590 um
                               R270 east     (north-south channels)              deep
east   2, 3 (adc1), 4, 5       MX below a    452.7 um tall, 416.64 um wide       905 of 1,180 um
       (adc2)                  channel, R0   (east-west channels)                tall, 417 of 590 um
                               above                                             wide
=====  ======================  ============  ==================================  ====================

In the north arm, banks 0 and 1 form the western pair and banks 6 and 7
the eastern one, nearer the inner corner. The 275 um of width left over
holds the adc0 capture at the arm's west end, against the adc0 pads, and
the spacing between the pairs. The 173 um band north of the banks holds the
adc3 capture against the north pads.

In the east arm, banks 2 and 3 form the southern pair and banks 4 and 5
the northern one. The 173 um column east of the banks holds the adc2
capture against the east pads, and the 275 um of height left over holds the
adc1 capture at the arm's south end and the spacing between the pairs.


Body
----

The lane fronts, with their transport and operand registers, sit at the
inner corner of the body, where the four bank channels arrive. The
coefficient SRAM (416.64 by 118.78 um) sits beside them. The two
``dpp_shaper`` blocks, about 452 by 658 um each with their ports on one
side edge, stand next to the lane fronts, the second mirrored so that both
port edges face them. The event builder, the register file and the pass
scheduler fill the rest of the body, the readout logic lies toward the
north pads over the notch and the SPI target toward the east pads over the
notch.

The crossbars, MACs and adder trees are not hardened, because the 256-bit
read network arrives there from both arms and the placer must be free to
spread them.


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
read-data registers. ``A_DOUT`` drives at most 0.064 pF, which allows only a
few hundred microns of wire (*estimate*). The address and transport stages
each cross at most about 1.4 mm, from the inner corner to the far end of a
channel, and are buffered.

The SRAM inputs need 0.85 to 0.94 ns of hold at the slow corner for
``A_ADDR`` and ``A_DIN`` with sharp edges, and the address register sits at
the pins, so the flow adds hold delay on the address, data and enable pins
and leaves room in the channel for those cells.


Power grid
----------

The core is fed from its five core supply pairs through a power ring in the
gap between the core and the pad ring, which follows the L and stays out of
the notch.

=============  ===========  ============================================  ===================
layer          direction    use                                           sheet resistance
=============  ===========  ============================================  ===================
TopMetal2      horizontal   main straps, from the ring across the core    0.0145 ohm/sq
TopMetal1      vertical     main straps, macro grids over rotated banks,  0.021 ohm/sq
                            ``dpp_shaper`` supply pins
Metal5         horizontal   straps down to the rails, over the east-arm   0.103 ohm/sq
                            banks
Metal1         horizontal   standard-cell rails                           0.135 ohm/sq
=============  ===========  ============================================  ===================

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
sign-off's grid, macros and ir checks at every full pass.


IR-drop budget
--------------

The specification allows 3% of static IR drop per rail, shared out between
the levels because their drops add:

==============  ======  =====================  ===================================================
level           share   at 1.2 V               measured from
==============  ======  =====================  ===================================================
``iwana_dpp``   2%      24 mV                  core supply pads to every cell, macro and shaper pin
``dpp_shaper``  1%      12 mV                  its TopMetal1 supply pins to its own cells and SRAM
==============  ======  =====================  ===================================================

At about 100 mW (*estimate*) the core draws about 83 mA from 1.2 V, some
17 mA for each core supply pad, so the top's grid must stay below about
0.29 ohm from the pads to the worst point. A mesh of 10 um straps at 100 um
pitch on TopMetal1 and TopMetal2, for example, has an effective sheet resistance of about
0.2 ohm/sq, and a load spread evenly over a plate fed at its edges peaks
at about 0.074 times current times sheet resistance, about 1 mV here
(*estimate*). Most of the budget is therefore left for the pads, the ring,
the via stacks and the Metal5 straps near the SRAMs, whose current is
concentrated. Sign-off's ir check gives the measured figure.
