..
   ----------------------------------------------------------------------------
   integration.rst   Integration notes for the chip team
   ----------------------------------------------------------------------------

==================================
Parsley-DTLB integration notes
==================================

1 Block
=======

Parsley-DTLB is the data TLB of one CPU core. It is a flat hard block in ASAP7, built for 850 MHz at
the slow corner (and as a 1.0 GHz grade, section 12), with about 57,000 standard cells and 22 SRAM
and register file macros. Its function, ports and registers are stated in the interface document
(doc/interface.rst). This document gives what the parent needs to place, connect, time and test the
block. The main figures of the routed base revision are given in the following table.

======================  ==============================================================
Item                    Value
======================  ==============================================================
Outline                 192.780 um x 148.770 um, origin at the south-west corner
Signal routing          M2 to M7, with M8 and M9 kept for the power grid
Supply pins             VDD and VSS, 18 M9 straps each (section 7)
Signal ports            1,183 in the routed base revision (section 6)
Clocks                  clk at 1.176 ns, pclk at 10 ns, asynchronous to each other
Modes                   ``func`` and ``shift`` (scan shift at 10 ns)
Corners                 slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C)
======================  ==============================================================

Sections 5, 8, 9 and 11 give the figures of release 1.1, whose base holds the spare cells of section
11: its layouts were built by ``make signoff`` on clean checkouts (runs/release-1.1.rst), and its
views are those that run wrote. Release 1.2 rebuilt those layouts byte for byte and adds the 1.0 GHz
grade of section 12 (runs/release-1.2.rst). Sections 2, 3, 7 and 10 give release 1.0's figures (runs
signoff-base and views-base) where they name that run; the spare cells changed the layout but no
port, pin, strap or outline. The base and the grade were laid out again on the RTL of commit d503ed9
(runs/rtl-mend.rst) with the committed floorplan scripts. The port timing and other figures of
sections 5, 8, 9, 11 and 12 were not measured again on those layouts.

2 Views
=======

2.1 Contents
------------

``make views`` writes the hand-off views of the base revision into ``build/views/base/``, and
``make views-eco`` those of the ECO revision into ``build/views/eco/``. Nothing under ``build/`` is
committed. The files of one revision are listed in the following table.

==================================  ==================================================================
File                                Contents
==================================  ==================================================================
parsley_dtlb.gds                    layout, a copy of the flow's final GDS
parsley_dtlb.v                      final netlist, a copy of the flow's
parsley_dtlb.lef                    abstract (write_abstract_lef) with VDD and VSS as pins
parsley_dtlb_slow.lib               timing model at the slow corner, functional mode
parsley_dtlb_fast.lib               timing model at the fast corner, functional mode
parsley_dtlb_slow.spef              parasitics extracted from the routed database
parsley_dtlb_fast.spef              the same parasitics as the slow file (section 2.2)
parsley_dtlb_func.sdc               constraints of the functional mode, as signed off
parsley_dtlb_shift.sdc              constraints of the scan shift mode, as signed off
parsley_dtlb_pins.txt               pin order, one line per pin (section 6)
parsley_dtlb_pins_summary.txt       pin order by edge and by bus
parsley_dtlb_port_timing_*.rpt      worst slack by interface and at the macros, per corner
times.txt                           wall time of each step
==================================  ==================================================================

2.2 How they are made
---------------------

Each model, abstract and extraction is written by a run of its own of the router's OpenROAD
commands (``flow/views/``), from the routed database of the revision. The timing models come from
one run per corner with only that corner's libraries loaded, because a run with both corners
loaded gives the fast model the slow clock-to-output delays. They are written from a copy
of the functional SDC without ``set_driving_cell``, because the model would otherwise count the
driver of the clock port into every arc. The models leave out the exceptions given with ``-to``,
which are those between clk and pclk. No port path runs between the clocks (the port timing
reports count them), so the port arcs do not depend on those exceptions.

The parasitics are extracted with the kit's rules (``rcx_patterns.rules``), as the flow's final
report does. The kit has one set of rules, so the fast file is a copy of the slow one and the
corners differ only in their cell libraries, as at sign-off.

