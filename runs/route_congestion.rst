Global routing of the chip
==========================

The chip's first global route, after the clock trees, overflowed, and the
stage stopped as it must (``7_groute``). The congestion report and a
picture of the placed body were read after each run, and each change below
answered what the last report showed. All runs are at one lane, with the
shaper routed first, and only the last row is the flow as committed.


Where it overflowed
-------------------

Every place over capacity was an upright gcell edge. In the first run
they lay in three groups: the 63 um corridor between the coefficient
memory and the east arm (x 1,550 to 1,650 um, y 1,000 to 1,150 um), the
mouth of the channel between banks 6 and 7 where it opens into the body
(x 1,330 to 1,400 um, y about 1,620 um), and a few cells at the other
mouths:

::

    [INFO GRT-9010] 211 gcell edges exceed the adjusted capacity by 405 tracks; all have free tracks.
    violation type: Vertical congestion
        comment: capacity:11 usage:20 congestion:9
        bbox = (1612.8000, 1123.2000) - (1620.0000, 1130.4000) on Layer -

The corridor carried the read data of banks 2 and 3 and the hit filter's
wide registers north past the memory, whose obstructions close Metal2 and
Metal4 over it. Every route between the body and the north arm had to
cross the arm's edge in the gaps between its banks, since the banks stood
flush against it. Later reports showed that the gcells of lowest capacity
(8 to 11 upright tracks against 24 elsewhere) lay under the TopMetal1
straps, where the via stacks from the Metal1 rails were 4 um wide, as wide
as the straps, and took half the upright tracks of a 7.2 um gcell.


Changes and results
-------------------

The Metal2 to Metal5 adjustments began at the kit note's 0.65, 0.5, 0.15
and 0.15, which were chosen there for a shorter detailed route. Here the
detailed route of the chip takes about a minute, so tracks were given back
where the reports asked for them.

===  ===========================================================  ===================  ====================
run  change                                                       over capacity,       over capacity,
                                                                  first route          after the repairs
===  ===========================================================  ===================  ====================
a    as placed; 0.65, 0.5, 0.15, 0.15                             158 (405 tracks)     not reached
b    coefficient memory 60 um west; cells held to 40% at the      121 (198 tracks)     not reached
     channel mouths and in the corridor
c    Metal2 and Metal3 at 0.45                                    44 (56 tracks)       not reached
d    coefficient memory 140 um west of its first place            7 (8 tracks)         not reached
e    mouths held to 30% and 40 um into the channels               17 (19 tracks)       not reached, undone
f    Metal2 at 0.35                                               5                    not reached
g    Metal4 at 0.05, then 0                                       1, then 0            3
h    north banks 20 um into their arm                             0                    1
i    via stacks from the rails two cuts wide                      2                    not reached
j    Metal2 at 0.2                                                0                    0
===  ===========================================================  ===================  ====================

Run e moved the crowding deeper into the 6/7 channel and was taken back.
A global route with 200 congestion rounds in place of 50, and one without
timing-driven nets, each left the count of run f unchanged, so neither was
kept. The route of run j is the first that the stage accepts, and the
detailed route that followed it ended with no router violation.


What was left
-------------

The memory at 560 um from the core's west edge, the north banks 20 um
into their arm and the narrow via stacks depart from the figures of the
floorplan and power-grid guide (the 173 um band north of the banks is now
153 um). The final adjustments are 0.2, 0.45, 0 and 0.15 on Metal2 to
Metal5. Metal4 at 0 leaves the detailed router no reserve on that layer,
which it did not need here; a larger netlist may.
