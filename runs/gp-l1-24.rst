..
   ----------------------------------------------------------------------------
   gp-l1-24.rst   Placement of the 24-entry netlist on its outline
   ----------------------------------------------------------------------------

==========================================
Run gp-l1-24: L1 size and fixed outline
==========================================

1 Cause
=======

The L1 size is set to the value whose placed cell count comes nearest the
50,000 cells of the estimate (Parsley-DTLB specification, section 2). The
sweep of ``synth-l1-sweep.rst`` placed 51,326 standard cells at 24 entries and
56,651 at 32, so 24 entries is nearest. Counted at synthesis, 32 entries would
have been nearest (50,315 cells), but every placed netlist carries about
6,000 more cells for port buffers and placement repair, and the clock tree and
hold repair will add more.

2 Fix
=====

``L1_ENTRIES`` became 24 in the RTL and the Makefile. The outline was derived
again from the 24-entry netlist after the floorplan step by ``make outline``.
The following table gives the derivation.

=====================  ==============================================
Quantity               Value
=====================  ==============================================
Macro area             13,927.8 um2 (22 macros, by their LEF)
Cell area              7,297.3 um2, scan flops and clock gates in
Core area              13,927.8 + 7,297.3 / 0.52 = 27,961.1 um2
Core                   190.620 um x 146.610 um
Die                    192.780 um x 148.770 um, 1.08 um margin, 1.296:1
Utilization            52.1% beside the macros, macros 49.8% of the core
=====================  ==============================================

The run was made by ``make place``, ``make check-floorplan``, ``make equiv``
and ``signoff run --early`` on the placed DEF, on the commit that sets 24
entries.

3 Results
=========

The following lines are from ``3_3_timing.rpt`` of the run.

::

    worst slack max 72.5
    tns max 0.0
    worst slack min 10.4
    u_repl.u_counter.u_macro/addr_in[3] (fakeram7_256x32) 1091.00 1018.47   72.53 (MET)
    u_l2.sweep_two_mb_seen$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1117.01 1016.06  100.94 (MET)

The following table compares the run with gp-l1-32.

===================================  ===============  ===============
Figure                               gp-l1-32         gp-l1-24
===================================  ===============  ===============
Placed standard cells (no taps)      56,651           51,673
Scan flops                           10,607           9,775
Cell area at the floorplan (um2)     8,009.4          7,297.3
Utilization at the floorplan         52.1%            52.1%
Utilization after placement          54.8%            54.9%
Worst setup slack (ps)               -28.1            +72.5
Total negative slack (ps)            -28.1            0.0
Worst hold slack, ideal clock (ps)   +10.5            +10.4
Overflow of global placement         0.099            0.0999
SLVT share                           0%               0%
===================================  ===============  ===============

Equivalence with the RTL was proved with scan_en held at 0. The early
sign-off passed lock, placement (taps), sdc, constrained and exceptions in
both modes (5 of 5 groups, about 4 minutes). The floorplan check passed every
target. No trial global route was made for this run. Pictures are in
``gp-l1-24/``.