The SDC files source ``/opt/signoff/sdc.tcl`` of the sign-off command, whose ``at_mean_arrival``
sets each port budget against the mean clock arrival at the registers. A parent that reads them
must provide that file or replace the reference by the latencies of section 3.

2.3 Revisions and inputs
------------------------

The inputs of a revision are make variables with the defaults of the following table. Any of them
can be given on the command line.

=====================  ===============================================================
Variable               Default
=====================  ===============================================================
``VIEWS_REVISION``     ``base`` (``eco`` for ``views-eco``, ``metal`` for ``views-metal``)
``VIEWS_RESULTS``      ``build/layout/results/asap7/parsley_dtlb/base``
``ECO_RESULTS``        ``build/eco/layout/results/asap7/parsley_dtlb/base``
``VIEWS_ODB``          ``$(VIEWS_RESULTS)/6_final.odb``
``VIEWS_DEF``          ``$(VIEWS_RESULTS)/6_final.def``
``VIEWS_GDS``          ``$(VIEWS_RESULTS)/6_final.gds``
``VIEWS_NETLIST``      ``$(VIEWS_RESULTS)/6_final.v``
``VIEWS_CONSTRAINTS``  ``constraints``
=====================  ===============================================================

The layout files are only read. A digest of their content decides which views are rebuilt, so
``make views`` never starts the flow.

2.4 Checks
----------

``make views`` ends with ``scripts/check_views.py``, which compares every view with the routed DEF
of the revision and fails on any difference. The checks are listed in the following table.

=======  ============================================================================================
Check    Condition
=======  ============================================================================================
gds      one top cell, parsley_dtlb, whose extent is the die
netlist  the top module has exactly the DEF's ports
lef      complete file, CLASS BLOCK, SIZE equal to the DEF's die and to ``DIE_AREA`` of the flow
         settings, every signal pin on its DEF layer, VDD and VSS with the DEF's straps
liberty  OpenSTA reads each file, one cell with exactly the DEF's ports, clk and pclk as clocks
corners  the fast model's clock-to-output delays and voltage differ from the slow model's the right
         way, so neither carries the other corner
spef     complete file of parsley_dtlb, every DEF port, every routed DEF net and no other net
sdc      each mode's file equals the committed constraints
pins     every DEF port once on an edge, orders along each edge from 1 without gaps, every strap
=======  ============================================================================================

The script also compares the ports of the top-level RTL with the layout and prints a note where
they differ, without failing, because the views must follow the layout they were made from. On
the base revision of run signoff-base every check passed, and the RTL and the layout have the same
1,183 ports. A clean build takes about 50 s to 90 s, most of it in the two timing models and the
check. The runs, their step times and a failing case are recorded in
runs/views-base.rst. On the ECO revision of run eco-cofactor every check passed as well (section 9).

3 Clocks
========

The block has two clocks, which are given in the following table. No clock is generated or
divided inside the block.

=======  ========  ==========  ==========  ============================================
Clock    Port      func        shift       Domain
=======  ========  ==========  ==========  ============================================
clk      clk       1.176 ns    10 ns       everything but the APB slave
pclk     pclk      10 ns       10 ns       APB slave and its half of the handshake
=======  ========  ==========  ==========  ============================================

The clocks are asynchronous. Every path between them goes through two-flop synchronizers or is
qualified by them, and is bounded inside the block by one core period. The parent must not time
them against each other. Setup uncertainty is 35 ps and hold uncertainty 8 ps.

Each clock has its own tree inside the block. The insertion delays of the timing models, from the
clock port to the registers at a 20 ps clock slew, are given in the following table.

=======  ======================  ======================
Clock    slow, min to max (ps)   fast, min to max (ps)
=======  ======================  ======================
clk      169.0 to 212.8          116.6 to 145.9
pclk     45.0 to 49.6            31.1 to 34.9
=======  ======================  ======================

The models give clk a minimum period of 1,001 ps at the slow corner, 175 ps under the period. Run
signoff-base measured 208 ps of latency and 23 ps of skew at sign-off (runs/signoff-base.rst),
and 235 ps of insertion delay at the slow corner over all registers and macro clock pins
(doc/plan.rst, section 9). The parent's tree must deliver clk to the port early enough for the
port budgets of section 5, which count from the mean arrival at the block's registers.

