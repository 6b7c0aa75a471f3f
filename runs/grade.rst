..
   ----------------------------------------------------------------------------
   grade.rst   Run record of the 1.0 GHz grade
   ----------------------------------------------------------------------------

=========================================
Run grade: parsley_dtlb_1ghz at 1.0 ns
=========================================

1 Result
========

The grade ``parsley_dtlb_1ghz`` is the base RTL built for clk at 1.0 ns in the released outline,
with every signal pin at its released place (specification, section 16). It closed in its fourth
layout with the base's floorplan, grid, scan, tree and spare-cell scripts, the grade's constraint
entries, a slew repair of the scan-enable tree before the last global route and the pins copied
from the base's routed DEF. No RTL patch was needed. The runs were made in the working checkout
with four threads for the layout, one build folder a layout (build/grade/ and a scratch folder for
the fourth). The figures of the release run are in release-1.2.rst. The layout of the fourth
attempt is shown in ``grade/routed_small.png`` (``scripts/pictures.tcl``, M5 and M7 with the
supply nets hidden).

.. image:: grade/routed_small.png

2 Trial at 1.0 ns
=================

``make grade-trial`` timed the released base's routed database (release 1.1, its own SPEF) and the
grade's placed database (pins fixed, placement wires, ideal clocks, LVT cells) at SS with the
grade's constraints. ``scripts/path_classes.py`` sorts the endpoints by class, and its full output
is ``grade/trial-classes.txt``, which the target writes. The misses are summed up in the following
table, and the planned fixes are in the specification, sections 16.2 to 16.4.

====================================  ===============  ===============  ===============  ===============
Class                                 Released, count  Released, worst  Placed, count    Placed, worst
====================================  ===============  ===============  ===============  ===============
south ports                           26               -22.8            0
paths into macros                     28               -51.5            0
pipes and L1 search                   72               -47.6            26               -19.0
APB statistics counters               11               -52.8            0
replacement and copy                  37               -32.8            0
prefetch buffer                       1                -11.1            0
other ports (scan_out[14])            0                                 2                -26.2
east, west, macro outputs, crossing,  0                                 0
miss queue, L2 control, others
all                                   175                               28
====================================  ===============  ===============  ===============  ===============

The released base misses in every class of flop-to-flop paths that its 1.176 ns netlist left
tight. Resynthesis at 1.0 ns closes all but the L1 search before any repair, so the RTL was left
as it is.

3 Attempts
==========

Each attempt changed one thing at its cause and was judged by the sign-off's ``slack`` and
``electrical`` groups (``signoff run --only slack,electrical``, about 5 minutes) and the global
route's overflow. The figures are given in the following table. Setup is at SS in the functional
mode and hold at FF, both from the sign-off.

=======  ==============================================  ========  ========  ===================  ==========
Attempt  Change                                          Setup ps  Hold ps   Slew at SS           Overflow
=======  ==============================================  ========  ========  ===================  ==========
1        the base's settings, grade entries              +60.7     +11.6     14 pins, 357 ps      2 tracks
2        15% slew margin in the global-route repair      +59.3     +11.5     14 pins, 375 ps      1 track
3        slew repair of the scan-enable tree with        +60.2     +11.4     met                  2 tracks
         scan_en free, before the last global route
4        signal pins fixed at the released places        +69.7     +9.3      met                  1 track
=======  ==============================================  ========  ========  ===================  ==========

Attempt 1 met timing but failed the slew limit of 320 ps on 14 pins of the scan-enable tree, both
modes. An INVx1 (rebuffer1662) drove 30 fF over 80 um, from x = 48 um to 127 um along the band,
into the SE pins of L1 entries and ten buffers. Timing repair on the global routes had sized it
down after the stage's slew repair.

Attempt 2 gave that repair a 15% margin, and the slew grew to 375 ps. The functional constraints
hold scan_en at 0 by case analysis, so the timer propagates no transition into the tree, and slew
repair does not see its nets in any mode of the flow. ``flow/grade/post_global_route.tcl`` now
lifts the case analysis, repairs slew on the global routes and sets it again before the whole
global route. In attempt 3 the repair found 4 violations and resized one cell, and sign-off passed
``electrical``.

The whole sign-off of attempt 3 (``signoff run signoff/parsley_dtlb_1ghz.toml -j 8``) then failed
``frozen``: the pin placer had placed the pins for the grade's own placement, and 1,012 pins and
910 places in the pin order differed from the base's. ``flow/grade/pins.tcl`` (the flow's
IO_CONSTRAINTS hook) now copies every signal pin's layer and rectangle from the base's routed DEF
in database units and fixes it, so the placer leaves them. A first version placed them with
``place_pin``, which takes a centre and rounded the 69 nm wide M6 pins of the east edge, so that
408 pins moved by 1 nm; the shapes are now copied as they are. In attempt 4 all 1,183 pins equal the
base's, and the router's own timer gave +67.8 ps of setup at SS.

