..
   ----------------------------------------------------------------------------
   gp-l1-32.rst   First global placement on the designed floorplan
   ----------------------------------------------------------------------------

==========================================
Run gp-l1-32: global placement at 850 MHz
==========================================

1 Purpose
=========

This run placed the full 32-entry netlist, scan flops and clock gates in, on
the designed floorplan at the fixed outline (``fp-l1-32-trial.rst``), to see
whether the design closes at 850 MHz at the slow corner before the clock
tree. The goal for this stage is a worst setup slack no worse than -59 ps
with 5% OCV, the 10% derate of the typical-only macro views and 35 ps of
uncertainty. It was made by ``make place``, followed by ``make
check-floorplan`` and ``make equiv``.

2 Floorplan
===========

The macros stand as the following table gives, in die coordinates (um). The
pictures are ``gp-l1-32/placed.png`` and ``gp-l1-32/congestion.png``.

=====================================  ===========  ================================
Macros                                 Orientation  Place
=====================================  ===========  ================================
L2 tags, ways 0, 2, 4, 6               R180         north row, pins east
L2 tags, ways 1, 3, 5, 7               MX           north row, pins west
L2 data, ways 0, 2, 4, 6               MY           south row below their tags
L2 data, ways 1, 3, 5, 7               R0           south row below their tags
Replacement state (256x128)            MX           x 99.7 to 116.5, y 67.2 to 151.2
Reuse counters (256x32)                MY           x 73.4 to 81.8, y 45.1 to 87.1
PTT tag and translation, pipe 0        MY, R0       x 165.6 to 190.3, y 77.9 to 105.9
PTT tag and translation, pipe 1        MY, R0       x 165.6 to 190.3, y 46.5 to 74.5
=====================================  ===========  ================================

The pair channels and the gap before the state macro carry density screens
of 50%, and so does the region from 10 um west of the PTT macros to the east
edge. After placement the channels held 23% to 28% and the PTT region 30%,
counted on the cell area over the screened area.

3 Timing
========

Only one endpoint of the core clock fails, by 28.1 ps. The following lines
are from ``3_3_timing.rpt`` of the run.

::

    worst slack max -28.1
    tns max -28.1
    worst slack min 10.5

    u_l2.sweep_two_mb_seen$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1117.55 1145.67  -28.12 (VIOLATED)
    u_missq.ls_fill_vpn[12]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1113.06 1041.60   71.46 (MET)
    u_missq.needs_copy[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1112.04 1039.29   72.74 (MET)
    u_repl.u_counter.u_macro/addr_in[1] (fakeram7_256x32) 1091.00 1015.62   75.38 (MET)

The failing path runs from ``u_l2.op_asid[3]`` to ``u_l2.sweep_two_mb_seen``
through 15 cells: four buffers and inverters that placement put in, then 11
gates of the sweep compare. One of the inserted inverters (an INVx1 driving
21.5 fF) has a slew of 268 ps and takes 138 ps, so the miss is a sizing
matter for timing repair after placement and not a long path in the RTL. The
next endpoints have 71 ps of slack or more. The crossings between ``clk``
and ``pclk`` meet their 1,176 ps bound with 612 ps to spare, and the APB
paths on ``pclk`` with 4.6 ns.

The following table compares the run with the goal.

=========================  ===========  ==========
Figure                     Goal         gp-l1-32
=========================  ===========  ==========
Worst setup slack (ps)     -59 or more  -28.1
Total negative slack (ps)  none set     -28.1
Failing endpoints          none set     1
Worst hold slack (ps)      none set     +10.5
=========================  ===========  ==========

Hold was timed with ideal clocks and means little before the tree.

4 Congestion
============

Global placement ended at an overflow of 0.099. The run stops before global
routing, so the placed database was routed globally once by hand outside the
flow, on M2 to M7 with the platform's 0.25 layer adjustment, to see the
congestion. The following table gives its usage by layer.

=====  ==========  ======================
Layer  Usage       Overflowing edges
=====  ==========  ======================
M2     25.9%       10
M3     35.8%       0
M4     44.9%       18
M5     18.9%       0
M6     46.9%       153
M7     18.4%       0
=====  ==========  ======================

The overflow is 181 tracks on 175 gcell edges, and 0.2% of the die is above
100%. The tightest spot (108%) lies over the state macro just below the
north edge, where M6 is the only horizontal layer that crosses the macro row
and its straps take part of it. Wider gaps before the state macro's pins
moved the spot and raised the overflow (``gp-l1-32-state-gap.rst``), so
this is left to the first routed run.

5 Checks
========

``make check-floorplan`` passed every check on this run: utilization 52.1%
at the floorplan (54.8% after placement, with port buffers and the repairs
of timing-driven placement), outline 1.296:1, the macro rows and
orientations, keep-outs and density screens, pin sides and layers, 10,607
scan flops all on ``scan_en``, and signal layers M2 to M7. The check was seen
to fail on the settings file ``tests/cases/top_layer_m8.mk``, which routes
signals up to M8:

::

    $ make check-floorplan CHECK_CONFIG=$PWD/tests/cases/top_layer_m8.mk
    MISS routing_layers: signals route on M2 to M8, not within M1 to M7 up to M7
    check_floorplan: 1 misses
    make: *** [tools/tools.mk:59: check-floorplan] Error 1

``make equiv`` proved the placed netlist equal to the RTL with ``scan_en``
held at 0 and the scan outputs removed from both sides, in 23 s. The early
sign-off (``signoff run ... --early`` on the placed DEF) passed its lock,
placement, sdc, constrained and exceptions checks in both modes. It was run
with a design description written for the run outside the repository,
because ``design.json`` is not yet in it.

6 Not done
==========

No detailed placement, clock tree, timing repair, routing or DRC was run,
and no fast-corner timing. The scan chains are not stitched yet, so each
scan flop's SI still takes its own QN. Timing and congestion rest on
estimated wires and on the typical-only SRAM views, so they are estimates.
