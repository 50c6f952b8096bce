Bus return after a capture reset
================================

The testbench's align run resets each capture unit alone in mid-traffic
and then calibrates the buses from trace events of a step that reaches
every channel at once, as software would. On the RTL of commit ``d7054b4``
the run failed: after its capture reset, a bus came back 4 to 5 samples
ahead of the oldest bus, while the sample offset reaches only 0 to 3.

::

    after a capture soft reset the bus rejoins 4 to 5 samples ahead of the
    oldest bus, beyond the 0 to 3 sample offset

The frame aligner waited for a bus from the moment its FIFO's core side left
reset. The capture unit's first word then takes four forwarded-clock edges,
its pipeline and the pointer synchronizer, about 90 ns, and in that time the
other three FIFOs filled by about two words. The returning bus's first word
was paired with their oldest words, so it joined about two words ahead.

The aligner now lets a bus join with the first word it delivers after its
reset (commit ``8945bfb``). The others keep popping meanwhile, so their
FIFOs stay nearly empty and the returning bus joins within one word, as at
power-up. The specification's section 'Frame alignment' says so.

======================================  ===========  ==========
align run, after each capture reset     before       after
======================================  ===========  ==========
spread of the raw offsets, samples      4 to 5       0 to 1
run result                              BENCH FAIL   BENCH PASS
======================================  ===========  ==========

The front end's own directed simulation, with four phases and staggered
resets, still passed in both simulators after the change. The run was
checked on the RTL only; the gate-level runs came later with sign-off.
