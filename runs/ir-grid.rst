======================================
Run ir-grid: power grid and congestion
======================================

1 Result
========

The static drop of run signoff-l1-24 was 10.5% on VDD and 13.5% on VSS at the PTT register files,
against the specification's 3%. In this run the sign-off measured 0.98% (6.86 mV) on VDD and 1.06%
(7.42 mV) on VSS, on the layout that ``make final`` built from commit 44e0ca5. The figures of the two layouts are given in the following table.

======================================  ==========================  ==========================
Figure                                  signoff-l1-24               ir-grid
======================================  ==========================  ==========================
Supply feed                             20 VDD and 16 VSS points    every M9 strap (18 a net)
                                        on M9, 43.2 um apart
Macro power in the drop analysis        93.9 mW (views and          62.5 mW (views, and the
                                        specification's figures)    256x128's shortfall)
Power, workload, TT                     104.1 mW                    72.6 mW
Static drop, VDD                        10.5% (73.7 mV)             0.98% (6.86 mV)
Static drop, VSS                        13.5% (94.5 mV)             1.06% (7.42 mV)
Worst point                             u_pipe0.u_ptt_xlat          clkbuf_leaf_21_clk at
                                        (181.5, 89.4)               (170.5, 70.5), between the
                                                                    pipe 1 register files
Setup slack, func, SS                   +151 ps                     +179 ps
Hold slack, FF                          +11.7 ps                    +10.2 ps
Routing, sign-off                       0 violations                0 violations
Global-route overflow after repair      3 tracks                    5 tracks
======================================  ==========================  ==========================

The ir-grid figures come from ``signoff run --only power,ir`` and ``--only
slack,electrical,routing``, each in a folder of its own. The ir report read::

    PASS  power        4 of 4 items passed, 916 s
    FAIL  ir           2 of 4 items passed, 1083 s
            fail pending/drop/VDD: nothing fails under the pending row parsley_dtlb:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row parsley_dtlb:ir:drop/VSS: remove the row
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 18 pin shapes on M9
    drop/VDD: 0.98 % (at most 3), 6.86 mV at clkbuf_leaf_21_clk (170.532, 70.47)
    drop/VSS: 1.0601 % (at most 3), 7.42 mV at clkbuf_leaf_21_clk (170.532, 70.2)

The two pending rows were then taken out of signoff/pending.

2 Cause and fix
===============

Two causes were separated. The sign-off fed the grid at 36 assumed parent points, with VSS fed
farther from the register files than VDD, and it added the specification's macro figures to the
views' own power, so each macro counted twice. The configuration now feeds the grid over the
block's M9 pins, and ``power.macro_mw`` holds only the amount by which a specification figure
exceeds the view's own mean (the plan, section 10.2). With those two changes alone the router's own
drop analysis (scripts/grid_drop.tcl, fed with the sign-off's instance power) read 4.2% on the
old grid, 29.6 mV at the register files and under 16 mV elsewhere.

The rest was the grid. The drop analysis was repeated on the routed database with the grid ripped
up and rebuilt, about 10 s a trial. The trials are listed in the following table.

=====================================================================  =========  =========
Grid                                                                   VDD        VSS
=====================================================================  =========  =========
first grid (M8 and M9 at 21.6 um)                                      4.23%      4.24%
M8 and M9 at 10.8 um                                                   1.92%      1.84%
M8 and M9 at 5.4 um                                                    1.03%      1.01%
register-file grid (M5 at 1.08 um) without stacks to M8                3.77%      3.89%
M8 and M9 at 10.8 um, register-file grid with stacks of four rows      0.96%      0.99%
the same, register-file M5 at 2.16 um                                  1.46%      1.54%
register-file grid with M8 and M9 at 21.6 um                           4.65%      3.61%
core M5 at 2.7 um with M8 and M9 at 10.8 um                            1.23%      1.16%
final: core stacks of two rows, sparser M6 over the 256x128            1.07%      1.00%
no core M6 straps                                                      2.60%      2.64%
=====================================================================  =========  =========

The drop was set by the length of M5 that a register file's current runs to a stack, not by M5's
width or the macro's own bars: halving the mesh pitch halved it, and the register files' own M5
straps only helped with stacks of their own to M8. The final grid keeps the core M5 and M6 at
5.4 um, which leaves the M5 signal tracks as they were.

3 Congestion
============

Global routing of signoff-l1-24 ended with 3 tracks of overflow in the band below the 256x128. The
denser mesh doubled the M5 to M8 stacks, whose landings take M6 tracks above the macros, and the
first layout with it ended with one track over at the 256x32's pin edge. The causes found and the
fixes made are listed in the following table.

=====================================================  =======================================
Edges over capacity                                     Fix
=====================================================  =======================================
band below the 256x128, which is 20 um high there       density screen of 40% below it
256x32's pin edge and lower corners                     screen of 50% beside its pin edge; the
                                                        macro moved west, off the mouth of the
                                                        channel of ways 2 and 3, which it had
                                                        left a 2 um passage
M6 rows under the M8 straps above the macros            core stacks of two rows of cuts; one M6
                                                        pair in four above the 256x128
the 1.08 um margin below channel 0                      south ports kept clear of the channel
                                                        mouths (APB and scan west of channel 0,
                                                        the maintenance port between channels 0
                                                        and 2)
overflow left by the incremental route after repair     whole global route after the repairs
=====================================================  =======================================

Each fix removed the edges that it was aimed at, and the edges that remained moved elsewhere from
one layout to the next (1, 2, 7 and 9 tracks in the trial layouts). On the final layout global
routing ends with 5 tracks over, on single edges in the band east of the 256x128 (x = 120 um, y = 55
to 60 um) and one above the 256x128's east edge, each by one track with free tracks beside it.
Detailed routing was started from there and ended with no violation. This item stays open.

4 Not checked
=============

The drop is static, at the typical corner, and rests on the macros' placeholder power views.
Current density was not judged: ASAP7 gives no limits. The grid's DRC was not run in this run; it
is part of the whole sign-off (runs/README.rst).
