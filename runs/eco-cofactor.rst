================================================================================
Run eco-cofactor: ECO edits of 88 cells, proved in one round, and threshold swaps
================================================================================

1 Result
========

``make eco`` carried the ECO revision (eco/rtl.patch, CTRL bit 3) into the routed base database
that ``make final`` had built in the working checkout, with the scripts of commits 6021d8a to
20903ea (the tree of commit 421a688 builds the same). The edits were proved equal to the
resynthesized ECO netlist, register by register, in the first round, with 88 cells. The layout
step added 111 cells in all, removed 8, moved none, swapped 1,286 cells to the SLVT cell of the
same footprint, and routed with no violation. Sign-off's slack, frozen, electrical and equiv
groups, run on that layout with ``--only`` into a folder of their own, passed setup (+33.6 ps at
SS) and the added-cell goal (111 against 150), so the two rows that run eco-roots left in
signoff/pending were removed (commit 421a688). The whole sign-off of both revisions is that of the
release run (``release-1.0.rst``).

This is the third attempt of the ECO layout. The first (run eco, ``eco.rst``) did not carry the
change; the second (run eco-roots, ``eco-roots.rst``) carried it with 1,245 cells and missed setup
by 141 ps. The following table compares the second and this one on the same base.

=======================================  =======================  =======================
Figure                                   eco-roots                eco-cofactor
=======================================  =======================  =======================
Proof rounds of the edits                4                        1
Cells of the edits                       1,061                    88
Base gates removed                       646                      8
Endpoints rewired to copied logic        121                      7 (the new registers)
Cells added by the layout step           1,245                    111
Cells moved                              0                        0
Cells swapped to SLVT                    0                        1,286
Nets routed again                        2,854                    263
Setup at SS, flow, global routes         -213.3 ps                -181.8 ps
Setup at SS, flow, extracted             not measured             +10.1 ps (after swaps)
Setup at SS, sign-off                    -141.3 ps                +33.6 ps
Hold, sign-off (FF)                      +10.6 ps                 +9.5 ps
=======================================  =======================  =======================

2 What changed
==============

Three changes, each a commit of its own, made the difference. They were found by reading the
edit step's report of run eco-roots (which roots were copied, and why no cofactor was found) and
the worst paths of the layout, not by trying settings.

* ECO RTL (commit 6021d8a). The replacement unit's view of the tag-valid bits of a lookup took
  the inverted hit vector whenever a tag matched. With the dirty-update flag clear a matching tag
  is a hit, and the view is read only on an allocating miss, so the value was never used there;
  but the copy registers of the replacement unit took it, and they differed from the base's
  register by register. The view now takes the inverted hit vector only when the lookup carries
  the flag, so with the flag clear every register carries what the base's carries. The bench
  and design checks of the ECO configuration pass on the changed patch (``signoff run
  signoff/parsley_dtlb_eco.toml --only design,bench`` in the working checkout: design 14 of 14,
  bench 16 of 16). This removed the 119 copied cells of the replacement unit.
* Edits (commit f91f61a, ``scripts/eco_edits.py``). In run eco-roots, the take decision of the
  L2, the L1 hit of pipe 0 and the two S2 PTT-hit registers were copied (204, 19 and 132 cells),
  and the prefetch buffer's counters were copied too (516 cells), because no cofactor form was
  found for them. Three reasons were read in the edit step's debug output: the cofactor was taken
  from the base net as the base has it, while the take decision already read the clean-way
  roots made before it; the term that the change adds (the hit entry's dok of the L1, the PTT's
  dok bit) was looked for only near the changed net in the resynthesized netlist, where
  synthesis had merged it; and values that random simulation words never set, such as a
  24-entry compare, could not be looked up in the base by their words. The edits now take the
  target as the edits so far leave it first, look for the added term among the base nets that
  read the leaves that only the changed value reads, and look rare values up among the base
  nets behind their leaf of smallest fanout, proving each by SAT.
* Layout (commit 3fdbbb6, ``flow/eco/apply.tcl``). With the edits alone the layout missed setup
  by 76 ps on the flow's extraction, on paths from the prefetch buffer's hit vector through the
  copied prefetch-buffer dok select and the new take cells into the replacement unit's copy
  words and the L2 fill registers. Repair may only size and buffer new cells, and the base cells
  of those paths are LVT. After detailed routing the step now extracts the layout and swaps the
  combinational cells of each path under 10 ps of setup slack to the SLVT cell of the same
  footprint, in rounds, and takes back any swap that leaves a hold path under 5 ps. No cell
  moves and no wire changes.

3 Edits
=======

The edit step found 23 roots of the change and proved the edited netlist equal to the
resynthesized one in its first round (``tools/eco_proof.sh``: EQUIVALENT, register by register,
scan_en held at 0). Twelve roots took the cofactor form (a base net and one or two cells), three
of them on a target as earlier roots leave it; the others are copies of small pieces of the
resynthesized logic. The cells by part, from the edit step's report
(``build/eco/layout/work/edits.rpt``):

