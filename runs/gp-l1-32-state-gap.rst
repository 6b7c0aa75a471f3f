..
   ----------------------------------------------------------------------------
   gp-l1-32-state-gap.rst   Wider gaps before the state macro's pins
   ----------------------------------------------------------------------------

=============================================
Runs gp-l1-32-gap6 and gap8: state macro gap
=============================================

1 Cause
=======

In gp-l1-32 the tightest spot of the trial global route (108%) lay over the
state macro just below the north edge, on M6. The state macro turns half of
its 267 pins toward the back of tag way 3 across a gap of 4 um, so a wider
gap looked like the cure. Two runs widened it to 6 um and 8 um, taking the
width from the west strip, with everything else as in gp-l1-32, and were
routed globally by hand in the same way.

2 Results
=========

The following table compares the three gaps.

====================================  ============  ============  ============
Figure                                gp-l1-32      gap 6 um      gap 8 um
====================================  ============  ============  ============
Worst setup slack (ps)                -28.1         +62.5         +96.8
Overflow of global placement          0.099         0.099         0.098
Trial route overflow (tracks, edges)  181, 175      299, 294      235, 228
Overflow on M6 (edges)                153           261           212
Tightest spot                         108%, over    112%, south   108%, south
                                      the state     edge at       edge at
                                      macro         x = 78 um     x = 76 um
====================================  ============  ============  ============

3 Decision
==========

A wider gap moved the tightest spot to the south edge, under the channel of
data ways 2 and 3, and raised the overflow, so the gap stays at 4 um. The
spread of the slack between these runs (-28 ps to +97 ps for a 2 um change)
shows that placement at this stage varies by about 100 ps from run to run,
which the next stages must allow for. The M6 demand over the macro rows,
where M6 is the only horizontal signal layer, is left to the first routed
run.
