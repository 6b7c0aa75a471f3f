==================================================================
Release 1.0: make signoff on a clean checkout of both revisions
==================================================================

1 Result
========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 421a688 with an empty
build folder, beside the lock folder, so that the lock check ran. It built the base revision from
the RTL to GDS, ran the sign-off command on ``signoff/parsley_dtlb.toml`` and the project's own
checks, carried the ECO revision into the routed base (``make eco``), ran the sign-off command on
``signoff/parsley_dtlb_eco.toml`` and the ECO's scan shift check, and wrote and checked the
hand-off views of both revisions. All 14 steps passed, in 1 h 43 min of wall time, with a largest
resident set of 8.2 GB (``/usr/bin/time -v``). Both sign-off runs gave SIGNOFF PASS::

    SIGNOFF PASS parsley_dtlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parsley_dtlb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

signoff/pending was empty. The release's figures went into runs/signoff.csv (``--record``); the
base revision's equal those of run signoff-base, and the ECO revision's replace those of run
eco-roots.

The clone's base DEF is byte for byte the one that ``make final`` had built in the working
checkout, and its ECO DEF and netlist are those of run eco-cofactor (same MD5). Its views' pin
files and port-timing reports are byte for byte those of the working checkout. The layout pictures
``signoff-base/routed_small.png`` and ``eco-cofactor/routed_small.png`` are equal to the pictures
that ``scripts/pictures.tcl`` drew from the clone's two DEFs, which were therefore not committed
again.

2 Steps
=======

==========================  ======================================================================
Step                        Result in the clone
==========================  ======================================================================
final                       base GDS written
signoff-run                 SIGNOFF PASS parsley_dtlb, 28 groups passed
check-floorplan             all targets met: 52.2% at the floorplan, 192.780 x 148.770 um (1.296:1)
equiv                       placed netlist EQUIVALENT to the RTL (checker's certificate accepted)
reset-check                 RTL: 0 unknowns, ready at cycle 259
reset-check-netlist         base final netlist: 0 unknowns, ready at cycle 259
scan-check                  base: 16 chains, 847 shifts, pass
clock-report                slow: insertion 235.4 ps, skew 47.0 ps; fast: 155.1 ps, 30.0 ps
slvt-share                  base: 1.9% (limit 35%)
eco                         88 cells by the edits in one proved round; 111 added, 8 removed,
                            0 moved, 1,286 swapped to SLVT, 263 nets rerouted, 0 router violations
signoff-run-eco             SIGNOFF PASS parsley_dtlb_eco, 29 groups passed
eco-scan-check              ECO: 16 chains, 849 shifts, pass
views                       base views: 11 checks passed
views-eco                   ECO views: 11 checks passed
==========================  ======================================================================

3 Sign-off of the base revision
===============================

Excerpt of the run's lines (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  slack        36 of 36 items passed, 371 s
    PASS  rtl          6 of 6 items passed, 418 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  equiv        6 of 6 items passed, 1078 s
    PASS  coverage     3 of 3 items passed, 1406 s
    PASS  routing      5 of 5 items passed, 1476 s
    PASS  bench        16 of 16 items passed, 1505 s
    PASS  gatesim      24 of 24 items passed, 1521 s
    PASS  drc          3 of 3 items passed, 1557 s
    PASS  mutants      2 of 2 items passed, 1639 s
            note: survivor 28 (all): rtl/dtlb_pipe.v:258: u_pipe0.l1_search stuck at 0 as the condition of 'if (l1_search) begin', in the logic of u_pipe0.s4_dok
            note: survivor 92 (control): rtl/dtlb_l2.v:460: u_l2.grant_maint stuck at 1 as the condition of 't2_set <= maint_set;', in the logic of u_l2.t2_set
            note: survivor 105 (control): rtl/dtlb_l2.v:630: the case match for 'if (mp_op_valid) begin' stuck at 1, in the logic of u_l2.op_vpn
    PASS  power        4 of 4 items passed, 1664 s
    PASS  ir           2 of 2 items passed, 1751 s
    PASS  clocks       16 of 16 items passed, 2169 s
    PASS  sdc          23 of 23 items passed, 2170 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS parsley_dtlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4 Sign-off of the ECO revision
==============================

Excerpt of the run's lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 310 s
            note: clock_tree: frozen.except allows 7 changes
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  slack        36 of 36 items passed, 388 s
    PASS  lvs          7 of 7 items passed, 536 s
    PASS  rtl          6 of 6 items passed, 1833 s
    PASS  clocks       16 of 16 items passed, 2054 s
    PASS  bench        16 of 16 items passed, 2386 s
    PASS  coverage     3 of 3 items passed, 2445 s
    PASS  routing      5 of 5 items passed, 2693 s
    PASS  drc          3 of 3 items passed, 2721 s
    PASS  gatesim      24 of 24 items passed, 3170 s
    PASS  power        4 of 4 items passed, 3256 s
    PASS  ir           2 of 2 items passed, 3333 s
    PASS  mutants      2 of 2 items passed, 3478 s
            note: survivor 92 (control): build/eco/src/rtl/dtlb_l2.v:473: u_l2.grant_maint stuck at 1 as the condition of 't2_set <= maint_set;', in the logic of u_l2.t2_set
            note: survivor 110 (control): build/eco/src/rtl/dtlb_l2.v:644: the case match for 'if (mp_op_valid) begin' stuck at 1, in the logic of u_l2.op_vpn
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS parsley_dtlb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Survivor 28 of the base's check (the enable of pipe 0's S4 dok register) is caught on the ECO revision,
as the ECO bench requires: the ECO's mutant check leaves no survivor among all 30.

