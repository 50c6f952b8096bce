Release 1.1
===========

Release 1.1 is revision 1.1 of the one-lane chip, level
``iwana_dpp-eco1``, at commit ``e730700``. It is release 1.0 with one
register bit added as a metal-only change on the 1.0 layout: ``TRIG_CTRL``
bit 2 limits ``trig_out`` to accepted triggers, and ``ID`` reads
0x1DA0_0101. The run record *Revision 1.1, a metal-only change* gives the
change, its cones, spare cells, nets, masks and the timing of the touched
paths, and the document *Iwana-DPP metal-only ECO* how such a change is
made. This record gives the release run, its figures and what it left
open.


The run
-------

At commit ``e730700`` one ``make signoff THREADS=8 FLOW_THREADS=4
RELEASE=1`` ran from a fresh clone beside the working checkout, with an
empty ``build/``, in 91 minutes. It rebuilt 1.0 to GDS with the released
DEF and GDS (the SHA-256 that the README records), applied the metal-only
change, and ran the sign-off command under its release bars on the shaper,
the 1.0 chip and revision 1.1, in both modes at the slow, typical and fast
corners::

    SIGNOFF PASS dpp_shaper: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS iwana_dpp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS iwana_dpp-eco1: 32 passed; not applicable: rebuilt, faults

The lock check ran and passed in each, and ``make checks`` passed 8 of 8
on both chip layouts. From a fresh clone with an empty ``HOME``, held to 7
cores, CI passed 18 of 18 steps in 1,237 s at the same commit, beside the
release run.


Figures
-------

Revision 1.1's figures from the release run at ``e730700``:

==========================================  =============================================
target                                      revision 1.1, run at ``e730700``
==========================================  =============================================
setup at slow, hold at fast, both modes     +0.264 ns and +0.014 ns, as 1.0; 48 slack
                                            items pass
frozen against the 1.0 layout               13 of 13: ports, pins and their order,
                                            outline, placement, base layers, clock tree,
                                            Via4 to TopMetal2; no cell added, removed,
                                            resized or moved; 29 nets rerouted
masks changed                               Metal1 to Metal4, Via1 to Via3 (seven); every
                                            base layer and Via4 to TopMetal2 kept
spare cells used                            10, in two groups; the new register bit is a
                                            spare scan flip-flop, out of the chains
equivalence with the patched RTL            equiv and rtl pass
coverage, lines and branches                99.1% and 96.4%
mutants, all and control                    27 of 30 and 17 of 20; hand-made mutants of
                                            the change 12 of 12
power, IR drop                              61.53 mW, 0.49%
DRC with the kit's extra rules (no release  no marker counted, 78 minutes (run record
bars), LVS                                  *Revision 1.1, a metal-only change*); LVS
                                            clean, 25 items
==========================================  =============================================

``doc/figures/iwana_dpp_eco1.png`` shows the change's nets and spare cells.
``make eco-handoff`` writes the revision's views, and ``make
eco-handoff-check`` read them back from the release run's build
(``doc/handoff_readback_1_1.rst``).


Open, and what to know
----------------------

* Metal4 and Via3 change. Two nets that the change taps run on Metal4 with
  no copy routed lower, and the router moves one neighbour on Metal4; four
  ways of routing were tried (run record *Revision 1.1, a metal-only
  change*, section *Masks*). Metal5 and above are kept.
* The revision's testbench runs take about 49 s together, over the 40 s
  that the sign-off command advises for its gate-level and mutant runs (a
  note, not a failure).
* The hand-made mutants cannot show a ``TRIG_CTRL`` write that lands one
  cycle late, because the ports do not show the cycle of a write.
* Nothing stood on the pending list.