4 Resets
========

Each domain has its own reset, as listed in the following table. Both are active low and
asynchronous at the port, and each is synchronized inside by two flops into a synchronous reset,
because no ASAP7 scan flop has an asynchronous reset. The clk domain's logic takes its reset from a
third flop, one edge after the two flops have cleared the port readies. The clock of a domain must
run while its reset is asserted.

=======  =======  ================================================================================
Reset    Clock    Resets
=======  =======  ================================================================================
rst_n    clk      all translation state and the registers, with the core that holds the load/store
                  unit, the walker and the maintenance source, and must be held low across at least
                  two rising clk edges
presetn  pclk     the APB slave only, and must be held low across at least two rising pclk edges
=======  =======  ================================================================================

The resets are independent and may be asserted and released in any order. The effect of each
alone is stated in the interface document, section 9. At power-up the following order is the one
that the reset check runs (scripts/README.rst, section 2).

1. Start clk and pclk.
2. Assert rst_n and presetn together and hold them for six pclk periods. The APB reset handshake
   holds flops without a reset, which settle while presetn is asserted, so both resets are needed
   at power-up.
3. Release both.
4. Wait for ls0_req_ready and ls1_req_ready, which rise once the L2 initialization has written
   every set, about 260 clk cycles after the release (260 in the check).

walk_rsp_ready and inv_ready also stay low until step 4. APB transfers end with apb_pslverr while
rst_n is asserted and until the APB slave has seen the clk domain's reset state and the clk domain
has seen that. After
every rst_n the block sends no walk request until it has sampled walk_idle at 1, so the walker must
drive walk_idle from its own reset on.

5 Port timing
=============

5.1 Budgets
-----------

The port budgets are those of the specification's limits (signoff/parsley_dtlb.limits.toml) and are
set by the constraints of each mode. Every input is driven by BUFx2_ASAP7_75t_L and every output
loaded with 4 fF. External delays count from the mean clock arrival at the block's registers. The
budgets of the functional mode are given in the following table, with every minimum at 0.

=================================  =====  =======  ============  ============
Interface                          Ports  Clock    Input (ps)    Output (ps)
=================================  =====  =======  ============  ============
east, load/store (``ls*``)         380    clk      470           530
west, walker (``walk_*``)          627    clk      640           640
south, maintenance (``inv_*``)     58     clk      590           590
south, APB (``apb_*``)             81     pclk     5,000         5,000
scan_en, scan_in/out[14:0]         31     clk      590           590
scan_in[15], scan_out[15]          2      pclk     590           590
=================================  =====  =======  ============  ============

rst_n and presetn are bounded by one core period (1,176 ps) from the port and have no hold check.
In the shift mode every port has 5,000 ps, half the shift period, on its chain's clock. The two new
ports fall under the existing patterns, so ls_fill_asid[15:0] takes the east output budget and
walk_idle the west input budget without a change to the constraints.

5.2 Slack at the ports
----------------------

The worst slack at the ports in the functional mode is given in the following table, setup at the
slow corner and hold at the fast corner, for each revision of release 1.1. The figures come from the
port timing reports of the views (``flow/views/port_timing.tcl``) that ``make views``,
``make views-eco`` and ``make views-metal`` wrote in the release 1.1 run of commit 8b7f655
(runs/release-1.1.rst), with the sign-off constraints and the extracted parasitics.

==============  =========  ==========  ==========  ==========  ==========  ==========  ==========
Interface       Direction  Setup,      Setup,      Setup,      Hold,       Hold,       Hold,
                           base        ECO         metal       base        ECO         metal
