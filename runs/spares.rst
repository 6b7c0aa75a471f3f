=====================================================================================
Run spares: 56 spare clusters in the base, the screen east of the 256x128, ECO again
=====================================================================================

1 Result
========

The base revision was built again with the spare cells of the specification, section 14, and the
ECO revision rebuilt on it with ``make eco``. The run was made in a working copy of the tree of
commit e501075, with an empty build folder and four threads. Every figure below comes from it
unless it names another run. The layout is shown in ``spares/spares.png``, where each cluster is
marked by a red square of 3 um (a cluster is 1.9 um by 1.08 um).

.. image:: spares/spares.png

The following table gives the figures of the release 1.0 base and ECO revision against this run.

=======================================  =======================  =======================
Figure                                   release 1.0              run spares
=======================================  =======================  =======================
Spare cells in the base                  none                     840 (56 clusters)
Global-route overflow of the base        5 tracks on 5 edges      2 tracks on 2 edges
ECO edits, proof rounds                  88 cells, 1 round        88 cells, 1 round
ECO cells added, removed, moved          111, 8, 0                122, 8, 0
ECO cells swapped to SLVT                1,286                    742
ECO nets routed again                    263                      275
=======================================  =======================  =======================

The sign-off figures of both revisions are given in section 4.

2 Spares and their checks
=========================

``flow/spares.tcl`` placed the 56 clusters of ``flow/spares.txt`` after global placement and before
the chains were stitched (FLW-0052: 56 spare clusters, 840 cells). ``scripts/spare_check.py``
passed on the base, the ECO and the metal layouts: every spare has the master, place and
orientation that it had at placement, status FIRM (FIXED in the DEF), inputs on its cluster's tie
net and outputs open (unused spares), and each spare flop's clock reaches the clk port through
clock buffers alone, its SE reaches scan_en through buffers, and it lies on a clk chain.

The first build tied each cluster's 28 inputs to one tie cell without a guard. Repair then gave 1,064
of those pins a tie cell of its own (RSZ-9912), which the check reported as 1,064 cells outside
the plan and 2,128 inputs off their tie net. The tie nets are now don't-touch from insertion on,
and the next build added no tie cell. The check was seen to fail on that build.

3 Overflow
==========

With the spares in, global routing of the base first ended with 10 tracks of overflow on single
edges, all but one in a column at x = 120 um, y = 53 to 60 um, where the band leaves the
space below the 256x128 eastwards. The congestion report named mostly east-west nets and the clock
leaves of the band there. The density screen below the 256x128 had pushed its cells east, into
that column. The screen now runs 14 um past the macro's east edge (``flow/floorplan.tcl``). Global
routing then ended with 2 tracks of overflow, one each on an edge at (90.1, 0.6) um, at the
south edge beside the data macro of way 3, and at (65.6, 80.9) um, beside the 256x32's pin edge.
Neither lies at a spare cluster. Detailed routing ended with no violation. Setup slack at global
route was +114.3 ps against +125.3 ps before the change (flow's repair report). The overflow was
not taken to zero.

A base build with the spares and without the longer screen also gave an ECO whose edits did not
prove in the first round (three registers of pipe 1's miss path differed) and grew to 221 cells by
the third round. That build was abandoned when the screen changed, and its cause was not
examined further. On this run's base the edits proved in the first round, as in release 1.0.

4 Sign-off
==========

The whole sign-off of the base revision in the clean clone of commit e010213, whose base layout is
byte for byte this run's, gave::

    SIGNOFF PASS parsley_dtlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +133.3 ps at SS (func), +496.6 ps (shift), hold +12.3 ps at FF, 72.7 mW, drop 1.09%,
coverage 99.2% and 98.5%, mutants 29 of 30 and 18 of 20, 58,266 placed cells. Setup is 45.8 ps
below release 1.0's +179.1 ps: the worst path is another one, and the spares took 1.4% of the cells
and moved the placement. The record check of a run without ``--record`` fails on that figure and
the cell area (8,384 um2 against 8,213 um2), as it must until the release's figures are recorded.
The ECO revision's sign-off in the same clone passed its first 19 groups (frozen, equiv, rtl,
electrical and slack among them; setup +44.2 ps, hold +13.0 ps) before it was stopped
(release-1.1.rst, section 4).
