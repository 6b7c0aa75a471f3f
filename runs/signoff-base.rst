==========================================
Run signoff-base: base revision signed off
==========================================

1 Result
========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 74b3860, with build/ linked
to an empty folder outside the clone and an empty HOME. It built the base revision from the RTL to
GDS, ran the whole sign-off and the project's own checks, and took 46 minutes 35 seconds of wall
time, with 6.1 GB as the largest resident set of any one process (GNU time). The sign-off ended::

    SIGNOFF PASS parsley_dtlb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    9 passed, 0 failed

The lock check had nothing to compare, because the clone had no lock folder beside it; the lock was
compared with ``--only lock`` in the working checkout, where it passed. The run wrote
runs/signoff.csv. The layout is the same as that of run ir-grid: the routed picture of the clone
equals that of ir-grid byte for byte.

2 Figures
=========

The main figures of the run are given in the following table.

=========================================  =======================  ======================
Figure                                     Result                   Limit
=========================================  =======================  ======================
Setup slack, func, SS                      +179.1 ps                met
Setup slack, shift, SS                     +558.6 ps                met
Hold slack, FF (both modes)                +10.2 ps                 met
Clock latency and skew (sign-off)          208 ps, 23 ps            350 ps, 80 ps
Port skew, clk                             7.4 ps                   58.8 ps
Clock slew                                 29.2 ps                  60 ps
Static drop, VDD and VSS                   0.98%, 1.06%             3%
Power, workload, TT                        72.6 mW                  none
Placed cells                               56,394                   about 50,000
Die                                        192.78 x 148.77 um       28,679 to 28,681 um2,
                                           (28,680 um2, 1.296:1)    1.28 to 1.32
Router violations, DRC, LVS                0, no rule beyond        0, as a stock block,
                                           stock, pass              pass
Lines and branches covered                 99.2%, 98.5%             90%, 90%
Mutants caught, all and control            28 of 30, 18 of 20       26, 14
Gate-level runs                            24 of 24                 all
Translations a cycle, L2 slots a cycle,    2, 1, 4                  2, 1, 4
PTT hit latency (cycles)
=========================================  =======================  ======================

The project's own checks passed on the same layout::

    PASS utilization: 52.2% at the floorplan
    reset_x_check: PASS rtl ...: unknowns 0 ready_cycle 259
    reset_x_check: PASS netlist .../6_final.v: unknowns 0 ready_cycle 259
    scan_shift_check: PASS .../6_final.v: chains 16 shifts 847
    clock_report: PASS .../6_final.def: slow insertion 235.4 skew 47.0 ps, fast insertion 155.1 skew 30.0 ps
    share            1.9 %  limit 35 %

3 Notes
=======

The mutation figures are those of the bench of commit 74b3860. The bench of the next commit adds the
miss-queue order case of tb/README.rst, section 3.5, and the mutation check alone then caught 29 of
30 and 18 of 20; that bench was not part of this run. The survivors of this run were mutants 0 (the
reset of the miss queue's round-robin pointer, now caught by that case), 28 (dok in the PTT refill,
unused in the base revision), 92 and 105 (registers loaded in cycles in which nothing reads them).

Global routing of this layout ends with 5 tracks of overflow on single edges, which detailed routing
cleared (runs/ir-grid.rst, section 3). Every figure that rests on the SRAM views is an estimate,
because their timing and power views are typical only.
