..
   ----------------------------------------------------------------------------
   route-l1-24.rst   Scan, clock tree, routing and GDS of the 24-entry design
   ----------------------------------------------------------------------------

==========================================
Run route-l1-24: from placement to GDS
==========================================

1 Design and flow
=================

The run takes the 24-entry netlist of gp-l1-24 on its fixed outline through
scan stitching, placement repair, clock tree, timing repair at both corners,
global and detailed routing, fill and the GDS. The stages are those of the
following table, with the times of the last pass on four threads.

==================  ============================================================  ========
Stage (make)        Work                                                          Time (s)
==================  ============================================================  ========
``place``           global placement, then 16 chains stitched by location         17
``resize``          port and slew repair, legalization with the screens removed   8
``cts``             SLVT tree, chains regrouped by leaf, constraints read         39
                    again, setup and hold repair
``grt``             global route, repair on its wires, antenna check              22
``route``           detailed route on M2 to M7, fill cells                        35
``final``           density fill, extraction, final report, GDS merge             28
==================  ============================================================  ========

The whole flow from the floorplan to the GDS takes under three minutes.
Fill is the kit's filler and decap cells in every row, since the platform
has no rules for metal fill.

Chains 0 to 14 take 645 or 646 clk flops each, one column of the die each,
north along its west half and back south, so that both ends lie near the
scan ports. Chain 15 takes the 88 pclk flops of the APB slave. No chain ends
on a synchronizer's first stage. The placed order is written to
``3_scan_chains.txt``. After the clock tree each chain keeps its flops and its
way, but the flops of one clock leaf are brought together, and the order is
written to ``4_scan_chains.txt``, which the scan shift check reads. Each scan
port has a buffer, kept by dont_touch. The scan enable tree is the one that
placement builds from the port: in the routed layout it holds 409 buffers and
inverters in 11 levels, with a largest fanout of 65, to 9,832 SE pins (every
scan flop and clock gate). Hold is repaired with a 15 ps margin at both
corners. The clock tree is that of ``cts-trunk-trials.rst``.

The run took five passes. The first stopped at each of the faults of
sections 2.1 to 2.4 in turn and ended after detailed routing. The second to
fourth reached the GDS and were held to sign-off, which found the faults of
sections 2.5 and 2.6, and the second and third also led to the changes of
sections 2.7 and 2.8. The fifth is the layout that ``make final`` now
builds.

2 Findings and fixes
====================

2.1 Density screens at legalization
-----------------------------------

The first ``resize`` stopped in detailed placement::

    [WARNING DPL-9532] 3983 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_0_4_Right_0.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The legalizer takes the density screens over the channels and beside the PTT
macros as keep-outs. Made soft, they could not be written to DEF (sign-off's
export stopped on DEFPARS-6543), so ``flow/pre_detail_place.tcl`` removes them
once global placement is done. They stay in the placed database that the
floorplan check reads.

2.2 Pin access of the flipped macros
------------------------------------

Global route stopped on the north row::

    [ERROR DRT-0073] No access point for u_l2.g_way\[0\].u_tag.u_macro/rd_out[0] (fakeram_256x64). 1251 pins have none

The macros were placed on the 0.048 um grid from the core edge, which puts
the pins of a macro flipped in y half a pitch off the M4 tracks (offset
0.012 um). ``put_macro`` in ``flow/floorplan.tcl`` now moves each macro by up
to one pitch, toward the core, until its clock pin lies on a track.

2.3 Macros back to back
-----------------------

The first detailed route ended with five spacing violations on M4, each
along a full macro edge where two macros stood back to back (x = 52.72,
111.95 and 150.45 um)::

    Violations left: 5 Metal Spacing on M4.
      1 at ( 52.72 1.10 ) - ( 52.75 43.10 ): pins or wires hemmed in by obstructions or supply wires

The pairs now stand 0.192 um apart, taken from the west strip.

2.4 M6 over the macro rows
--------------------------

The first global route overflowed by 434 tracks on 401 gcell edges, 558 of
the 663 tracks of its first pass on M6::

    M6              437526        220903           50.49%             2 /  0 / 558
    [INFO GRT-9011] Tightest area (76.4, 34.2) (78.7, 36.5) um: 110% of what detailed routing can fill

