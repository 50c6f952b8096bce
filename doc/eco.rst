Iwana-DPP metal-only ECO
========================

Release 1.1 of Iwana-DPP added one register bit to 1.0, ``TRIG_CTRL`` bit
2, which limits ``trig_out`` to accepted triggers, and raised the minor
revision in ``ID`` to 1 (interface document, *Trigger output* and
*Registers*). From release 1.1 to release 2.2 revision 1.1 was built on the
routed 1.0 layout with metal and via changes alone. The base-layer masks
of 1.0 were kept, and the new logic was wired on spare cells that 1.0
carries. This guide describes that change, so that you can follow the same
steps for the next metal-only change.

Revision 1.1 is laid out in full by the 1.0 flow (README), and the scripts
of the metal-only change stay in the tree outside the build and CI. They
run at commit ``ff65c3a``, and the files, make targets and build paths
below are that commit's. There ``make signoff`` rebuilds 1.0, applies the
ECO and runs sign-off on the shaper, the 1.0 chip and the 1.1 chip, then
the project's own checks on both chip layouts.

==================================================  ========================================
file                                                content
==================================================  ========================================
``eco/eco1.patch``                                  the change to the RTL, the reference
                                                    model and the testbench
``eco/eco1.tcl``                                    the spare-cell edit of the routed
                                                    database
``eco/eco.mk``                                      the targets of the change, the base
                                                    check and the masks to keep
``eco/eco1.cones``                                  the cones that the script patches
``eco/mutants.py``                                  hand-made mutants of the change
``eco/masks.mk``                                    the mask comparison
``flow/iwana_dpp/compare_masks.py``                 layer-by-layer XOR of two GDS files
``signoff/iwana_dpp_eco1.toml``                     sign-off of revision 1.1
``build/eco1/src/``                                 the patched copy of the sources
``build/eco1/flow/iwana_dpp/10_eco.odb``, ``.def``  the ECO database, a stage of its own
``build/eco1/flow/iwana_dpp/final.gds``             the 1.1 layout with seal ring and fill
``runs/eco1.rst``                                   the run record of the ECO
==================================================  ========================================


Base
----

A metal-only change is valid only on the released base, so the frozen 1.0
design is first rebuilt from its own RTL and scripts with ``make flow``.
The ECO then compares the SHA-256 of the rebuilt final DEF and GDS with
the figures that the README records for release 1.0, and stops if either
differs. GDS files are written without timestamps, so the same layout
always gives the same file.

The check also guards the edit itself, which taps nets by the names that
synthesis gave them. Those names hold only for the released netlist.


Change and cones
----------------

The change to the RTL, the reference model and the testbench stands as one
patch, ``eco/eco1.patch``. Make applies it to a copy of the sources in
``build/eco1/src``, and the 1.0 files stay as they are.

The patched RTL is synthesized as usual. The equivalence checker then
compares the 1.0 netlist with the patched one register by register, since
registers keep their names, and lists the registers whose next state
changed and the new ones. These are the cones of the change. For 1.1 they
are:

===========================  ========  ================================================
register                     kind      reason
===========================  ========  ================================================
``u_regs.trig_ctrl_q[2]``    new       ``TRIG_CTRL`` bit 2
``u_regs.reg_rdata_q[0]``    changed   the minor revision of ``ID``
``u_regs.reg_rdata_q[2]``    changed   the read-back of ``TRIG_CTRL`` bit 2
``u_hits.out_count_q[5:0]``  changed   at bit 2 = 1 only accepted triggers start the pulse
``u_hits.trig_out``          changed   the same
===========================  ========  ================================================

``make eco-cones`` checks that this list equals the one that the ECO script
patches. A cone that the script misses, or one that it patches without
need, fails the target.


Edit on spare cells
-------------------

The ECO script runs on the routed 1.0 database. Its tables give each new
gate with its cell, pins and nets, the 1.0 nets that the gates tap, and the
1.0 pins that move to new nets. For 1.1 the gates are these:

========================  ==========================================================
cone                      spare cells
========================  ==========================================================
``TRIG_CTRL`` bit 2       ``sg13g2_sdfrbpq_1`` for the register, ``sg13g2_mux2_1``
                          for its write
