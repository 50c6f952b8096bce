Synthesis with one, two and three lanes
=======================================

Both levels were synthesized at the slow corner (1.08 V, 125 C) from the
functional-mode constraints with ``make lanes``, first at commit ``abce00b``
and again at ``fa63a5c``, after the hit filter's smaller look-back store and
the two-entry write queue. The shaper does not depend on ``LANES``, so it
was synthesized once and counted once per lane. Counts are before scan
insertion. Logic cells leave out buffers and tie cells, as sign-off's size
check does, and pads and SRAMs are not counted.


Cell counts
-----------

At ``abce00b``:

=====  ===============  ==================  ============  ============  ==============
LANES  ``iwana_dpp``    ``dpp_shaper``      total cells   total logic   standard-cell
       cells (logic)    cells (logic) each                cells         area, um2
=====  ===============  ==================  ============  ============  ==============
1      44,656 (42,120)  5,290 (5,149)       49,946        47,269        957,629
2      58,173 (55,097)  5,290 (5,149)       68,753        65,395        1,226,648
3      72,219 (68,399)  5,290 (5,149)       88,089        83,846        1,501,254
=====  ===============  ==================  ============  ============  ==============

At ``fa63a5c``:

=====  ===============  ==================  ============  ============  ==============
LANES  ``iwana_dpp``    ``dpp_shaper``      total cells   total logic   standard-cell
       cells (logic)    cells (logic) each                cells         area, um2
=====  ===============  ==================  ============  ============  ==============
1      41,427 (38,903)  5,290 (5,149)       46,717        44,052        843,017
2      55,263 (52,183)  5,290 (5,149)       65,843        62,481        1,114,831
3      68,823 (64,892)  5,290 (5,149)       84,693        80,339        1,386,579
=====  ===============  ==================  ============  ============  ==============

Every setting is far above the 30,000 cells of the plan. One lane brings
the total nearest to it, at 46,717 cells, and the RTL now sets one lane.
Each lane adds about 13,800 cells of lane front and 5,290 of shaper.
Sign-off's size check holds ``files.synth`` to 1.5 times the
specification's cells, 69,000 logic cells at the top and 10,500 in the
shaper, and every setting passes it, three lanes with 64,892 logic cells
at the top.

A second run at two lanes and ``abce00b`` that kept each unit as a module
of its own (59,220 cells at the top) shows where the cells were:

=====================  =========  ==========================================
unit                   instances  cells, all instances
=====================  =========  ==========================================
``lane_front``         2          27,178
``cdc_fifo``           5          9,060 (four ADC FIFOs of 56 bits, readout)
``hit_detect``         1          6,264
``dpp_shaper``         2          10,580
``ring_ctrl``          1          3,959
``event_builder``      1          3,670
``adc_capture``        4          2,514
``reg_file``           1          1,570
``pass_sched``         1          1,163
other units            15         3,691 (banks, SPI, frame aligner, timestamp,
                                  readout, coefficient store, top level)
=====================  =========  ==========================================

13,219 of that chip's cells were flip-flops, every one with a reset, and
the storage words of the five crossing FIFOs take 2,048 of them. At
``fa63a5c`` the one-lane chip has 9,561.


Worst paths
-----------

The latest path of the core clock is the lane front's multiplier stage at
every setting, from a coefficient register (``coef_a_q``) to a product
register (``product_q``). With wires estimated by fan-out and no repair,
the synthesis tool's own timing puts it at -1.495 ns (one lane), -1.500 ns
(two) and -1.474 ns (three) at ``fa63a5c``, against -1.719, -1.794 and
-1.704 ns at ``abce00b``. Its layout estimate, which is fitted to the
router's layouts, puts the same stage at +0.097, +0.168 and +0.136 ns
(+0.110, +0.024 and +0.081 before). OpenSTA on the two-lane netlist of
``abce00b``, with no wire load, agrees on the order:

::

    Endpoint                                       Required  Actual   Slack
    g_lane[0].u_lane.product_q[179]$_DFF_PP0_/D        8.04    6.00    2.04 (MET)
    u_bank0.rd_data[0]$_DFF_PP0_/D                     8.05    6.70    1.35 (MET)

The bank read stage is the SRAM's 6.4 ns access, as planned. The multiplier
stage has no margin for placement and the clock tree by the estimate, so it
is the first place to add a pipeline stage or move the product's first
adder rows.

In the shaper the latest paths are the deconvolution product and the energy
sum, at +0.048 ns by the layout estimate and -1.086 ns by fan-out wires.
OpenSTA puts the delay buffer's read register first, at +1.35 ns.

The layout estimate also lists paths from ``spi_cs_n`` and ``rst_n`` into
asynchronous resets at -0.37 to -0.50 ns, each with a required window of
0.71 ns whatever the clock. OpenSTA gives the worst of them, ``spi_cs_n`` to
the reset of ``u_spi.miso_q``, 77.6 ns of slack under the same constraints,
so these figures are not taken as design faults. Reset nets are left
unbuffered for the layout, so their OpenSTA figures here mean nothing.


Equivalence
-----------

``make equiv`` proved both two-lane netlists of ``abce00b`` equal to the RTL
(exit 0, with ``scan_en`` held at 0 and the control rule off at the top,
where there are seven clocks), in 26 s together. At ``fa63a5c`` the one-lane
chip first found no proof: with one lane the scheduler's reads of its
one-entry result arrays (``pass_sched.sv``, lines 415 to 480) can pass their
end, which the reference writes as x, and the netlist had to match every
value of it. The job now takes such an x as don't-care when the reference
holds one, and both one-lane netlists were proved in 23 s. A second try
with the reset named and x still strict ran out of its 25-minute budget. The script was also run once on a shaper
netlist with one ``sg13g2_and2_1`` changed to ``sg13g2_or2_1``: the checker
found the difference and exited with 1, and the script failed.


Not checked
-----------

Hold, clock trees and wires after placement were not timed, and the counts
leave out the scan flops, hold buffers and tree that the layout adds. The
netlists that the sweep writes for the settings that the RTL does not use
were not proved equal to the RTL.
