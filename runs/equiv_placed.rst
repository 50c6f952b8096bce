Equivalence of the placed chip
==============================

The first CI run through placement at one lane (commit ``fa63a5c``) placed
both levels and proved the placed shaper equal to its RTL, but not the
chip. Its netlist was refused first, for the bond pads that the pad ring
adds and that no library describes. With those left out, the checker found
every register's next state different:

::

    points that differ, with registers paired by name or behaviour (9564)
    suspect: g_adc_reset[0].u_rst_adc.stage1_q$_DFF_PN0_ (sg13g2_sdfrbpq_1) net at its data

The floorplan's netlist, before the scan swap, was proved equal, and the
swapped netlist failed, so the scan flops were the cause. Their ``SCE``
pins take ``scan_en`` after its input pad. The checker takes a pad from
Liberty as a box whose output is free, so holding the ``scan_en`` port at 0
left ``SCE`` free, and every flop could take its scan input. The shaper,
which has no pads, was not affected.

The job now reads the input, output and supply pads as Verilog models
written from their Liberty, leaves the bond pads, I/O fillers and corners
out of its copy of the netlist, and ties a shaper's ``scan_in`` low, as the
RTL does, for the day the chains pass through it.

=======================  ==============  =================
netlist                  before          after
=======================  ==============  =================
chip, synthesized        proved          proved, 12 s
chip, floorplan          proved          proved
chip, scan swap          not equivalent  proved, 13 s
chip, placed             not equivalent  proved, 13 s
shaper, placed           proved          proved, 7 s
=======================  ==============  =================

A shaper netlist with one gate changed still fails, with exit 1.


Not checked
-----------

The chains were not yet stitched at the chip level, so a stitched chain
into a shaper's ``scan_in`` has not been through the check. Test mode is
held at 0 for netlists with scan flops, so the test-mode clock and reset
bypasses of those netlists are compared only in functional mode.
