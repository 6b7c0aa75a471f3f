=========================================================================
Release 1.1 run: make signoff on a clean checkout of the three revisions
=========================================================================

1 Result
========

Release 1.1 is the build of commit 2421143. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean
clone of that commit beside the lock folder, with an empty build folder (a link to a new folder
under /var/cache) and an empty ``HOME``, and with no other large job on the machine (15 cores,
47 GB). It built the base revision with its spare cells, the ECO revision on it and the metal
revision on that, from the RTL to GDS, ran the project's own checks on each layout, wrote and
checked the views of all three, and ran the sign-off command on the three configurations, the
three runs side by side in the background. It ended after 2 h 04 min of wall time with
``28 passed, 0 failed`` (every step of section 2 and the three sign-off runs) and exit status 0.
The three verdicts were::

    SIGNOFF PASS parsley_dtlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parsley_dtlb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parsley_dtlb_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The three DEFs are byte for byte those of runs spares and metal and of the two earlier clones of
section 4 (MD5 6a51711b..., 9bcbc319... and c23633a6...), so the pictures of runs/spares/ and
runs/metal/ stand for this run. The group lines, figures and selected items of the three sign-off
reports are in ``release-1.1/signoff-excerpts.txt`` (written by scripts/signoff_excerpts.py from
the clone's build folder). ``--record`` wrote the figures of all three configurations to
``runs/signoff.csv``, which is committed from the clone. With three sign-off runs at once the
machine's free memory fell to 8 GB at its lowest (sampled every 30 s); no process was killed.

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

The main figures of the three sign-off runs are given in the following table (report.json of each
configuration in the clone; setup at SS, hold at FF, power at TT on the workload run).

=====================  ======================  ======================  ======================
Figure                 parsley_dtlb            parsley_dtlb_eco        parsley_dtlb_metal
=====================  ======================  ======================  ======================
setup, func            +133.3 ps               +44.2 ps                +44.2 ps
setup, shift           +496.6 ps               +491.1 ps               +388.0 ps
hold, func and shift   +12.3 ps                +13.0 ps                +12.5 ps
static drop VDD, VSS   0.96%, 1.09%            0.96%, 1.09%            0.96%, 1.09%
power                  72.7 mW                 72.74 mW                72.75 mW
line, branch coverage  99.2%, 98.5%            99.2%, 98.5%            99.2%, 98.5%
mutants, control       29 of 30, 18 of 20      30 of 30, 18 of 20      30 of 30, 18 of 20
cell area              8,384.2 um2             8,396.7 um2             8,396.7 um2
frozen                 not applicable          6 of 6 (0 changes)      6 of 6 (0 changes,
                                                                       base layers too)
goals                  7 of 7                  9 of 9 (122 added,      12 of 12 (0 added,
                                               0 moved)                removed, moved, resized;
                                                                       56 nets rerouted)
=====================  ======================  ======================  ======================

The worst setup path of the ECO and metal revisions is the same, u_pipe0.s2_vpn[16] to
u_missq.ls_fill_fault, which the metal edits do not touch. In the shift mode the metal revision's
worst setup path starts and ends where the ECO's does (u_apb.req_addr[6] to
u_apb.u_regs.ack_rdata[0]) with 103 ps less slack; the APB read-back logic is among the metal
edits, and that path was not traced further. The changed paths of the metal revision
(``make metal-paths`` in this clone) are those of runs/metal.rst, section 5, figure for figure:
PTT hit +274.7 and +332.6 ps, refill +226.4 and +211.1 ps at SS, hold at least +23.5 ps at FF.
The base survivor is mutant 28, and the control survivors are 92 and 105 (base) and 92 and
110 (ECO and metal), as in tb/README.rst, sections 7 and 9. The sign-off wall times were about
46 min (base), 72 min (ECO) and 108 min (metal) from their start, the three runs sharing the
machine with each other and with the build steps.

4 Earlier clones and the slew miss
==================================

Two clean clones ran before this one. The first, of commit e010213, found a slew miss in the metal
revision; the second, of commit 8b7f655 (which mends it), built and checked all three revisions,
but its ECO and metal sign-off runs were stopped by the kernel's out-of-memory killer while five
sign-off runs ran on the machine at once. Neither gave three verdicts.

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

The second clean clone, of commit 8b7f655, ran the same ``make signoff``; every build step, own
check and view check passed, with the DEFs of this run. With the first clone's sign-off runs
still on the machine, the out-of-memory killer stopped its ECO and metal sign-off runs after 12
minutes, at their ``corners`` and ``frozen`` groups. Both were started again in that clone
(``make signoff-run-eco``, ``make signoff-run-metal``); the restarted ECO run was stopped by the
same killer 8 minutes later, while an early sign-off of a placed base ran beside it in a working
copy. When that session ended, the base run had passed 22 groups and the metal run 13, none had
failed, and the runs ended with the session. The run of this record therefore had the machine to
itself, with three sign-off runs at most.