The overflow lay over the data macros of ways 2 to 5 and along the south
edge. The nets there are the read data of the data macros, the data select
and the write data broadcast to all eight data macros. Placement had put
most of the cells that the read data feeds into the gap of the south row
below the 256x128 (x 91 to 112 um), so the read data of six ways crossed the
data macros sideways. Above the macros, whose obstructions reach M4, M6 is
the only horizontal layer, and it has no pins to reach there.

Two changes followed. ``flow/pre_global_route.tcl`` lowers the routing
reserve of M6 from the platform's 0.25 to 0.05, and in the third pass
``flow/floorplan.tcl`` screens the south gap to 20% density, so that the select
gathers in the band, where the channels lead and all horizontal layers are
free. The following table gives the overflow at the end of global route.

===============================================  ===================  =====================
Pass and setting                                 Overflow (tracks)    Gcell edges over
===============================================  ===================  =====================
first, M6 reserve 0.25 (platform)                434                  401
first, M6 reserve 0.15                           154                  152
first, M6 reserve 0.05                           38                   38
second, after the macro moves of 2.2 and 2.3     75                   73
third, south gap screened                        13                   13
fourth, chains by leaf, fewer hold buffers       5                    5
fifth, port buffers                              11                   11
===============================================  ===================  =====================

Each remaining edge is over its reserved capacity by one track and still has
free tracks (GRT-9010). They lie at gcells that the grid's via stacks narrow
to three or four tracks, over the 256x32 and the south row. Detailed routing
was started with this overflow, against the rule of no overflow, and finished
with no violation in every pass.

2.5 Chain 15 against the crossing bound
---------------------------------------

Sign-off of the second pass failed setup in the shift mode at every corner::

    fail setup/shift/SS: -4.0936 ns (at least 0), scan_in[15] to u_apb.apb_prdata[21]$_DFFE_PP_/SI
    fail output_setup/shift/SS: -3.9587 ns (at least 0), u_apb.apb_pready$_DFF_P_/QN to scan_out[15]

All scan ports were timed on clk, so the ports of the pclk chain formed a
crossing, which the constraints bound to 1,176 ps, against an input delay of
5 ns in the shift mode. Both constraint files now time scan_in[15] and
scan_out[15] on pclk with the budgets of the other scan ports. Synthesis gave
the same netlist with the changed constraints.

2.6 Ports without their buffers
-------------------------------

The same sign-off failed ``port_buffers`` on scan_in[15], whose buffer the
repair after the clock tree had taken out. The scan port buffers were then
created with dont_touch, and the third pass failed the same item on four
other ports::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: ls0_req_pc_hash[15], ls0_req_pc_hash[2], ls0_req_pc_hash[4], ls0_req_pc_hash[7]

Holding every buffer at a port by dont_touch before the repair after the
tree (fourth pass, 954 cells) did not mend it. Placement's repair had put an
INVx1 at each of these ports, and a later repair had folded it into an AO22.
``flow/post_cts.tcl`` now gives each input port whose first cell is not a
lone buffer a BUFx2 of its own (five ports, scan_en among them), and then
holds every buffer at a port, but for the clock ports, by dont_touch.

2.7 Hold buffers on the scan links
----------------------------------

The second and third passes took 7,787 hold buffers after the tree and 562
after global route, most of them on scan links (QN to SI) between flops on
different leaves, where the skew of the tree stands against a short path.
``flow/scan_reorder.tcl`` now regroups each chain by clock leaf after the tree,
in the order in which the chain's way first meets each leaf, and removes the
buffers that the placement repair had put on the old links. The fourth pass
took 3,595 and 336 hold buffers, and 4,333 fewer cells in all.

2.8 Clock rule of double width
------------------------------

The third pass gave the nets above the leaves a rule of double width and
spacing after the tree. The router wrote all of them as tapers of plain
width, since the kit's layers have no table entry for the width::

    [WARNING DRT-9919] 6913.8 um of wire of 82 nets could not keep their non-default rule away from pins and are written as taper.

The rule is gone from the fourth pass on, and those nets keep the tree
builder's rule of double spacing at plain width, which the router keeps.

3 Results
=========

The following table compares the stages of the fifth pass. WNS and hold
are the worst over both corners from the flow's own timer with estimated
wires.

======================================  ===========  ==========  ==========
Figure                                  Placed (GP)  Clock tree  Global
                                                                 route