==============  =========  ==========  ==========  ==========  ==========  ==========  ==========
east            input      277.7       232.7       232.1       11.9        11.9        11.9
east            output     209.2       206.8       205.9       28.3        28.3        28.3
west            input      259.2       259.1       259.1       15.6        15.6        15.6
west            output     228.8       227.8       227.8       48.8        48.8        48.8
maintenance     input      153.2       153.1       153.1       19.1        19.2        19.1
maintenance     output     343.7       343.9       343.7       40.4        40.4        40.4
APB             input      4,446.2     4,446.2     4,445.9     14.2        14.2        14.2
APB             output     4,738.5     4,738.5     4,737.8     47.0        47.0        47.0
scan            input      322.3       322.3       322.3       19.1        19.2        19.2
scan            output     309.2       309.3       309.3       38.5        38.4        38.4
rst_n, presetn  input      889.0       888.8       888.7       no check    no check    no check
==============  =========  ==========  ==========  ==========  ==========  ==========  ==========

All figures are in ps. The worst pins are ls1_req_valid (east input setup), ls1_base[20] (east
input hold), ls_fill_asid[3] (east output setup), walk_rsp_valid (west input setup) and inv_valid
(maintenance input setup and hold) in every revision. Every output is driven by a flip-flop, and no
input reaches an output through logic alone. In none of the reports is an input path's endpoint or
an output path's startpoint a macro pin. Over the whole block the base's sign-off (clean checkout of
commit e010213, same layout) met setup by 133.3 ps at the slow corner and hold by 12.3 ps at the
fast corner; the ECO and metal figures are in the README.

Release 1.0 (run signoff-base) had 245.2 ps at the east inputs and 176.0 ps at the maintenance
inputs. In release 1.1 the east inputs gained 32 ps and the maintenance inputs lost 23 ps; the
layouts differ by the spare cells and the longer density screen under the 256x128 (specification,
section 14), and the paths were not traced further.

6 Pin order
===========

6.1 File
--------

``parsley_dtlb_pins.txt`` is written by ``scripts/pin_order.py`` from the routed DEF. It has one
line for each signal pin and one for each supply strap, with the edge, the order along the edge,
the pin, the layer and the centre of the pin shape in um. Orders run from 1 at the west end of the
south and north edges and at the south end of the east and west edges. Supply straps carry the edge
``area`` and run from west to east. ``--summary`` gives the same pins by edge and by bus.

6.2 Edges
---------

The edges of the routed base revision are summarized in the following table. Pin shapes are
0.024 x 0.084 um on M5, 0.084 x 0.024 um on M4 and 0.069 x 0.032 um on M6, at the die edge.

=======  =====  =======  ====================  ==================================================
Edge     Pins   Layers   Span (um)             Ports
=======  =====  =======  ====================  ==================================================
south    176    M5       x 1.212 to 51.324     clk, pclk, rst_n, presetn, scan_en, scan_in,
                                               scan_out, inv_*, apb_*
east     380    M4, M6   y 35.152 to 113.616   ls0_*, ls1_*, ls_fill_*
north    0
west     627    M4, M6   y 0.732 to 147.996    walk_*
=======  =====  =======  ====================  ==================================================

clk sits at the south-west corner (x 1.212 um). The scan, APB and reset ports and pclk lie between
x 3.0 and 28.2 um, west of the first channel of the data row, and the maintenance ports between
x 37.3 and 51.3 um, between the first and the second channel. walk_rsp_line spans the whole west
edge, and the other walker ports lie between y 54.1 and 103.1 um, with walk_idle at y 93.4 um.
ls_fill_asid lies on the east edge between y 64.8 and 96.0 um. The pins of each bus are
interleaved with other buses, as the pin placer chose, so the parent takes the order from the file
and not from the bus index.

7 Supply boundary
=================

The block's supply pins are its M9 straps. The straps are listed in the following table, and run
from y 1.071 to 147.699 um.

=====  ======  =====  =========  ==================================================
Net    Layer   Count  Width      Centres (x, um)
=====  ======  =====  =========  ==================================================
VSS    M9      18     1.6 um     3.08, then every 10.8 um to 186.68
VDD    M9      18     1.6 um     5.68, then every 10.8 um to 189.28
=====  ======  =====  =========  ==================================================

The parent lands on every M9 strap and owns the drop above them. The block's own share of the
static drop is 3% of 0.7 V (21 mV) on each rail, measured from the M9 straps. The sign-off of run
signoff-base gave 0.98% on VDD and 1.06% on VSS, fed over every strap, with the macro powers of the
plan, section 10.2. The parent's share above the straps has not been measured.

