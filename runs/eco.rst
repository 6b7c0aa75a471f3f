==================================================
Run eco: ECO revision carried into the routed base
==================================================

1 Result
========

``make eco`` carried the ECO revision (eco/rtl.patch, CTRL bit 3) into the routed base database
of the working checkout, build/layout/.../base/6_final.odb as ``make final`` wrote it at 14:48
with the two added ports. It took 25 minutes 7 seconds of wall time, 20 of them in detailed
routing, and ended with exit 2. The netlist edits, placement, clock and scan hookup, timing
repair and routing ran, but the router was stopped with 518 violations left, so the flow's final
report refused extraction::

    [INFO FLW-0080] 518 routing violations left
    [INFO FLW-0079] 2839 added, 1127 removed, 0 moved, 0 resized, 5505 nets rerouted
    [ERROR RCX-0577] 198 faults of the layout; no parasitics are kept.

The database, DEF, netlist, SDC and chain file of the ECO layout were written under
build/eco/layout/results/asap7/parsley_dtlb/eco/, and the SPEF and the GDS were not. The layout
does not carry the change. Its equivalence check fails (section 4), and it adds 2,839 cells
where the plan allows 150.

2 Method
========

The stage starts from the routed base and the resynthesized netlist of ``make eco-synth``. Its
steps are the following:

* ``flow/eco/netlist.tcl`` writes the base netlist from the base database.
* ``scripts/eco_edits.py`` compares the two netlists. Registers pair by name, and every net is
  reduced to a literal of one graph of AND, XOR and small blocks, so that the base's buffers,
  sizes and pin swaps do not count. Both netlists run on 2,048 random words. An endpoint whose
  words differ is fixed by driving a base net behind it anew, or else rewired to logic copied
  from the resynthesized netlist. Words that are rarely 1 or 0 pass as equal only with a SAT
  proof. Gates that drive nothing afterwards are removed, and the edits are checked against the
  resynthesized netlist on the same words.
* ``flow/eco/apply.tcl`` makes the edits in the base database, places each new cell at the mean of
  the pins that it connects to, and legalizes the new cells with every base cell locked and two
  free sites beside each new cell. Each new register takes the clock leaf and scan enable of its
  nearest scan flop on the same clock root and enters that flop's chain right after it. Setup and
  hold are repaired with every base cell locked and every base cell and untouched net under
  dont_touch. Global routing is incremental, the wires of every net whose pins changed are
  removed, and detailed routing is held to 20 minutes. Fill and the supply connections follow.
* The flow's own steps 6_report and the GDS merge finish the layout.

The router's own netlist update was tried first on the same base and netlist, and was not used.
It turned all 9,792 scan flops into plain flops, removed 1,940 cells, moved 2,715 and removed the
wires of 18,258 nets.

3 Figures
=========

The edits and the layout gave the figures of the following table. Timing in it is the router's
estimate on the global routes at the slow corner.

===========================================  =================================================
Figure                                       ECO layout
===========================================  =================================================
Endpoints that differ (simulation)           842
Nets driven anew, endpoints rewired          197, 377
Cells added by the edits                     2,052, of them 7 registers
Cells added by timing repair                 787
Cells removed, moved, resized                1,127, 0, 0
Nets routed again                            5,505
Setup slack before and after repair          -1,465.2 ps, -1.6 ps
Hold slack after repair                      +14.1 ps
Router violations left                       518
Shift check of the ECO netlist               16 chains pass, 850 shifts
===========================================  =================================================

