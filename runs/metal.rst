======================================================================================
Run metal: CTRL bit 4 and ID 0x5044_0002 in metal alone, on 31 spare cells
======================================================================================

1 Result
========

``make metal`` carried the metal revision (metal/rtl.patch after eco/rtl.patch, interface,
section 13) into the routed ECO revision of run spares (``spares.rst``), in the same working copy
of the tree of commit 8b7f655. It used 3 spare flops and 28 spare gates of six clusters, added,
removed, moved and resized no cell, and routed the 56 nets whose pins changed with every other net
held. The equivalence checker proved the edited netlist equal to the resynthesized RTL of the
revision, register by register, before any layout work. The layout is shown in
``metal/routed_small.png``. It is drawn by openroad from the final DEF with
``scripts/metal_picture.tcl`` and marks the 56 rerouted nets in cyan, the 31 used spare cells in
red (a square over each) and the number of each cluster used.

2 Spares used
=============

``scripts/metal_edits.py`` finds the signals that the change reads from the registers of the RTL and
the gates that drive them, checks each find, and takes the cluster nearest the registers that
each part writes. The spares used are given in the following table.

=======  ===================  ===============================================  ==============================
Cluster  Place (um)           Cells                                            Part
=======  ===================  ===============================================  ==============================
11       16.3, 45.1           SDFHx1, AO22, INVx4, NOR2, BUFx4, INVx2,         CTRL bit 4 with reset and
                              NAND2, NOR2, AOI22, INVx2                        write enable, the buffer of its
                                                                               net to the pipes, read-back
7        31.1, 19.2           NAND2, NAND2, NOR2, INVx2, AO22, INVx2, NOR2,    ID read select, read data bits
                              AOI22, INVx4                                     0 and 1
30       145.1, 79.1          SDFHx1, NOR2, INVx2, NOR2, AO22                  pipe 0: S2 bypass register,
                                                                               PTT hit and refill gating
24       154.6, 63.2          SDFHx1, NOR2, INVx2, NOR2, AO22                  pipe 1: the same
28       187.1, 71.0          BUFx4                                            pipe 0: repeater of the S1
                                                                               store term
16       51.1, 53.2           BUFx4                                            pipe 1: repeater of the S1
                                                                               store term, whose flop
                                                                               stands 100 um west of
                                                                               cluster 24
=======  ===================  ===============================================  ==============================

In all: SDFHx1 3, NOR2 8, INVx2 6, AO22 4, NAND2 3, BUFx4 3, AOI22 2, INVx4 2. The clusters left
for a next change are the other 50 whole clusters (50 flops and 650 gates), 27 unused cells of
clusters 7, 11, 24 and 30 (NAND2 5, XOR2 4, OAI22 4, BUFx2 4, BUFx4 3, INVx2 2, INVx4 2, AOI22 2,
SDFHx1 1), and the 13 other gates and the flop of clusters 16 and 28 each.

3 Proof and name map
====================

The proof pairs registers by name. The edited netlist keeps the spares' names, and the proof's
own copy names the three spare flops as the registers of the resynthesized RTL by the following
map (``build/metal/layout/work/names.txt``). The unused spare flops leave that copy
(``scripts/spare_strip.py``), because they have no partner and reach only scan inputs.

=================  ==================================================
Spare flop         Register of the resynthesized RTL
=================  ==================================================
spare_11_flop      ``u_apb.u_regs.ctrl_ptt_store_bypass$_SDFFE_PP0P_``
spare_30_flop      ``u_pipe0.s2_bypassed$_SDFF_PP0_``
spare_24_flop      ``u_pipe1.s2_bypassed$_SDFF_PP0_``
=================  ==================================================

The checker's verdict was::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming inputs held at constants: scan_en=0

4 Route
=======