The abstract obstructs the block's own metal on M1 to M7, M8 in seven bands of 4.2 um across the
die width and M9 over the nine pairs of straps. Signals of the parent can cross the block on M8
between the bands and on M9 between the pairs.

8 Scan
======

The block is full scan, with 9,848 mux-D scan flops in 16 chains in the base revision of release
1.1 (56 of them the spare flops of section 11), and clock gates whose test enable is scan_en. The
chains are given in the following table.

=========  =======  ============  ================  ==================
Chains     Clock    Flops each    Scan in           Scan out
=========  =======  ============  ================  ==================
0 to 14    clk      650 or 651    scan_in[14:0]     scan_out[14:0]
15         pclk     88            scan_in[15]       scan_out[15]
=========  =======  ============  ================  ==================

Chain 15 holds the flops of the APB slave, so no chain crosses between the clocks. A parent that
joins chain 15 to a clk chain needs a lockup latch between them. Every scan flop passes its
state on through QN, so a chain inverts a bit once per flop and a chain of odd length returns the
complement. scan_en is 1 in the shift mode and held at 0 by case analysis in the functional mode.
In the shift mode clk and pclk both run at 10 ns. The flop order of each chain, from scan_in on, is
in ``4_scan_chains.txt`` beside the flow's results. The shift check (scripts/scan_shift_check.sh)
passed on the routed netlists of all three revisions in the release 1.1 run (851 shifts in the
base, 852 in the ECO and metal revisions, whose longest chains hold 652 flops).

9 ECO bit
=========

The figures of this section are those of the ECO revision on the base of the mended RTL, made by
``make eco`` in run eco-mend (runs/eco-mend.rst), unless a figure names another run.

The late change is the hardware dirty-state update of the plan (doc/plan.rst, section 13). CTRL
bit 3 enables it. Its meaning in each revision is given in the following table.

========  ===================================================================================
Revision  CTRL bit 3
========  ===================================================================================
base      reserved, reads 0, and writes have no effect
ECO       when set, a store that hits a clean writable page (dok at 0) is answered as a miss,
          so that the walker marks the page dirty
========  ===================================================================================

The ports, the pin shapes and the pin order are the same in both revisions: the ECO layout is
the routed base with the change made by netlist edits (run eco-cofactor, runs/eco-cofactor.rst),
and sign-off's frozen check keeps ports, pins, pin order, outline and clock tree. The pin files
that ``make views`` and ``make views-eco`` write are identical. Seven registers are added, each
on an existing clock leaf and in an existing scan chain, which then grows by one or two flops:

=============================================  =========  ====================================
Register                                       Chain      After
=============================================  =========  ====================================
u_apb.u_regs.ctrl_dirty_enable (CTRL bit 3)    4          u_apb.u_regs.event_train_drop
u_l2.t2_dirty                                  6          u_walk.walk_req_vpn[14]
u_l2.t3_dirty                                  6          u_repl.wb_word[127]
u_pipe0.s2_dirty                               9          u_pipe1.s2_vpn[34]
u_pipe1.s2_dirty                               10         u_pipe0.s2_vpn[5]
u_pipe0.s1_dirty                               13         u_pipe1.ptt_link[36][4]
u_pipe1.s1_dirty                               13         u_pipe1.s2_valid
=============================================  =========  ====================================

The chain files of the two revisions differ in those places only, and the shift check passes on
both (854 shifts in the ECO revision). Inside the block the ECO revision has 822 cells swapped to
SLVT by the threshold swaps of its layout step; they change no port, pin or wire. The views of the
ECO revision pass the same eleven checks as the base's. Their port timing in section 5.2 is that of
release 1.1 and was not tabulated again for this layout.

10 Typical-only SRAM views
==========================

The kit gives the SRAM and register file macros one Liberty view each, at typical conditions
(``tt_1.0_25.0``, 0.7 V, 25 C), with fixed figures of 218 ps clock to output and 50 ps setup and
hold. There is no slow or fast view of fakeram or fakeregfile in the ASAP7 platform. The flow
loads the typical view at both corners, and the constraints derate each macro's cell delays by 10%
(0.90 early, 1.10 late). The sign-off command requires that derate on every instance that has only
a typical view. The runs that write the block's timing models load the same views with the
same derate.

