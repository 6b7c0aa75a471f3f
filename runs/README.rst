..
   ----------------------------------------------------------------------------
   README.rst   Record of the layout runs of parsley_dtlb
   ----------------------------------------------------------------------------

===========================
Parsley-DTLB layout runs
===========================

1 Runs
======

Every run below was made from the committed RTL at the slow corner (SS,
0.63 V, 100 C) with the functional constraints, on the designed floorplan.
The following table gives the stage that each run reached and its figures.
Timing is at global placement with ideal clocks and estimated wires, with
the derates and uncertainty of the constraints, so hold is only an
indication. Overflow is that of global placement, and for the gp-l1-32 runs also
that of a trial global route made by hand. Area is the standard-cell area at global
placement, scan flops and clock gates in. The die is 197.316 um x 152.280 um
(30,047 um2) in every run but the trial and gp-l1-24, which stands on the
fixed outline of 192.780 um x 148.770 um (28,680 um2).

=====================  ================  ========  ========  ========  =========================  =======  ===========
Run                    Stage reached     WNS (ps)  TNS (ps)  Hold      Overflow                   DRC      Area (um2)
=====================  ================  ========  ========  ========  =========================  =======  ===========
fp-l1-32-trial         floorplan         not run   not run   not run   not run                    not run  8,009
synth-l1-sweep, 24     global placement  +119.2    0.0       +10.5     0.099                      not run  7,692
synth-l1-sweep, 40     global placement  +35.4     0.0       +10.4     0.100                      not run  9,279
synth-l1-sweep, 48     global placement  +46.3     0.0       +10.6     0.099                      not run  10,003
gp-l1-32               global placement  -28.1     -28.1     +10.5     0.099; trial route 181     not run  8,420
                                                                       tracks on 175 edges
gp-l1-32-gap6          global placement  +62.5     0.0       +10.5     0.099; trial route 299     not run  8,427
                                                                       tracks on 294 edges
gp-l1-32-gap8          global placement  +96.8     0.0       +10.5     0.098; trial route 235     not run  8,422
                                                                       tracks on 228 edges
gp-l1-24               global placement  +72.5     0.0       +10.4     0.0999                     not run  7,699
route-l1-24, pass 1    detailed route    +167.8    0.0       +15.0     38 tracks on 38 edges      5        not taken
route-l1-24, pass 2    GDS               +121.9    0.0       +1.8      75 tracks on 73 edges      0        8,596
route-l1-24, pass 3    GDS               +159.1    0.0       +6.7      13 tracks on 13 edges      0        8,553
route-l1-24, pass 4    GDS               +160.0    0.0       +11.5     5 tracks on 5 edges        0        8,208
route-l1-24, pass 5    GDS               +120.7    0.0       +12.9     11 tracks on 11 edges      0        8,202
signoff-l1-24, pass 6  whole sign-off    +151.0    0.0       +11.7     3 tracks on 3 edges        0        8,219
make signoff, clean    whole sign-off    +151.0    0.0       +11.7     3 tracks on 3 edges        0        8,219
ir-grid                power, ir, slack  +179.1    0.0       +10.2     5 tracks on 5 edges        0        not taken
signoff-base, clean    whole sign-off    +179.1    0.0       +10.2     5 tracks on 5 edges        0        8,213
eco                    ECO route         +30.5     0.0       +10.0     not taken                  518      not taken
eco-roots              whole sign-off    -141.3    -37,700   +10.6     not taken                  0        8,270
eco-cofactor           sign-off groups   +33.6     0.0       +9.5      not taken                  0        8,224
release-1.0, base      whole sign-off    +179.1    0.0       +10.2     5 tracks on 5 edges        0        8,213
release-1.0, ECO       whole sign-off    +33.6     0.0       +9.5      not taken                  0        8,224
release-1.0 rerun,     whole sign-off    +179.1    0.0       +10.2     5 tracks on 5 edges        0        8,213
94d0293, base
release-1.0 rerun,     whole sign-off    +33.6     0.0       +9.5      not taken                  0        8,224
94d0293, ECO
spares, base           whole sign-off    +133.3    0.0       +12.3     2 tracks on 2 edges        0        8,384
spares, ECO            sign-off groups   +44.2     0.0       +13.0     not taken                  0        not taken
metal                  sign-off groups   +44.2     0.0       +12.5     not taken                  0        not taken
release-1.1, base      whole sign-off    +133.3    0.0       +12.3     2 tracks on 2 edges        0        8,384
release-1.1, ECO       whole sign-off    +44.2     0.0       +13.0     not taken                  0        8,397
release-1.1, metal     whole sign-off    +44.2     0.0       +12.5     not taken                  0        8,397
grade, attempt 1       sign-off groups   +60.7     0.0       +11.6     2 tracks on 2 edges        0        not taken
grade, attempt 2       sign-off groups   +59.3     0.0       +11.5     1 track on 1 edge          0        not taken
grade, attempt 3       whole sign-off    +60.2     0.0       +11.4     2 tracks on 2 edges        0        8,364
grade, attempt 4       sign-off groups   +69.7     0.0       +9.3      1 track on 1 edge          0        not taken
release-1.2, base      whole sign-off    +133.3    0.0       +12.3     2 tracks on 2 edges        0        8,384
release-1.2, ECO       whole sign-off    +44.2     0.0       +13.0     not taken                  0        8,397
release-1.2, metal     whole sign-off    +44.2     0.0       +12.5     not taken                  0        8,397
release-1.2, grade     whole sign-off    +69.7     0.0       +9.3      1 track on 1 edge          0        8,369
rtl-mend, ECO 6bc7892  ECO layout        -120.9    not run   not run   not taken                  not run  not taken
rtl-mend, ECO d503ed9  ECO layout        -192.5    not run   not run   not taken                  not run  not taken
rtl-mend, base         whole sign-off    +150.3    0.0       +12.4     1 track on 1 edge          0        8,370
rtl-mend, grade        whole sign-off    +34.2     0.0       +12.5     1 track on 1 edge          0        8,419
eco-mend, ECO fca80fe  ECO layout        -122.8    not run   not run   not taken                  not run  not taken
eco-mend, ECO          whole sign-off    +53.0     0.0       +12.2     not taken                  0        8,385
eco-mend, metal        whole sign-off    +53.0     0.0       +12.2     not taken                  0        8,385
=====================  ================  ========  ========  ========  =========================  =======  ===========

