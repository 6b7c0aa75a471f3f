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
``metal/routed_small.png``.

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