The new registers joined chains 5 (three of them), 8, 9, 11 and 13, whose lengths grew to 650
and 648. The edit step took 4 minutes 12 seconds and found 842 endpoints that differ, most of them
in the replacement unit (copy and write-back words, the state macro's inputs), in the miss queue
and in the pipes' response registers.

The following table gives the slack of the PTT and L1 hit paths at the slow corner
(``make eco-paths``). The PTT hit is the S2 hit register of each pipe, and the L1 hit is the
worst of the S4 registers that take the served term. The ECO layout has no SPEF of its own, so
it is timed on the parasitics that sign-off extracted from its DEF and, like the base, on wires
estimated from placement.

==================  ==============  ==============  ==============  ==============  ==========
Path                Base,           ECO, sign-off   Base,           ECO,            Floor
                    extracted       extraction      placement       placement
==================  ==============  ==============  ==============  ==============  ==========
Pipe 0, PTT hit     +404.4 ps       +338.1 ps       +400.2 ps       +346.4 ps       60 ps
Pipe 0, L1 hit      +212.4 ps       +183.5 ps       +203.0 ps       +179.2 ps       60 ps
Pipe 1, PTT hit     +385.5 ps       +355.9 ps       +384.9 ps       +344.9 ps       60 ps
Pipe 1, L1 hit      +198.2 ps       +173.1 ps       +211.0 ps       +182.6 ps       60 ps
==================  ==============  ==============  ==============  ==============  ==========

4 Sign-off
==========

The sign-off ran on the ECO layout in two folders under build/ecolayout/, with these commands::

    signoff run signoff/parsley_dtlb_eco.toml --only frozen,equiv,timing,goals --out build/ecolayout/so_fet6
    signoff run signoff/parsley_dtlb_eco.toml --only routing --out build/ecolayout/so_route6

The frozen check passed with the seven new registers listed as exceptions of the clock tree. Its
figures are 2,838 cells added, 1,127 removed and none moved or resized::

    PASS  frozen       6 of 6 items passed, 217 s
            note: clock_tree: frozen.except allows 7 changes

The equivalence check failed, so the ECO layout does not do what the resynthesized netlist does::

    OPEN  equiv        4 of 6 items passed, 262 s
            fail registers: 1128 of 9799 registers' next states differ from the synthesised netlist
            fail macros: 276 of 1958 macro inputs differ from the synthesised netlist

The edit step's own check had found no endpoint that differs on its 2,048 words, so the
differences lie on words that its simulation did not draw. The edit step takes an endpoint whose
words agree as unchanged, and it fixes a net driven anew only on the words that it sees.

Timing passed on sign-off's own extraction of the ECO DEF, at +30.5 ps of setup slack in the
functional mode at SS against the base's +179.1 ps, and +10.0 ps of hold at FF. The worst setup
paths run through the new logic of the replacement unit, from u_repl.copy_valid[1] to the counter
macro and from u_l2.t3_dok[6] to u_repl.copy_word[2][17]. Two pins break the slew limit::

    PASS  slack        36 of 36 items passed, 405 s
    OPEN  electrical   11 of 13 items passed, 401 s
            fail slew/func/SS: 2 pins over; worst rebuffer13801/A 0.3421 ns (at most 0.32), _66550_/Y 0.3417 ns (at most 0.32)

The clock, constraint and exception checks passed, as did corners and parasitics. The goals
check failed on the cell count. Its other goals (bench figures, die area) rest on groups that
this run left out, so they gave errors::

    PASS  clocks       16 of 16 items passed, 1764 s
    ERROR goals        1 of 7 items passed, 0 s
            fail cells_added: 2838 (at most 150)
    figures: period_ns=1.176 setup_slack_ns=0.030498 hold_slack_ns=0.010007 timed_endpoints=42544

The goal on moved cells passed, as no base cell moved. Sign-off counts 2,838 cells added, one
fewer than the layout step.

The routing check failed on the patch. It found no open net, but 107 shorts and 29 rule items
with markers, all near (70, 95) um::

    OPEN  routing      3 of 33 items passed, 579 s
            fail rules/Lef58CutSpacingTable/V3: 12 in .../routing/violations.txt: _18356_ and net13290 at 69.903 102.132 um, ...

5 Open items
============

The ECO revision is not carried into the layout. The following items are open, and each has a
row in signoff/pending:

* Equivalence. The edits must be proved, not simulated. Each endpoint and each net driven anew
  can be proved against the resynthesized netlist with the SAT solver over whole cones, or the
  equivalence checker can name the registers that differ so that those alone are rewired.
* Size. The change costs 2,838 cells by sign-off's count against 150. Synthesis rebuilt the hit logic, the L2
  way select and the replacement unit's write path in another form, so few base nets carry the
  new values, and 377 endpoints are rewired to copied logic.
* Routing. The new cells crowd a locked base that is 80% full near (70, 95) um, and 518
  violations are left after 20 minutes of detailed routing. Without a clean route the flow
  writes no SPEF and no GDS.
* Electrical. Two pins that timing repair left have a slew of 0.342 ns at SS against 0.32 ns.

The DRC, LVS, power, drop, placement, grid and logic checks other than equiv were not run on the
ECO layout, and neither was its whole sign-off.