The edits were applied to the ECO revision's final database (``flow/metal/apply.tcl``). The step stops
if any cell's master, place or orientation changed, and if a clock net would be touched. The wires
of the 56 nets whose pins changed were removed, and ``flow/metal/route.tcl`` routed those nets alone in a
session read from the DEF, in which every other net was held as special wiring. Their wiring was then
spliced into the edited DEF. ``scripts/metal_route.py compare`` checked the result net by net twice:
against the edited DEF (only the 56 nets' wiring differs) and against the ECO revision's final DEF
(only the 56 nets differ, 28 of them new). Both passed, with 0 router violations and 0 of 726 clock
nets changed. The nets and their routed length are given in the following table, from
``compare.rpt``.

==============================  ====  ===========  ==============================  ====  ===========
Net                             Pins  Length (um)  Net                             Pins  Length (um)
==============================  ====  ===========  ==============================  ====  ===========
metal_net_4_bypass_n            3     179.7        spare_28_low                    28    5.1
net7117                         9     137.7        _35016_                         3     4.4
metal_net_24_pipe1_store_n      2     123.0        spare_16_low                    28    4.3
net8478                         25    59.8         spare_24_low                    21    3.6
metal_net_19_pipe0_store_n      2     51.8         spare_30_low                    21    3.4
_34963_                         6     48.7         spare_11_low                    10    2.7
net13828                        6     48.1         spare_7_low                     12    2.5
_41049_                         7     48.0         metal_net_26_pipe1_hit_n        2     2.4
_09263_                         8     33.1         metal_net_1_ctrl4_next_n        2     2.3
_32978_                         7     32.2         metal_net_14_id_read            4     2.2
_09262_                         7     31.5         metal_net_21_pipe0_hit_n        2     2.0
scan_link_61659                 3     19.4         scan_link_61464                 5     1.9
_32987_                         5     18.0         metal_net_15_rdata0_n           2     1.8
metal_net_22_pipe0_hit          2     17.2         metal_net_2_reset               2     1.8
_42770_                         2     15.6         metal_net_9_rdata4              2     1.7
eco_net_140                     2     15.4         scan_link_61749                 3     1.7
_42702_                         2     15.3         metal_net_5_bypass              2     1.6
metal_net_23_pipe0_refill       2     15.2         metal_net_11_addr_high_n        2     1.3
metal_net_18_rdata1             2     14.8         metal_net_12_id_select          2     1.3
_34995_                         3     14.7         metal_net_20_pipe0_bypassed     3     1.1
_34986_                         2     14.1         metal_net_8_rdata4_n            2     1.1
_04044_                         5     13.0         metal_net_10_addr_low_n         2     1.1
metal_net_16_rdata0             2     12.1         metal_net_17_rdata1_n           2     1.0
metal_net_27_pipe1_hit          2     11.2         metal_net_25_pipe1_bypassed     3     1.0
metal_net_28_pipe1_refill       2     10.8         metal_net_3_ctrl4_next          2     1.0
_41047_                         2     9.3          metal_net_7_ctrl_read           2     0.8
_09780_                         4     8.6          metal_net_6_ctrl_select_n       2     0.8
_09779_                         4     7.2          metal_net_13_read_start         2     0.6
==============================  ====  ===========  ==============================  ====  ===========

The 28 existing nets are those that lost or gained a pin: the old D nets of the changed registers,
the QN nets of the registers that the change reads (one of them the reset, 138 um long), the scan
links of the three spare flops, whose QN gained loads, and the six clusters' tie nets. No
neighbour was moved, so ``nets_rerouted`` is held to these 56.

5 Changed paths
===============

``make metal-paths`` timed the paths that the change touches on the metal layout with its extracted
parasitics (flow's timer, setup at SS, hold at FF). They are given in the following table.

================================  ===========  ==========
Path                              Setup (ps)   Hold (ps)
================================  ===========  ==========
APB write into CTRL bit 4         +517.0       +44.8
CTRL bit 4 read-back              +481.3       +36.9
ID bit 0                          +364.2       +57.8
ID bit 1                          +372.9       +50.9
pipe 0 bit 4 to S2 bypass         +849.9       +97.8
pipe 0 bit 4 to PTT hit           +797.6       +115.1
pipe 0 PTT hit (worst path)       +274.7       +60.1
pipe 0 S2 bypass to refill        +969.3       +23.5
pipe 0 refill (worst path)        +226.4       +23.5
pipe 1 bit 4 to S2 bypass         +847.9       +99.8
pipe 1 bit 4 to PTT hit           +809.8       +112.5
pipe 1 PTT hit (worst path)       +332.6       +52.1
pipe 1 S2 bypass to refill        +977.0       +39.7
pipe 1 refill (worst path)        +211.1       +39.7
================================  ===========  ==========

Hold at FF needed no spare buffer: the smallest hold slack of a changed path is +23.5 ps. The PTT
hit paths keep +274.7 ps and +332.6 ps, above the 60 ps that the plan kept for a change there.

6 Sign-off
==========

The first clean clone (commit e010213, before the repeaters) failed the electrical group of the
metal sign-off on slew (release-1.1.rst, section 4). On this run's layout, sign-off's electrical,
slack and frozen groups and the goals of cells and nets passed (``--only
electrical,slack,goals,frozen`` into a folder of its own)::

    PASS  frozen       6 of 6 items passed, 302 s
    PASS  electrical   13 of 13 items passed, 574 s
    PASS  slack        36 of 36 items passed, 578 s
    figures: period_ns=1.176 setup_slack_ns=0.044158 hold_slack_ns=0.012481

The whole sign-off of the metal revision is that of the release run (release-1.1.rst, section 3).

7 Shift-mode path through the spares
====================================

The worst shift-mode setup path of the metal revision at SS runs from u_apb.req_addr[6] (pclk) to
u_apb.u_regs.ack_rdata[0] (clk), a crossing bounded by set_max_delay 1176 ps. Sign-off gave it
+388.0 ps against +491.1 ps in the ECO revision (release-1.1.rst, section 3). The path was timed on
both layouts with ``flow/metal/shift_path.tcl``, at the slow corner with the shift-mode constraints,
in a timing session of the router (4 threads)::

    FLOW_HOME=/opt/orfs/flow VIEWS_CORNER=slow \
    PATHS_DB=build/metal/layout/results/asap7/parsley_dtlb/metal/6_final.odb \
    PATHS_SPEF=build/metal/layout/results/asap7/parsley_dtlb/metal/6_final.spef \
    PATHS_SDC=constraints/parsley_dtlb_shift.sdc PATHS_REPORT=shift_path_metal.rpt \
    tools/layout.sh flow/metal/shift_path.tcl

The ECO run used the same command with ``eco`` in place of ``metal`` in the database and SPEF
paths. The reports were written outside the repository and are not committed. The script reads the final database and extracted SPEF of the revision and the constraint
entry file as it stands (850 MHz grade, crossing bound 1176 ps), and reports the worst path, the
branch through the decode term _34963_ and the routed length and cell places of each net on that
branch. The slack of the worst path and of its two decode branches is given in the following
table.

===============  ==============  ================
Path             ECO slack (ps)  Metal slack (ps)
===============  ==============  ================
worst            +464.6          +364.2
through _34963_  +518.4          +364.2
through _34977_  +464.6          +394.8
===============  ==============  ================

The difference is 100.4 ps here against 103.1 ps in sign-off. This run's absolute slacks are
24 to 27 ps below sign-off's, and that difference was not traced. The metal figure equals that of
ID bit 0 in section 5, taken with the layout's functional SDC (6_final.sdc), which bounds the
crossing by the same 1176 ps.

Two edits slow the path, and both follow mainly from the place of spare cluster 7 at (31.1, 19.2).
It is the cluster nearest the read data flops (ack_rdata[0] at (30.9, 31.6)), but the address
decode that it reads lies near (28, 46), 27 um further north. Places are the lower left corners of
the cells in the final DEF, in um.

* The read-back of bit 0 now makes a round trip through cluster 7. In the ECO revision AO21
  _70723_ drove the flop's D over 0.5 um. In the metal revision it drives 14.1 um south to
  spare_7_inv2_1, and spare_7_nor2_1 drives 12.1 um back north to the flop. This adds about
  66 ps of arrival and 3.9 ps of setup time (D slew 16.5 to 51.4 ps) to every path into
  ack_rdata[0], so the ECO's worst branch (through _34977_) loses 69.8 ps.
* The decode term _34963_ is driven by AND3x1 _70700_ at (28.1, 46.4). It gained the loads
  spare_11_nand2_0 at (17.0, 45.6), 11 um west, and spare_7_nand2_1 at (32.0, 19.7), 27 um south.
  Its routed length grew from 5.8 to 48.7 um and its load from 2.9 to 12.8 fF, so the slew at
  _70701_ rose from 42.0 to 160.3 ps. This branch had 53.8 ps more slack than the worst in the
  ECO revision. It loses 154.2 ps, 85.1 ps of them before _70723_, and becomes the worst by
  30.6 ps, which is the rest of the 100.4 ps.

The stages of the branch through _34963_, which exists in both layouts, are compared in the
following table. Each delay runs from the input pin of the stage to the input pin of the next,
wire included.

==================================  ========  ==========  ===========
Stage                               ECO (ps)  Metal (ps)  Change (ps)
==================================  ========  ==========  ===========
req_addr[6] CLK to _70700_/C        277.1     277.1       0.0
_70700_ AND3x1, net _34963_         46.6      100.1       +53.5
_70701_ INVx1                       46.0      73.1        +27.1
_70702_ OR2x2                       69.0      72.8        +3.8
_70703_ to _70722_, four cells      167.6     168.3       +0.7
_70723_ AO21x1, net _34986_         32.3      54.1        +21.8
spare_7_inv2_1 INVx2                none      13.5        +13.5
spare_7_nor2_1 NOR2x1               none      29.9        +29.9
arrival at D                        638.6     788.9       +150.3
library setup time                  19.0      22.9        +3.9
slack                               +518.4    +364.2      -154.2
==================================  ========  ==========  ===========

The nets that changed on this branch are given in the following table (routed length from each
revision's final database).

=====================  ========  ==========  =====================================
Net                    ECO (um)  Metal (um)  Loads added in the metal revision
=====================  ========  ==========  =====================================
_34963_                5.8       48.7        spare_11_nand2_0, spare_7_nand2_1
_34986_                0.5       14.1        spare_7_inv2_1 (in place of the flop)
metal_net_15_rdata0_n  none      1.8         spare_7_nor2_1
metal_net_16_rdata0    none      12.1        ack_rdata[0] D
=====================  ========  ==========  =====================================

The lines of the two reports for these stages are::

    ECO, branch through _34963_
         3    2.9   42.0   46.2  323.2 ^ _70700_/Y (AND3x1_ASAP7_75t_L)
         8    7.1   67.7   43.9  367.6 v _70701_/Y (INVx1_ASAP7_75t_L)
         1    0.6   16.5   32.3  638.6 ^ _70723_/Y (AO21x1_ASAP7_75t_L)
                    16.5    0.0  638.6 ^ u_apb.u_regs.ack_rdata[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)

    metal, worst path
         5   12.8  160.3   99.1  376.3 ^ _70700_/Y (AND3x1_ASAP7_75t_L)
         8    7.1   99.6   71.0  448.2 v _70701_/Y (INVx1_ASAP7_75t_L)
         1    4.3   59.1   52.9  744.4 ^ _70723_/Y (AO21x1_ASAP7_75t_L)
         1    1.4   19.1   13.3  758.8 v spare_7_inv2_1/Y (INVx2_ASAP7_75t_L)
         1    3.6   51.4   29.0  788.0 ^ spare_7_nor2_1/Y (NOR2x1_ASAP7_75t_L)
                    51.4    0.8  788.9 ^ u_apb.u_regs.ack_rdata[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
                                 364.2   slack (MET)

The path keeps +364.2 ps, so the layout was not changed. A later change that reads the address
decode should take its gates from a cluster between the decode and the read data flops, or drive
the far loads through a spare buffer, because _70700_ is a single-strength AND3. Only setup at SS
in shift mode was timed. Hold at FF was not, as the crossing has no hold check, and neither was
the functional mode (in which section 5 gives the same figure). Sign-off was not rerun, and the
other read data bits served by cluster 7 (ack_rdata[1]) were not traced.