====================================================  ==========  =====================================
Part of the change                                    Cells       Roots
====================================================  ==========  =====================================
L2 hit vector, 8 ways (clean way skipped)             9           8
L2 take decision (prefetch buffer usable)             17          1, with a copy of the prefetch
                                                                  buffer's dok select
L2 take decision, second term                         3           1
Replacement tag-valid view, 8 bits                    22          8
L1 hit of pipe 0 and pipe 1                           4           2
S2 PTT hit of pipe 0 and pipe 1 (store term)          4           2
CTRL read data                                        8           1
7 new registers and their inputs                      21          scan flops, inputs copied
Total                                                 88          23
====================================================  ==========  =====================================

4 Layout
========

The new registers joined chains 4, 5, 6, 9 (two), 13 and 14, each on the clock leaf of its
nearest scan flop:

=============================================  =========  ====================================
Register                                       Chain      After
=============================================  =========  ====================================
u_apb.u_regs.ctrl_dirty_enable (CTRL bit 3)    4          u_apb.u_regs.count[3][31]
u_l2.t2_dirty                                  5          u_missq.ls_fill_vpn[27]
u_l2.t3_dirty                                  6          u_repl.copy_signature[1][4]
u_pipe0.s1_dirty                               14         u_pipe0.s4_base_tag[2]
u_pipe0.s2_dirty                               9          u_pipe1.s2_vpn[28]
u_pipe1.s1_dirty                               13         u_l1.touch1_entry[4]
u_pipe1.s2_dirty                               9          u_pipe1.s2_vpn[17]
=============================================  =========  ====================================

The step's own lines (``build/eco/layout/work/apply.log``):

===========================================  =================================================
Figure                                       Run eco-cofactor
===========================================  =================================================
Cells added, removed, moved, resized         111, 8, 0, 1,286 (88 by the edits, 23 by repair)
Nets routed again                            263
Setup at SS on global routes                 -228.6 ps before repair, -181.8 ps after
Threshold swaps, extracted, six rounds       633 endpoints under 10 ps at first; 1,098, 85, 59,
                                             25, 10 and 9 cells; setup -54.8, -16.0, -4.7,
                                             +0.7, +7.2, +10.1 ps after each
Hold after the swaps                         +11.4 ps, no swap taken back
Router violations left                       0
Scan shift check (``make eco-scan-check``)   16 chains pass, 849 shifts
SLVT share (``scripts/slvt_share.tcl``)      4.3% (base 1.9%), limit 35%
===========================================  =================================================

The PTT and L1 hit paths at the slow corner on the flow's extraction of each layout
(``make eco-paths``). The plan kept 60 ps of setup slack on them for this change, and every one
keeps it. The PTT hit of pipe 0 gave up 168 ps to the store term, which reads the dok bit of the
PTT's translation word late in the cycle.

==================  ==============  ==============  ==========
Path                Base            ECO             Floor
==================  ==============  ==============  ==========
Pipe 0, PTT hit     +404.4 ps       +236.9 ps       60 ps
Pipe 0, L1 hit      +212.4 ps       +114.1 ps       60 ps
Pipe 1, PTT hit     +385.5 ps       +337.5 ps       60 ps
Pipe 1, L1 hit      +198.2 ps       +93.1 ps        60 ps
==================  ==============  ==============  ==========

The picture ``eco-cofactor/routed_small.png`` shows the routed ECO layout as ``scripts/pictures.tcl``
draws a routed DEF (M5 and M7 signal wires, supply nets hidden).

5 Sign-off groups run on the layout
===================================

``signoff run signoff/parsley_dtlb_eco.toml --only slack,frozen,goals,electrical,equiv --out
build/signoff/eco-try3`` (signoff 1.6d), in the working checkout, with the two rows of run
eco-roots still in signoff/pending::

    PASS  equiv        6 of 6 items passed, 150 s
    PASS  frozen       6 of 6 items passed, 199 s
            note: clock_tree: frozen.except allows 7 changes
    PASS  electrical   13 of 13 items passed, 339 s
    FAIL  slack        36 of 37 items passed, 340 s
            fail pending/*: nothing fails under the pending row parsley_dtlb_eco:slack: remove the row
    figures: ... cells_added 111, cells_moved 0, cells_resized 1286, setup_slack_ns=0.033611 hold_slack_ns=0.009523

The slack group failed only on the stale pending row; the goals group could not judge its bench
and placement figures, since those groups were left out, and judged cells_added (111) and
cells_moved (0) within their limits. Both pending rows were then removed. The whole sign-off of
this ECO layout, rebuilt from a clean checkout, is recorded in ``release-1.0.rst``.

6 Open items
============

* 1,286 swapped cells raise the ECO's leakage; the power figure of the release run gives the
  effect.
* The prefetch buffer's dok select is copied (about 15 cells), since the base merges it into the
  fill register's enable mux; it is on the worst paths, and the threshold swaps make up for it.
