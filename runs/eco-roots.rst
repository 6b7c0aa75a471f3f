=======================================================================
Run eco-roots: ECO revision carried into the routed base, edits proved
=======================================================================

1 Result
========

``make eco`` carried the ECO revision (eco/rtl.patch, CTRL bit 3) into the routed base database
that ``make final`` had built in the working checkout (build/layout/.../base/6_final.odb), at
commit ae629ec. The edited netlist was proved equal
to the resynthesized ECO netlist, register by register, before any layout work, and sign-off's
equivalence, RTL, frozen and scan checks pass on the result. The ECO layout routes with no
violation and writes its SPEF and GDS. It misses two limits: setup at SS in the functional mode
by 141 ps, and the goal of at most 150 added cells, with 1,245.

On a clean clone of commit 454fb9d, ``make final`` and then ``make eco`` (the steps that
``make signoff`` runs first, into an empty build folder) took 4 and 11 minutes and wrote a base DEF and an ECO DEF and
netlist byte for byte equal to those of this run; the edit step again took four rounds to the
checker's pass, with 1,061 cells, and the layout step counted 1,245 added. The two ECO GDS files
differ in their bytes and were not compared further. The whole sign-off was not run again on the
clone.

This is the last of several attempts. The first (run eco, ``eco.rst``, the earlier method)
simulated its edits and did not carry the change. Three trials of the present method came
before this run in the same working checkout, none recorded apart: the first added 1,255 cells
and missed setup by 150 ps; the second moved scan inputs along with a root's loads, so that
three chains failed the shift check (since then loads on scan inputs stay); the third added
1,249 cells, missed setup by 142 ps and broke the slew limit on nine pins (since then the new
cells' slew is repaired before their timing). This run is the best on every figure, and its
misses stand in signoff/pending.

2 Method
========

The stage starts from the routed base and the resynthesized netlist of ``make eco-synth``
(7 registers more than the base). Its steps are the following:

* ``flow/eco/netlist.tcl`` writes the base netlist from the base database.
* ``scripts/eco_edits.py`` (method ``roots``) holds the seven new registers at 0 in a copy of the
  resynthesized netlist. Each net of that netlist that reads a new register, and that then
  carries what a base net carries, is a root of the change. The base net's loads are moved to a
  new net that carries the changed value. Where a proof allows, that net is the base net and one
  or two cells (the root's value with the new register at 1 is the base net gated by one other
  net); otherwise the root's logic is copied. Equality of nets is taken from the SAT solver,
  never from simulation alone, and loads on scan inputs stay on their chain.
* The checker compares the edited base netlist with the resynthesized one, registers paired by
  name, scan_en held at 0 and the scan outputs left out. Each endpoint that it names as different
  (and the other registers of the same array) is rewired to a copy of its resynthesized logic in
  the next round. Only a round that the checker passes goes on to layout.
* ``flow/eco/apply.tcl`` makes the edits in the base database, places each new cell at the mean
  of the pins that it connects to and legalizes the new cells with every base cell locked. Each
  new register takes the clock leaf and scan enable of its nearest scan flop on the same clock
  root and enters that flop's chain after it. Slew, load and fanout, then setup and hold, are
  repaired with every base cell locked and under dont_touch, so only new cells are sized and
  only their nets buffered. Global routing is incremental, the wires of every net whose pins
  changed are removed, and detailed routing is held to 20 minutes. Fill and the supply
  connections follow.
* The flow's own steps 6_report and the GDS merge finish the layout.

3 Edits
=======

The edit step took four rounds of about two minutes each, the proof included:

===========  ============  ==================  ==================================================
Round        Cells added   Endpoints rewired   Checker
===========  ============  ==================  ==================================================
1            294           7 (new registers)   103 points differ (prefetch buffer, replacement)
2            929           119                 u_pipe1.s2_ptt_hit differs
3            965           120                 u_pipe0.s2_ptt_hit differs
4            1,061         121                 EQUIVALENT, register by register
===========  ============  ==================  ==================================================

The fourteen roots and the rewired endpoints cost the cells of the following table, by the edit
step's report of round 4. It also removed 646 base gates that drove nothing afterwards.

====================================================  ==========  =====================================
Part of the change                                    Cells       How
====================================================  ==========  =====================================
L2 hit vector, 8 ways (clean way skipped)             9           8 roots, base net and one cell each
L1 hit of pipe 1 (served and missed terms)            32          2 roots, logic copied
L1 hit of pipe 0                                      204         1 root, logic copied
prefetch-buffer take and hit                          20          2 roots
CTRL read data                                        8           1 root
7 new registers                                       7           scan flops
7 new registers' inputs                               14          copied
S2 PTT-hit registers of both pipes                    132         2 endpoints, logic copied
prefetch-buffer usefulness, valid, sample valid       516         80 endpoints, logic copied
replacement unit, copy tag valid                      119         32 endpoints, logic copied
====================================================  ==========  =====================================

Only eleven of the fourteen roots were made of the base net and one or two cells. The L1 hit of
pipe 0 has no base net that carries the term the change adds (the hit entry's dok), so its 204
cells copy the compare. The prefetch buffer's counters and the replacement unit's tag-valid path
are rebuilt by synthesis in another form, so no base net carries their new values and their
endpoints are rewired to copies.

4 Layout
========

The new registers joined chains 4, 5 (two), 7 (two), 9 and 13. Timing repair added 184 cells
(158 buffers) and resized 489 new cells. The router's estimate on the global routes at SS:

===========================================  =================================================
Figure                                       Run eco-roots
===========================================  =================================================
Cells added, removed, moved, resized         1,245, 646, 0, 0 (layout step's count)
Nets routed again                            2,854
Setup slack before and after repair          -511.4 ps, -213.3 ps
Hold slack after repair                      +11.4 ps
Router violations left                       0
Scan shift check (``make eco-scan-check``)   16 chains pass, 849 shifts
===========================================  =================================================

The following table gives the slack of the PTT and L1 hit paths at the slow corner
(``make eco-paths``) on the flow's extraction of each layout. The PTT hit is the S2 hit register
of each pipe, and the L1 hit is the worst of the S4 registers that take the served term. The plan
kept 60 ps for this change, and every path keeps it.

==================  ==============  ==============  ==========
Path                Base            ECO             Floor
==================  ==============  ==============  ==========
Pipe 0, PTT hit     +404.4 ps       +420.9 ps       60 ps
Pipe 0, L1 hit      +212.4 ps       +108.9 ps       60 ps
Pipe 1, PTT hit     +385.5 ps       +402.6 ps       60 ps
Pipe 1, L1 hit      +198.2 ps       +87.0 ps        60 ps
==================  ==============  ==============  ==========

The picture ``eco-roots/routed_small.png`` shows the routed ECO layout as ``scripts/pictures.tcl``
draws a routed DEF (M5 and M7 signal wires, supply nets hidden).

5 Sign-off
==========

The whole sign-off ran in the working checkout at commit ae629ec, with the two rows of
signoff/pending that the commit of this record adds, on the layout that ``make eco`` wrote there, with ``signoff run signoff/parsley_dtlb_eco.toml --record`` (signoff 1.6d), in 56
minutes. Its last line::

    SIGNOFF OPEN parsley_dtlb_eco (not signed off): 27 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, faults, record

The two open items are those of signoff/pending::

    OPEN  slack        35 of 36 items passed, 384 s
            fail setup/func/SS: -0.14135 ns (at least 0), u_pfb.hit_vector[12]$_SDFF_PP0_/QN to u_repl.copy_word[1][20]$_DFFE_PP_/D; 585 of 21015 endpoints miss, by 37.7 ns in all
    OPEN  goals        8 of 9 items passed, 0 s
            fail cells_added: 1245 (at most 150)

Every other group passed, among them the following::

    PASS  equiv        6 of 6 items passed, 366 s
    PASS  frozen       6 of 6 items passed, 405 s
            note: clock_tree: frozen.except allows 7 changes
    PASS  rtl          6 of 6 items passed, 2194 s
    PASS  routing      5 of 5 items passed, 2192 s
    PASS  drc          3 of 3 items passed, 2239 s
    PASS  lvs          7 of 7 items passed, 554 s
    PASS  electrical   13 of 13 items passed, 376 s
    PASS  ir           2 of 2 items passed, 3107 s
    PASS  gatesim      24 of 24 items passed, 3325 s
    PASS  mutants      2 of 2 items passed, 2376 s
    figures: ... power_mw=72.659 period_ns=1.176 setup_slack_ns=-0.14135 hold_slack_ns=0.010634 ...

The figures of the run against the base's (run signoff-base) are the following:

===========================  ===========================  ===========================
Figure                       Base (signoff-base)          ECO (eco-roots)
===========================  ===========================  ===========================
Setup slack, func, SS        +179.1 ps                    -141.3 ps, 585 endpoints
Setup slack, shift, SS       +558.6 ps                    +558.3 ps
Hold slack, FF               +10.2 ps                     +10.6 ps
Port skew, clk, SS           7.4 ps                       7.7 ps
Static drop VDD, VSS         0.98%, 1.06%                 0.98%, 1.06%
Power                        72.6 mW                      72.7 mW
Placed cells                 56,394                       56,993
Cells added, removed         (base)                       1,245, 646; 0 moved, 0 resized
DRC, LVS, routing            pass                         pass
Coverage, lines, branches    99.2%, 98.5%                 99.2%, 98.5%
Mutants, all and control     28 of 30, 18 of 20           30 of 30, 18 of 20
===========================  ===========================  ===========================

The worst setup path starts at u_pfb.hit_vector[12] and runs through the base's prefetch-buffer
hit logic and 23-load inverter into two new cells (eco_cell_467, an AND4, and eco_cell_473, an
AO21, which make the L2's take decision with the dok term of the change), three buffers and an
inverter pair that repair added after them, and then the base's allocation and copy-word logic
into u_repl.copy_word[1][20]. The new cells and their buffers add about 0.14 ns to a base path.
The report lists the worst paths only, so how the 585 failing endpoints spread over the units was
not counted. The ECO revision's own figures went into runs/signoff.csv.

6 Open items
============

* Setup. The worst paths run from the prefetch buffer's hit vector through the copied take and
  usefulness logic into the replacement unit's copy words and the L2 fill registers. The copied
  logic keeps synthesis's structure before repair (the ECO netlist's own worst slack at
  synthesis is -483 ps on ideal clocks), and repair may only size new cells and buffer their
  nets. Next: make the prefetch-buffer and replacement roots of the base net and a cell, as the
  L2 hit roots are (the base's take term gated by the hit entry's dok, and the tag-valid select
  of the replacement unit), which removes most copied logic and its delay; and let repair size
  base cells on the failing paths in place.
* Size. 1,245 cells against 150, for the same reason.