5 Figures of both revisions
===========================

From the two runs' report.json files (sign-off 1.6d) and the own checks of section 2:

===============================  ===========================  ===========================
Figure                           Base                         ECO
===============================  ===========================  ===========================
Setup slack, func, SS            +179.1 ps                    +33.6 ps
Setup slack, shift, SS           +558.6 ps                    +556.9 ps
Hold slack, FF                   +10.2 ps                     +9.5 ps
Clock latency, skew (sign-off)   208.2 ps, 23.4 ps            208.3 ps, 23.8 ps
Port skew, clk, SS               7.4 ps                       7.5 ps
Clock slew                       29.2 ps                      29.4 ps
Static drop VDD, VSS             0.98%, 1.06%                 0.98%, 1.06%
Power (leakage)                  72.56 mW (2.94 mW)           72.61 mW (2.96 mW)
Placed cells                     56,394                       56,497
Standard-cell area               8,212.6 um2                  8,223.7 um2
Wire length                      509,934 um                   512,675 um
Registers                        9,792                        9,799
Cells added, removed, moved      (base)                       111, 8, 0; 1,286 resized
Router violations, DRC           0, 0 beyond stock            0, 0 beyond stock
Coverage, lines and branches     99.2%, 98.5%                 99.2%, 98.5%
Mutants, all and control         29 of 30, 18 of 20           30 of 30, 18 of 20
Bench goals                      2 per cycle, 4 cycles, 1     2 per cycle, 4 cycles, 1
Scan shift                       16 chains, 847 shifts        16 chains, 849 shifts
Views                            11 checks pass               11 checks pass
===============================  ===========================  ===========================

The bench goals are translations per cycle, the PTT hit latency and L2 lookups per cycle.

6 What the run does not cover
=============================

* The own clock report and SLVT share ran on the base only in this run's ``make signoff``. The
  commit after the release adds ``make eco-clock-report`` and ``make eco-slvt-share`` to it; the
  whole run of section 7 ran them on the ECO layout, which is byte for byte this run's.
* The figures that rest on the typical-only SRAM views are estimates (integration notes,
  section 10).

7 Second whole run, with the ECO's own clock and threshold checks
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran again on a clean clone of commit 94d0293 (the release
commit plus the two new ``make signoff`` steps and the documents) with an empty build folder and
an empty ``HOME``, beside the lock folder. All 16 steps passed, in 1 h 02 min 29 s of wall time on
this machine, with a largest resident set of 9.5 GB (``/usr/bin/time -v``). Excerpt of its log::

    SIGNOFF PASS parsley_dtlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parsley_dtlb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    [INFO FLW-0079] 111 added, 8 removed, 0 moved, 1286 resized, 263 nets rerouted
    scan_shift_check: PASS .../eco/6_final.v: chains 16 shifts 849
    clock_report: PASS .../base/6_final.def: slow insertion 235.4 skew 47.0 ps, fast insertion 155.1 skew 30.0 ps
    clock_report: PASS .../eco/6_final.def: slow insertion 235.5 skew 47.1 ps, fast insertion 155.2 skew 30.0 ps
    share            1.9 %  limit 35 %      (base: 1,090 SLVT of 56,394 cells)
    share            4.3 %  limit 35 %      (ECO: 2,427 SLVT of 56,497 cells)
    check_views: PASS .../views/base: 11 passed, 0 failed
    check_views: PASS .../views/eco: 11 passed, 0 failed
    16 passed, 0 failed

The figures that ``--record`` wrote left ``runs/signoff.csv`` unchanged, and the base and ECO DEFs
have the MD5 sums of this release run's (49b3626a... and bdeaef97...), so the pictures were not
drawn again. The wall time is shorter than section 1's with the same thread count (four); the
cause was not examined, and neither run recorded the machine's other load. The ECO's own clock and
threshold figures in the README come from this run.