The figures in the following table rest on these views and are estimates.

=============================================  ============================================
Figure                                         Value, base revision of release 1.1
=============================================  ============================================
hold into the macros, fast                     14.0 ps, PTT tag register file write data
setup into the macros, slow                    124.5 ps
setup from the macros, slow                    277.5 ps
clk insertion delay over registers and macros  244.7 ps at slow (``make clock-report``)
minimum period of clk in the timing models     1,053 ps at slow (ECO and metal: 1,150 ps)
static drop (section 7)                        macro power from the kit's placeholder views
=============================================  ============================================

Hold into the PTT register files is 14.0 ps at the fast corner, near the block's worst hold at
sign-off (12.3 ps), so the block's hold margin rests on a typical view. The port arcs of the
models do not. In both corners none of the 886 endpoints of input paths (888 in the ECO and metal
revisions) and none of the 257 startpoints of output paths is a macro pin. These figures come from
the views and the clock report of the release 1.1 run of commit 8b7f655 (runs/release-1.1.rst).
Release 1.0's figures (17.7, 175.4 and 334.6 ps, 235 ps, 1,001 ps) are in runs/views-base.rst,
section 6.

11 Spare cells and the metal revision
=====================================

11.1 Spare cells
----------------

The base revision holds 840 spare cells in 56 clusters for late changes in metal alone
(specification, section 14). Each cluster holds the cells of the following table, on four
adjacent rows, 1.9 um by 1.08 um, with every input on the cluster's tie cell and every output
open. Each cell is named ``spare_N_KIND``, where N is the cluster.

=============  =====================  =====
Kind           Names                  Count
=============  =====================  =====
SDFHx1         ``spare_N_flop``       1
INVx2          ``spare_N_inv2_0``,    2
               ``spare_N_inv2_1``
INVx4          ``spare_N_inv4``       1
BUFx2, BUFx4   ``spare_N_buf2``,      1, 1
               ``spare_N_buf4``
NAND2x1        ``spare_N_nand2_0``,   2
               ``spare_N_nand2_1``
NOR2x1         ``spare_N_nor2_0``,    2
               ``spare_N_nor2_1``
AOI22x1        ``spare_N_aoi22``      1
OAI22x1        ``spare_N_oai22``      1
AO22x1         ``spare_N_ao22``       1
XOR2x1         ``spare_N_xor2``       1
TIELOx1        ``spare_N_tie``        1 (net ``spare_N_low``)
=============  =====================  =====

The clusters stand at the places of flow/spares.txt (lower-left row and centre in um), 21 in the
east of the band beside the PTT and L1 logic, 14 elsewhere in the band and 21 in the channels, at
the die's west and east ends and below the 256x128. Every point of the rows lies within 18 um of
a cluster. The spare flop of each cluster is clocked from an ungated clk leaf, its SE is on
scan_en and it sits in a clk scan chain, so a change that uses it changes neither the clock tree
nor a chain. The tie nets are don't-touch in the database, and a change lifts that before it
reconnects a pin. ``make spare-check`` (and ``eco-spare-check``, ``metal-spare-check``) checks
every layout's spares against their placement. Sign-off lists no spare cell: its structure, equiv
and frozen checks pass with them as they are.

11.2 Revisions
--------------

The three revisions have the same ports, pin shapes, pin order, outline and clock tree. They
differ at the registers as the following table shows.

=========  ===========  ====================================  ========================================
Revision   ID           CTRL                                  Layout
=========  ===========  ====================================  ========================================
base       0x5044_0001  bits 2:0                              spares unused
ECO        0x5044_0001  bits 3:0, bit 3 dirty_update_enable   base with 94 cells of edits, 134 cells
                                                              added in all, 822 threshold swaps
metal      0x5044_0002  bits 4:0, bit 4 ptt_store_bypass      ECO with 26 spare cells rewired in metal
                                                              (runs/eco-mend.rst)
=========  ===========  ====================================  ========================================

