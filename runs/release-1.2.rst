==============================================================================
Release 1.2 run: make signoff on a clean checkout of the four configurations
==============================================================================

1 Result
========

Release 1.2 is the build of commit 935e3fd. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean
clone of that commit beside the lock folder, with an empty build folder (a link to a new folder
under /var/cache) and an empty ``HOME`` (15 cores, 47 GB). It built the base revision, the ECO
revision on it, the metal revision on that and the 1.0 GHz grade from the RTL to GDS, ran the
project's own checks on each layout, wrote and checked the views of all four, and ran the sign-off
command on the four configurations in the background, at most three at once: the grade's run started
when the base's had ended. A clean CI run of an earlier commit shared the machine for the first 12
minutes. It ended after 3 h 14 min of wall time with ``40 passed, 0 failed`` (every step of section
2 and the four sign-off runs) and exit status 0. The four verdicts were::

    SIGNOFF PASS parsley_dtlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parsley_dtlb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parsley_dtlb_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parsley_dtlb_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The four DEFs are byte for byte those of the working builds (MD5 6a51711b..., 9bcbc319...,
c23633a6... and 68aa18f3...); the first three are also those of release 1.1, so its figures for them
stand. The group lines, figures and selected items of the four sign-off reports are in
``release-1.2/signoff-excerpts.txt`` (written by scripts/signoff_excerpts.py from the clone's build
folder). ``--record`` wrote the figures of the four configurations to ``runs/signoff.csv``, which is
committed from the clone. With three sign-off runs at once the machine's free memory fell to 16 GB
at its lowest (sampled every minute); no process was killed.

2 Steps
=======

The steps and their results are given in the following table.

=============================  ========================================================================
Step                           Result in the clone
=============================  ========================================================================
final                          base GDS written, global-route overflow 2 tracks, 0 router violations
check-floorplan                all targets met: 52.2% at the floorplan, 1.296:1, 9,848 scan flops
equiv                          placed netlist EQUIVALENT to the RTL
reset-check                    RTL at 1.176 ns: 0 unknowns, ready at cycle 259
reset-check-netlist            base final netlist at 1.176 ns: 0 unknowns, ready at cycle 259
scan-check                     base: 16 chains, 851 shifts, pass
clock-report                   base, slow: insertion 244.7 ps, skew 40.7 ps; fast: 162.1 ps, 28.3 ps
slvt-share                     base: 1.7% (limit 35%)
spare-check                    base: 840 spares, 0 faults
eco                            88 cells of edits proved in one round; 88 added and 8 removed by the
                               edits, 275 nets routed again, 0 router violations
eco-scan-check, -clock-report  ECO: 16 chains, 852 shifts; slow 244.9 ps, 40.6 ps
eco-slvt-share, -spare-check   ECO: 3.0%; 840 spares, 0 faults
eco-reset-check-netlist        ECO final netlist at 1.176 ns: 0 unknowns
metal                          edits EQUIVALENT (strict, register by register), both net-by-net
                               comparisons PASS
metal-scan-check, -clock-      metal: 16 chains, 852 shifts; slow 245.0 ps, 40.6 ps
report
metal-slvt-share, -spare-      metal: 3.0%; 840 spares, 0 faults
check, -reset-check-netlist
metal-paths                    the table of runs/metal.rst, section 5, figure for figure
grade                          grade GDS written, 1,183 pins fixed at the base's places, global-route
                               overflow 1 track, 0 router violations
grade-check-floorplan          all targets met: 52.4% at the floorplan, 9,848 scan flops
grade-equiv                    placed netlist EQUIVALENT to the RTL
grade-reset-check,             RTL and grade final netlist at 1.0 ns: 0 unknowns, ready at cycle 259
grade-reset-check-netlist
grade-scan-check               grade: 16 chains, 851 shifts, pass
grade-clock-report             grade, slow: insertion 234.1 ps, skew 39.6 ps; fast: 156.2 ps, 26.8 ps
grade-slvt-share               grade: 2.0%
grade-spare-check              grade: 840 spares, 0 faults
grade-paths                    PTT hit +348.8 and +314.9 ps, L1 hit +115.0 and +100.3 ps (floor 60)
views, views-eco,              11 checks passed each; each view's SDC gives its limits' periods and
views-metal, views-1ghz        bounds (1,176 ps, or 1,000 ps for the grade)
=============================  ========================================================================

3 Sign-off runs
===============

The main figures of the four sign-off runs are given in the following table (report.json of each
configuration in the clone; setup at SS, hold at FF, power at TT on the workload run).

=====================  ================  ================  ================  ==================
Figure                 parsley_dtlb      parsley_dtlb_eco  parsley_dtlb_     parsley_dtlb_1ghz
                                                           metal
=====================  ================  ================  ================  ==================
clk period             1.176 ns          1.176 ns          1.176 ns          1.0 ns
setup, func            +133.3 ps         +44.2 ps          +44.2 ps          +69.7 ps
setup, shift           +496.6 ps         +491.1 ps         +388.0 ps         +425.8 ps
hold, func and shift   +12.3 ps          +13.0 ps          +12.5 ps          +9.3 ps
static drop VDD, VSS   0.96%, 1.09%      0.96%, 1.09%      0.96%, 1.09%      1.23%, 1.17%
power                  72.7 mW           72.74 mW          72.75 mW          84.06 mW
line, branch coverage  99.2%, 98.5%      99.2%, 98.5%      99.2%, 98.5%      99.2%, 98.3%
mutants, control       29 of 30,         30 of 30,         30 of 30,         29 of 30,
                       18 of 20          18 of 20          18 of 20          18 of 20
cell area              8,384.2 um2       8,396.7 um2       8,396.7 um2       8,369.3 um2
frozen                 not applicable    0 changes         0 changes         pins: 0 changes
groups passed          28                29                29                29
wall time              61 min            114 min           181 min           69 min
=====================  ================  ================  ================  ==================

The grade's worst setup path at SS is inv_valid to u_maint.l1_inv_vpn[26], the port path that a
straight cut of the base's cycle would have left at about -23 ps (specification, section 16). Its
worst hold path is ls1_req_pc_hash[11] into u_pipe1.s1_pc_hash[11]. Its port registers lie within
7.2 ps of the mean clock arrival at SS (limit 50 ps), with no clock offset. Its power run is the
workload at 1.0 ns (``+period_ns=1.0``), which the power group compares with the mode's period.
The base, ECO and metal figures equal release 1.1's, as their layouts do. Each wall time runs from
the start of that sign-off run in the background, with up to three runs and the build steps sharing
the machine. Most of the metal run's time went into its bench and gate-level simulation builds.