======================================  ===========  ==========  ==========
Setup WNS (ps)                          +37.6        +116.6      +85.2
Setup TNS (ps)                          0.0          0.0         0.0
Hold WNS (ps), margin 15                +7.2 ideal   +15.0       +15.0
Hold buffers added                      none         3,589       361
Overflow (tracks)                       none         none        11
Router violations                       none         none        0
======================================  ===========  ==========  ==========

The figures of the routed layout are given in the following table.

=========================================  ===================================
Figure                                     Value
=========================================  ===================================
Standard cells (no fill, tap, decap)       57,076, with 22 macros
Standard cell area                         8,202 um2
Utilization beside the macros              58.5% (52.1% at the floorplan)
Clock insertion, slow / fast               228.0 ps / 152.4 ps (limit 350)
Clock skew, slow / fast                    38.4 ps / 26.9 ps (limit 80)
SLVT share                                 1.4% (798 cells, limit 35%)
Router violations                          0
Antenna violations                         0 (the kit has no antenna rules)
Static drop, flow's estimate               4.16% VDD at 102 mW
Scan shift check                           16 of 16 chains pass
=========================================  ===================================

The clock figures come from ``scripts/clock_report.sh`` on 6_final.def with
6_final.spef. The drop is the flow's own figure, at the slow corner with its
default activity and fed over all M9 straps, so it is not the sign-off
figure, but it lies over the specification's 3%. Its worst point is at the
supply pins of the PTT register files at the east edge (0.604 V). The flow
takes the macros' power from their Liberty, 62.7 mW of its 102 mW, against
the 31.5 mW that the specification assumes for them, so the figure overstates
the macros' share.

4 Sign-off
==========

``signoff run --only slack,electrical,clocks`` was run on the GDS passes. Its
results are given in the following table. Slack is the worst of each mode
over its corners, setup at SS and hold at FF. The clocks group of the third
and fourth passes was stopped in its record of exceptions once slack and
electrical had failed or a new pass was due.

==========================  ===================  ===================  ===================  ===================
Item                        Pass 2               Pass 3               Pass 4               Pass 5
==========================  ===================  ===================  ===================  ===================
Setup, func (ps)            +121.9               +159.1               +160.0               +120.7
Hold, func (ps)             +1.8                 +6.7                 +11.5                +12.9
Setup, shift (ps)           -4,094 (chain 15)    +570.9               +569.2               +583.8
Hold, shift (ps)            +1.8                 +6.7                 +11.5                +12.9
slack                       30 of 36             36 of 36             36 of 36             36 of 36
electrical                  12 of 13             12 of 13             12 of 13             13 of 13
clocks                      16 of 16             not finished         not finished         16 of 16
==========================  ===================  ===================  ===================  ===================

The worst setup path of the fifth pass runs between two APB event counters
(u_apb.u_regs.count[3][31]), and the worst hold path enters at apb_pwdata[19].
Sign-off's clock figures for the fifth pass are a latency of 198 ps, a skew
of 24 ps, a port skew of 10 ps and a clock slew of 30.7 ps at the pins. The clocks
group takes about 28 minutes, most of it in the record of what each
exception covers.

On the fifth pass ``signoff run --only routing,antenna,placement,macros,grid``
passed all four groups that apply: routing (5 of 5, no router marker, no open
or short, 529,882 um of signal wire), placement (4 of 4, 57,076 cells of
8,201.7 um2), macros (19 of 19, every macro supply pin on the grid) and grid
(7 of 7). Antenna is not applicable on this kit. The grid also passed the
flow's own checks: pdngen gave no warning, and check_power_grid found every
shape of VDD and VSS connected.

The placed netlist (3_3_place_gp.v) and the routed netlist (6_final.v) were
proved equal to the RTL by the equivalence checker, with scan_en held at 0
and the scan outputs taken off both sides. The routed netlist needed the
SLVT Liberty added to the checker's list, so that proof was made by hand in
``build/`` and is not a make target.

5 Not run
=========

The ir and power groups (with the feed points of ``[power.sources]``), drc,
lvs and the groups before layout were not run, and the flow's own estimate
of the drop lies over the limit, so the drop is the main open risk. The
ECO room beside the PTT macros was not measured after repair. A trunk of
cells placed by hand, and an overflow of none at global route, remain open.
The picture of the routed layout is in ``route-l1-24/``.