``ID`` minor revision     two ``sg13g2_nand2_1``, one ``sg13g2_inv_2``
read-back of bit 2        two ``sg13g2_nand2_1``, one ``sg13g2_inv_2``
pulse start               one ``sg13g2_inv_2``, one ``sg13g2_a21oi_1``
========================  ==========================================================

Where several 1.0 nets carry the same function, the tap is one that is
routed on Metal1 to Metal3 only and that has a load to spare under the
fanout limit of 8. For every gate the script takes the nearest free spare of its kind
(every input on a tie cell, the output open) to the logic that the gate
joins, cuts the ties of the pins it uses and connects them. No cell is
added, removed or moved. If hold fixes are ever needed, they must use spare
buffers.

The new register bit is a spare scan flip-flop, which is already on the core
clock tree. Its reset is that of ``u_regs.trig_ctrl_q[1]``. The project
keeps it out of the scan chains, so the chains and their lengths stay as
released and the test program's chain lengths do not change. Joining a
chain by metal would need ``scan_en`` and two more reroutes for one bit
that a functional test reaches through the SPI read-back.

Nets that lost a pin, the spares' tie nets among them, are rerouted. Nets
that only gained a pin keep their wires and get a branch. Only the touched
nets are routed, incrementally. Each is held to Metal2 and Metal3, or to
its own highest layer where it keeps wires above Metal3, because holding it
lower makes the router take those wires down, and leaving it free let a
branch climb to Metal5. The router still moves a few neighbouring wires to
make way, on Metal1 to Metal4. For 1.1 two tapped nets have Metal4 wires,
so Metal4 and Via3 change (``runs/eco1.rst`` gives the tries).

The ECO database is saved as a stage of its own,
``build/eco1/flow/iwana_dpp/10_eco.odb`` with its DEF, and streamed to GDS
with the seal ring and fill. Fill is made by the same script as in 1.0, so
it is unchanged on every layer whose wires did not change.


Masks
-----

``make eco-masks-release`` compares the 1.0 and 1.1 GDS layer by layer with
an XOR, lists the masks that changed and fails if a mask that must be kept
has changed. The masks to keep, ``ECO_KEEP`` in ``eco/eco.mk``, are the
front-end layers, ``Cont``, and Via4 to TopMetal2 as the ``[frozen]``
table lists them. ``make eco-masks-fails`` shows that the comparison fails
on a copy with a planted Metal5 shape.


Sign-off
--------

The ECO has its own sign-off configuration. It includes the chip's locked
limits unchanged and adds a ``[frozen]`` table against the 1.0 routed
database, which requires the ports, the pins and their order, the outline,
the placement, the base layers and the clock tree to be kept, and the
layers listed under ``layers`` (Via4 and every layer above it, for 1.1) to
be unchanged. Its equivalence check compares the ECO's final netlist with
the synthesized netlist of the patched RTL, its RTL check reads the patched
RTL, and its testbench is the patched one, with the run ``trigout`` for the
new bit.


Results
-------

The figures of revision 1.1 come from the release run at commit
``e730700``, and ``runs/eco1.rst`` gives the rest:

===================================  =================================================
figure                               revision 1.1
===================================  =================================================
base check                           the rebuilt 1.0 DEF and GDS are the released ones
cones                                1 new register, 9 changed
spare cells used                     10, in groups 08 and 09
nets routed                          24 (7 that lost a pin, 7 that gained one, 10 new),
                                     and 5 neighbours moved
router violations, antenna nets      0, 0
masks changed                        Metal1 to Metal4, Via1 to Via3
sign-off                             SIGNOFF PASS under the release bars, 32 checks,
                                     frozen 13 of 13
===================================  =================================================


Next change
-----------

For the next metal-only change, start from the targets of ``eco/eco.mk``
and ``eco/masks.mk`` at ``ff65c3a``, write the change's patch and edit
script beside those of 1.1, and point the base check at the SHA-256 of
the released layout that the change starts from. Derive the gate table
from the cones that the equivalence checker lists, and choose taps on
Metal1 to Metal3. Give the new sign-off configuration the same ``[frozen]``
table, with every layer that the change must leave alone under ``layers``,
and check that ``ECO_KEEP`` still names every mask that must be kept.
