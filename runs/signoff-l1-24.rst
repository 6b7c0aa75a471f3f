..
   ----------------------------------------------------------------------------
   signoff-l1-24.rst   Whole sign-off of the routed 24-entry design
   ----------------------------------------------------------------------------

==================================================
Run signoff-l1-24: whole sign-off, both modes
==================================================

1 Run
=====

The routed layout of route-l1-24 was held to the whole sign-off command
(``signoff run signoff/parsley_dtlb.toml``) twice. The first run, on pass 5,
found four classes of fault. The fixes went into commit 3b7041a, the flow was
run again from synthesis to GDS in 3 minutes (pass 6), and the second run
took 33 minutes on that layout. The picture of pass 6 is in
``signoff-l1-24/``.

2 First run, pass 5
===================

The following lines are from the report of the first run.

::

    FAIL  structure    6 of 7 items passed
            fail unread_input: 160 unread inputs not listed ...: walk_rsp_line[110], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 3571 crossings with no [[crossing]] entry: presetn (asynchronous) ...
    FAIL  drc          3 of 4 items passed
            fail rule/M6.W.2: 118 of 'Max. vertical width of M6 : 640nm' at (87.78, 67.88) ...
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload,seed=1: ... fill notice for vpn dc0879d71 with no queued miss ...
    ERROR power        0 of 1 items passed
            error run: ... BENCH FAIL 40 errors, first: scan_out is not tied low

The causes and fixes were these.

* The 160 unread inputs are PTE bits 9:8 and 63:46 of the walk line, which no
  translation uses. They are listed under ``[[allow]]`` with that reason.
* The crossings of the two resets and of the APB handshake had no entries.
  They are listed with the reset, synchronizer and qualified schemes.
* Every M6 marker was the landing of the M5-to-M8 power via stack under a
  1.6 um M8 strap, 1.6 um tall where M6 allows 0.64 um. The stack is now held
  to four rows of cuts (``flow/pdn.tcl``).
* The bench judged outputs in the first cycles of a netlist run, before the
  first reset had reached every flop, and expected the scan outputs at 0,
  which the stitched chains drive. Both checks were taken out.

3 Second run, pass 6
====================

The verdict of the second run was SIGNOFF FAIL, with 26 groups passed and
mutants, ir and record failed. The following lines are from its report.

::

    PASS  slack        36 of 36 items passed, 320 s
    PASS  drc          3 of 3 items passed, 1100 s
    PASS  gatesim      24 of 24 items passed, 1043 s
    FAIL  mutants      1 of 2 items passed, 1220 s
            fail all: 80 % (at least 85), 24 of 30 caught
    FAIL  ir           0 of 2 items passed, 1389 s
            fail drop/VDD: 10.533 % (at most 3), 73.7 mV at u_pipe0.u_ptt_xlat.u_macro (181.54, 89.376)
            fail drop/VSS: 13.5 % (at most 3), 94.5 mV at u_pipe0.u_ptt_xlat.u_macro (181.54, 89.376)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for parsley_dtlb: run once with --record, and commit it

The main figures of the two runs are given in the following table.

=========================================  ===============  ===============
Figure                                     Pass 5           Pass 6
=========================================  ===============  ===============
Setup slack, func, SS (ps)                 +120.7           +151.0
Hold slack, FF (ps)                        +12.9            +11.7
Setup slack, shift, SS (ps)                +583.8           +565.1
Clock latency, SS (ps)                     198              206
Clock skew (ps)                            24               17
DRC markers outside the stock rules        118              0
Router violations                          0                0
Placed standard cells                      57,076           57,076
Power, workload, TT (mW)                   not run          104.1
Static drop, VDD and VSS                   not run          10.5%, 13.5%
Mutants caught, all and control            not run          24/30, 18/20
Lines and branches covered                 98.9%, 97.9%     98.9%, 97.9%
=========================================  ===============  ===============

4 Open items
============

The static drop is over the specification's 3% at the PTT register files on
the east edge. Of the 104.1 mW of the workload, 93.9 mW is macro power:
the kit's placeholder Liberty views give each 64x64 register file 3.7 mW of
internal power and each 256x64 about 0.9 mW, and the sign-off command adds the
specification's figures (1.0 mW and 1.5 mW) on top. The specification assumes
31.5 mW for all 22 macros. The drop at cells about 20 um from a feed point is
already about 47 mV, so the grid below M9 is also weak. Neither cause was
addressed in this run. The next attempt is a macro view without the
placeholder power and a denser M5 and M6 grid over the east band.

The mutation check caught 24 of 30 mutants over all modules, two fewer than
the bench did before its last changes, which moved the stimulus of the
invalidation cases. Each of the two survivors (19 and 21) broke the compare of
a single L1 or prefetch-buffer entry. The bench of commit 7a42b6f reaches
every entry in those cases, and the mutation check alone then caught 26 of 30
and 18 of 20 (tb/README.rst, section 7).

5 Make signoff from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean clone of commit
4bc7d52. It rebuilt the design from synthesis to GDS, ran the whole sign-off
and the project's own checks in 51 minutes 27 seconds of wall time, with
5.8 GB as the largest resident set of any one process (GNU time). The layout
was the same as that of the second run: the drop figures agreed to the
digit. The sign-off verdict was SIGNOFF FAIL with 27 groups passed, ir open
on its pending rows, and record failed only because its pending row had
nothing left to cover. Mutants passed (26 of 30 and 18 of 20 with the bench of
that commit). The run wrote ``runs/signoff.csv``, which is committed, and the
record row was taken out of the pending list, so the next whole run is
expected to end as SIGNOFF OPEN with ir as its only open item. Eight of the
nine make steps passed, the ninth being that sign-off verdict.

::

    SIGNOFF FAIL parsley_dtlb (not signed off): 27 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults
    8 passed, 1 failed