The trial run fp-l1-32-trial stood on the plan's outline of 191.214 um x
147.690 um and only measured the netlist, so its area is that at the
floorplan.

The route-l1-24 rows differ from the others. Their timing is that after
repair at both corners (SS and FF) with propagated clocks. Pass 1 gives the
flow's figures at global route, and passes 2 to 5 give sign-off's on
extracted wires in the functional mode, setup at the slow corner and hold at
the fast one. Overflow is that at the end of global route, DRC the router's
count after detailed routing, and area the standard-cell area of the routed
layout without fill and taps. Pass 1 ended after detailed routing, before
the macro spacing was mended (route-l1-24.rst, section 2.3). Pass 5 is the
layout that ``make final`` built before the power via stack was mended. Pass 6
is the layout of the current commit, and its figures are those of the whole
sign-off run (signoff-l1-24.rst).

The rows from eco on give sign-off's figures on extracted wires (setup at SS in the functional
mode, hold at FF), except run eco's, whose record says how it was timed. DRC is the router's
count, overflow that at the end of global routing ('not taken' where the run did not record
it), and area the standard-cell area that sign-off's placement group reports. The release
rows come from ``make signoff`` on a clean clone of commit 421a688 (``release-1.0.rst``), the
rerun rows from the same on a clean clone of commit 94d0293 (same record, section 7). The spares
base row is the whole sign-off of the first release 1.1 clone (commit e010213), the spares ECO row
its ECO sign-off groups up to rtl, and the metal row the ``--only`` groups of ``metal.rst``.
The release-1.1 rows are the three whole sign-off runs of ``make signoff`` on a clean clone of
commit 2421143 (``release-1.1.rst``). The grade rows are the 1.0 GHz grade's attempts of
``grade.rst``, made in the working checkout at 1.0 ns with the grade's constraints. The
release-1.2 rows are the four whole sign-off runs of ``make signoff`` on a clean clone of commit
935e3fd (``release-1.2.rst``). The rtl-mend ECO rows give the flow's setup on its own extraction
after the threshold swaps of ``make eco`` on the two bases of that record, and its base and grade
rows the whole sign-off runs in the working checkout (``rtl-mend.rst``). The eco-mend rows are
the flow's setup of the second ECO attempt of ``eco-mend.rst`` and the whole sign-off runs of the
ECO and metal revisions on the mended base in the working checkout at commit e14ae5c.

2 Size parameter
================

``L1_ENTRIES`` is set to the value whose cell count comes nearest 50,000.
The following table gives the counts of every value tried, from
``synth-l1-sweep.rst``: synthesis cells with the 22 macros, and standard
cells at global placement without macros and taps.

==========  ================  ==================
L1_ENTRIES  Synthesis cells   Placed cells
==========  ================  ==================
24          45,362            51,326
32          50,315            56,651
40          54,972            63,328
48          59,605            68,206
==========  ================  ==================

The synthesis count puts 32 nearest and the placed count 24. The
specification counts placed cells, so ``L1_ENTRIES`` is 24 from run gp-l1-24
on, and the outline is fixed from that netlist.

3 Records
=========

Each run that decided something has a record of its own:

* ``synth-l1-sweep.rst`` gives the cell counts of 24 to 48 entries.
* ``fp-l1-32-trial.rst`` fixes the outline from the cell area that enters
  placement.
* ``gp-l1-32.rst`` is the placement of the 32-entry design on the designed
  floorplan, with its timing, congestion and checks. Its pictures are in
  ``gp-l1-32/``.
* ``gp-l1-24.rst`` sets 24 entries and places them on the fixed outline.
  Its pictures are in ``gp-l1-24/``.
