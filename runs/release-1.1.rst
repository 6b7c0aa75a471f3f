=========================================================================
Release 1.1 run: make signoff on a clean checkout of the three revisions
=========================================================================

1 Result
========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 8b7f655 with an empty build
folder and an empty ``HOME``, beside the lock folder. It built the base revision with its spare
cells, the ECO revision on it and the metal revision on that, from the RTL to GDS, ran the
project's own checks on each layout, and wrote and checked the views of all three. Every one of
those steps passed. The three DEFs are byte for byte those of runs spares and metal (MD5
6a51711b..., 9bcbc319... and c23633a6...), so the pictures of those records stand for this run.

The three sign-off runs go in the background once their layouts stand. With the sign-off runs of
an earlier clone still on the machine (section 4), the kernel's out-of-memory killer stopped the
ECO and metal runs of this clone after 12 minutes, at their ``corners`` and ``frozen`` groups. Both
were started again in the same clone by ``make signoff-run-eco`` and ``make signoff-run-metal``.
The restarted ECO run was stopped by the same killer 8 minutes later, while an early sign-off of
the placed base ran beside it in a working copy. The state of the runs at the time of this record
is given in section 3. The lesson is to let no more than three sign-off runs, and nothing else of
that size, share this machine's 47 GB.

2 Steps
=======

The steps and their results are given in the following table.

===========================  ========================================================================
Step                         Result in the clone
===========================  ========================================================================
final                        base GDS written, global-route overflow 2 tracks, 0 router violations
check-floorplan              all targets met: 52.2% at the floorplan, 1.296:1, 9,848 scan flops
equiv                        placed netlist EQUIVALENT to the RTL
reset-check                  RTL: 0 unknowns, ready at cycle 259
reset-check-netlist          base final netlist: 0 unknowns, ready at cycle 259
scan-check                   base: 16 chains, 851 shifts, pass
clock-report                 base, slow: insertion 244.7 ps, skew 40.7 ps; fast: 162.1 ps, 28.3 ps
slvt-share                   base: 1.7% (limit 35%)
spare-check                  base: 840 spares, 0 faults
eco                          88 cells of edits proved in one round; 122 added, 8 removed, 0 moved,
                             742 swapped to SLVT, 275 nets routed again, 0 router violations
eco-scan-check               ECO: 16 chains, 852 shifts, pass
eco-clock-report             ECO, slow: 244.9 ps, 40.6 ps; fast: 162.1 ps, 28.3 ps
eco-slvt-share               ECO: 3.0%
eco-spare-check              ECO: 840 spares, 0 faults
eco-reset-check-netlist      ECO final netlist: 0 unknowns, ready at cycle 259
metal                        31 spares, 28 new nets, edits EQUIVALENT (strict, register by
                             register), 56 nets routed, both net-by-net comparisons PASS
metal-scan-check             metal: 16 chains, 852 shifts, pass
metal-clock-report           metal, slow: 245.0 ps, 40.6 ps; fast: 162.3 ps, 28.3 ps
metal-slvt-share             metal: 3.0%
metal-spare-check            metal: 840 spares, 0 faults (31 listed as used)
metal-reset-check-netlist    metal final netlist: 0 unknowns, ready at cycle 259
metal-paths                  the table of runs/metal.rst, section 5, figure for figure
views, views-eco,            11 checks passed each
views-metal
===========================  ========================================================================

3 Sign-off runs
===============

At the time of this record (23:44, 60 minutes into the base run) the base run had passed every
group that it had finished (22 of them: bench, coverage, mutants, gatesim, power, routing, rtl,
equiv and slack among them) and was in its clock audit, the restarted metal run had passed its
first 13 groups (frozen, equiv, electrical, slack and lvs among them), and the ECO run stood
stopped. None had failed a group. The runs end with the session, so their verdicts are not
recorded. The whole runs of the first clone (section 4) give the base
revision's verdict on the same layout::

    SIGNOFF PASS parsley_dtlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1 is made only when this clone's three runs give SIGNOFF PASS; until then it is not.

4 Earlier clone and the slew miss
=================================

A first clean clone, of commit e010213, ran the same ``make signoff``. Its base sign-off gave
``SIGNOFF PASS parsley_dtlb: 28 passed`` with the figures of this run. Its metal sign-off failed
the electrical group::

    FAIL  electrical   11 of 13 items passed, 713 s
            fail slew/func/SS: 4 pins over; worst spare_24_nor2_0/A 0.3769 ns (at most 0.32), hold13221/A 0.3664 ns (at most 0.32)

The edits had loaded the QN of u_pipe1.s1_store, which stands 100 um west of the cluster that
pipe 1's bypass took, with a NOR2 at that cluster. Commit 8b7f655 puts a spare BUFx4 beside the
driver of such a load (runs/metal.rst). On the rebuilt metal layout, sign-off's electrical, slack
and frozen groups then passed, and so did the goals cells_added, cells_removed, cells_moved and
cells_resized (0 each) and nets_rerouted (56); setup was +44.2 ps at SS and hold +12.5 ps at FF
(``--only electrical,slack,goals,frozen`` in a working copy, whose goals group could not judge the
bench and outline figures that the subset does not measure). The metal run of the first clone was
stopped by hand after the fault was found. Its ECO run was stopped after its ``rtl`` group to give
the second clone the machine, and had passed every group that it had finished (19 of them).