4 Global-route overflow
=======================

Global routing of every attempt ended with one or two tracks of overflow on single edges, and
detailed routing ended with no violation. Each edge lay on M6 over the south row of L2 data macros,
at (27.9, 13.7) um over way 0 and at (38.8, 2.9) um over way 1. Over the macros, whose obstructions
reach M4, M6 is the only horizontal layer. On the global routes of attempt 1, 668 nets with every
pin in the south half of the die cross at least one data macro, 199 of them driven by a data
macro's rd_out and the rest mostly by the select logic, repair buffers and 7 scan input links, so
the residue comes from the L2 read data of ways 0 to 3 running east to the final select. The nets
on the overflowed edges were such read data, the walker's line registers and their clock leaf, a
repair buffer's 63 um wire and a scan input link.

Three routing changes were tried on attempt 2's database before its whole global route, each in a
scratch session with the stage's layer settings. None removed the last edge, so none was kept. The
trials are given in the following table.

================================================  ===================  ============================
Trial                                             Reason               Overflow
================================================  ===================  ============================
the whole route with 100 rounds instead of 30     the count fell to 1  1 track
                                                  and rose again
M6 adjustment 0 or 0.02 instead of 0.05           more M6 over macros  1 track each
routing without timing (critical nets 0, not 10)  read data could      1 track (2 with 10)
                                                  detour
================================================  ===================  ============================

The overflow is listed as open. A fix at its cause would change the L2 data select's place or the
floorplan of the south row, which the grade shares with the base.

5 Final layout
==============

The fourth attempt is the grade's layout. Its sign-off groups ``frozen``, ``electrical`` and
``slack`` passed (``signoff run --only slack,electrical,frozen,clocks``, scratch configuration
naming the attempt's folder), and the project's own checks passed on it. The figures are given in
the following table.

==========================================  ==============================================
Figure                                      Attempt 4
==========================================  ==============================================
Setup, SS, func                             +69.7 ps, inv_valid to u_maint.l1_inv_vpn[26]
Setup, SS, shift                            +425.8 ps, u_apb.req_addr[6] to ack_rdata[1]
Hold, FF                                    +9.3 ps, ls1_req_pc_hash[11] to u_pipe1.s1_pc_hash[11]
Pins against the base                       0 of 1,183 changed, pin order and outline kept
PTT hit, pipe 0 and 1 (``grade-paths``)     +348.8 ps, +314.9 ps
L1 hit, pipe 0 and 1                        +115.0 ps, +100.3 ps
Clock tree at SS (``grade-clock-report``)   234.1 ps insertion, 39.6 ps skew
Scan shift (``grade-scan-check``)           16 chains, 851 shifts
Reset X at 1.0 ns (RTL and netlist)         0 unknowns
Spare cells (``grade-spare-check``)         840, 0 faults
Placed cells                                58,285, 1,157 of them SLVT (2.0%)
Global-route overflow                       1 track on 1 edge
==========================================  ==============================================

The five worst setup endpoints at SS all start at inv_valid and end at the maintenance engine's
VPN register (+69.7 to +71.7 ps), the port path that the straight cut of the plan left at -23 ps.
The worst hold endpoints are the east lookup inputs' PC hash into the S1 registers of both pipes
(+9.3 to +11.2 ps). The SLVT share by unit (``grade-slvt-share``) is given in the following table.
A gate whose name carries no unit counts to the first named cell that it drives.

==============  ======  =====  =====
Unit            Cells   SLVT   Share
==============  ======  =====  =====
clock tree      628     628    100%
u_maint         349     100    28.7%
u_apb           1,840   104    5.7%
u_missq         4,038   103    2.6%
u_l1            7,320   61     0.8%
u_l2            6,352   45     0.7%
u_repl          6,393   25     0.4%
u_pipe0         8,938   24     0.3%
u_pipe1         8,315   29     0.3%
u_pfb           8,937   30     0.3%
u_walk          3,013   7      0.2%
ports           1,281   1      0.1%
spares          877     0      0
all             58,285  1,157  2.0%
==============  ======  =====  =====

6 Not checked
=============

The whole sign-off of the fourth attempt is that of the release run (release-1.2.rst). Hold at FF
is 3 ps below the base's, and no hold margin was added. The port timing report of the views reads
the east inputs' hold 4.5 ps below the sign-off's, which was not traced. The overflow of section 4
stays.