* ``signoff-l1-24.rst`` is the whole sign-off of the routed design, with its
  faults, fixes and open items. Its picture is in ``signoff-l1-24/``.
* ``gp-l1-32-state-gap.rst`` keeps the 4 um gap before the state macro's
  pins after two wider ones.
* ``ir-grid.rst`` feeds the grid over the block pins, sizes it for the
  register files and reworks the floorplan where global routing overflowed,
  on the layout of commit 44e0ca5. Its picture is in ``ir-grid/``.
* ``signoff-base.rst`` is the whole sign-off of the base revision from a
  clean clone of commit 74b3860, which passed. Its picture is in
  ``signoff-base/``.
* ``cts-trunk-trials.rst`` compares hand trunks with the tree builder's own
  tree and decides the clock tree.
* ``route-l1-24.rst`` takes the 24-entry design from scan stitching to the
  GDS, with the fixes of legalization, macro pin access, macro spacing, M6
  congestion, the pclk chain's port timing, port buffers and the scan order.
  Its picture is in ``route-l1-24/``.
* ``views-base.rst`` makes and checks the hand-off views of the routed base
  revision.
* ``eco.rst`` carries the ECO revision into the routed base by netlist edits
  (``make eco``). Its timing is sign-off's on extracted wires, and the run
  does not carry the change (its equivalence check fails).
* ``eco-roots.rst`` carries it again with edits at the roots of the change,
  each round proved by the equivalence checker, and runs the ECO revision's
  whole sign-off: SIGNOFF OPEN, with setup (-141 ps) and the added-cell goal
  (1,245 against 150) open. Its picture is in ``eco-roots/``.
* ``eco-cofactor.rst`` carries it a third time, with 88 cells of edits proved
  in one round, and swaps the cells of the paths that still miss to SLVT on
  the routed layout: 111 cells added, setup +33.6 ps at sign-off. Its picture
  is in ``eco-cofactor/``.
* ``release-1.0.rst`` is ``make signoff`` on a clean clone of commit 421a688:
  both revisions built to GDS, both sign-off runs SIGNOFF PASS, the own
  checks and the views of both passed. Its section 7 records the same on
  commit 94d0293, with the ECO's own clock report and SLVT share added.
* ``spares.rst`` builds the base again with 56 clusters of spare cells and a
  longer density screen east of the 256x128 (global-route overflow 2 tracks),
  and the ECO revision on it. Its pictures are in ``spares/``, the clusters
  marked in ``spares.png``.
* ``metal.rst`` makes the metal revision on 31 spare cells of the routed
  ECO revision: edits proved before layout, 56 nets routed with every other
  net held, no cell changed. Its picture is in ``metal/``.
* ``release-1.1.rst`` is ``make signoff`` on a clean clone of commit 2421143:
  the three revisions built to GDS, the own checks and the views of each
  passed, and all three sign-off runs SIGNOFF PASS. Excerpts of the sign-off
  output are in ``release-1.1/signoff-excerpts.txt``. Its section 4 records
  the two earlier clones (commits e010213 and 8b7f655): a slew miss in the
  metal revision, and sign-off runs stopped by the out-of-memory killer.
* ``grade.rst`` builds the 1.0 GHz grade: the released base and the grade's
  placement timed at 1.0 ns by path class (``grade/trial-classes.txt``),
  four attempts (scan-enable slew, pins at the released places), the
  overflow trials and the final layout. Its picture is in ``grade/``.
* ``release-1.2.rst`` is ``make signoff`` on a clean clone of commit 935e3fd:
  the four configurations built to GDS, the own checks and the views of each
  passed, and all four sign-off runs SIGNOFF PASS. Excerpts are in
  ``release-1.2/signoff-excerpts.txt``.
* ``rtl-mend.rst`` lays the base and the grade out again on the RTL with the
  three mends (PTE validity, APB transfers across a short reset, readies in
  the reset cycle), signs both off, and records the ECO attempts on the new
  base and the metal edit step's stop. Its pictures and sign-off excerpts
  are in ``rtl-mend/``.
* ``eco-mend.rst`` carries the ECO and metal revisions into the mended base:
  the ECO edit rules that the new base needed, the L1 path that the first
  layout missed, the metal terms found by their function, and the two
  sign-off runs. Its pictures and sign-off excerpts are in ``eco-mend/``.

4 Reproduction
==============

The stages run from the top-level ``Makefile``: ``make synth``, ``make
floorplan``, ``make place``, ``make check-floorplan`` and ``make equiv``,
then ``make resize``, ``cts``, ``grt``, ``route`` and ``final``, with ``make
scan-check``, ``clock-report`` and ``slvt-share`` on the final layout,
with ``make outline`` to derive the outline from the floorplan's netlist and
``L1_ENTRIES=N`` for another size. A stage runs again only when the content
of one of its inputs changes. The pictures of a run come from
``scripts/pictures.tcl`` on the placed DEF
(``build/layout/results/asap7/parsley_dtlb/base/3_3_place_gp.def``), run by
OpenROAD without a window; ``tools/README.rst`` names the tool of each step.