In the metal revision the bypass is seen at the ports only in CNT_PTT_HIT, CNT_L1_HIT and in
which later loads hit the PTT (interface, section 13). Its layout has every cell of the ECO
revision's in the same place, with the same master and fill, and differs only in the wiring of 48
nets, none of them a clock net. Its three new registers are the spare flops spare_11_flop (CTRL bit 4)
and spare_32_flop and spare_24_flop (the S2 bypass registers of pipes 0 and 1), which keep their
spare names in the netlist and the chains. ``make views-metal`` writes its views like the other
two, and they pass the same eleven checks.


12 The 1.0 GHz grade
====================

The grade ``parsley_dtlb_1ghz`` is the base revision built for clk at 1.0 ns. Its ports, pin
shapes, pin order, outline, supply straps, registers, ID and cycle behaviour are the base's, so it
drops into the base's place in the core floorplan unchanged. The sign-off's ``[frozen]`` table
compares its ports, pins, pin order and outline with the base's routed DEF and finds no change. Its
cells, clock tree and wires are its own. What differs for the parent is given in the following
table.

======================  ==========================================  ==========================================
Item                    Base                                        Grade
======================  ==========================================  ==========================================
clk period              1.176 ns                                    1.0 ns
Crossing bound          1.176 ns                                    1.0 ns
Constraints             constraints/parsley_dtlb_{func,shift}.sdc   constraints/parsley_dtlb_1ghz_{func,shift}.sdc
Views                   build/views/base/                           build/views/1ghz/ (``make views-1ghz``)
======================  ==========================================  ==========================================

Both grades' constraint entries read one body per mode, and each view's SDC is its entry with the
body in place. The views check compares the clock periods and delay bounds of every view's SDC with
its configuration's limits.

The worst slack at the ports of the grade in the functional mode is given in the following table,
setup at the slow corner and hold at the fast corner. The figures come from the port timing reports
of ``make views-1ghz`` on the grade's layout in the release 1.2 run (runs/release-1.2.rst), at
1.0 ns with the grade's constraints.

==============  =========  ==========  ==========  ===============================================
Interface       Direction  Setup (ps)  Hold (ps)   Worst pins (setup, hold)
==============  =========  ==========  ==========  ===============================================
east            input      113.0       4.8         ls1_req_valid, ls1_req_pc_hash[11]
east            output     101.0       37.9        ls_fill_asid[11], ls0_rsp_valid
west            input      97.5        11.0        walk_rsp_valid, walk_rsp_line[365]
west            output     124.1       47.1        walk_req_vpn[0], walk_req_vpn[27]
maintenance     input      67.8        11.9        inv_valid, inv_op[0]
maintenance     output     203.4       40.5        inv_ready, inv_done
APB             input      4,314.0     12.1        apb_psel, apb_pwdata[6]
APB             output     4,763.7     51.7        apb_prdata[12], apb_pready
scan            input      135.8       14.8        scan_in[13], scan_in[4]
scan            output     168.3       32.8        scan_out[14], scan_out[3]
rst_n, presetn  input      705.9       no check    rst_n
==============  =========  ==========  ==========  ===============================================

The east inputs have the least hold at the fast corner, 4.8 ps in this report against 11.9 ps in
the base. The sign-off's hold report of the same layout gives the same worst path
(ls1_req_pc_hash[11] into u_pipe1.s1_pc_hash[11]) 9.3 ps, and the 4.5 ps between the two reports
was not traced. The parent must check these ports in its own flat timing, because a path across
the boundary can read a few ps worse there than in the block alone. The timing models give clk an insertion delay of 170.1 to 214.7 ps at the
slow corner and 116.2 to 145.6 ps at the fast corner (pclk 48.3 to 53.9 ps and 32.6 to 38.3 ps),
and a median clock-to-output of 374.6 ps and 225.7 ps. Over all registers and macro clock pins the
grade's tree has 234.1 ps of insertion and 39.6 ps of skew at the slow corner (``make
grade-clock-report``). The block draws about 84 mW at 1.0 GHz with the workload's activity, against
72.7 mW for the base at 850 MHz (section 10 applies to both).
