================================================================================
Run eco-mend: ECO and metal revisions rebuilt on the mended base
================================================================================

1 Result
========

The ECO revision (dirty-state update) and the metal revision (CTRL bit 4, ID 0x5044_0002) were
built again on the routed base of the mended RTL (run rtl-mend, commit d503ed9 and later, whose RTL
is unchanged since). ``make eco`` now carries the change into the frozen base database with 94 cells
of netlist edits, which the equivalence checker proves in the first round, and its layout step adds
134 cells, removes 1, moves none and meets setup on the flow's extraction. ``make metal`` then
rewires 26 spare cells of that layout in metal alone. Both were signed off in whole runs of their
own (section 4).

2 ECO edits
===========

Two rules of ``scripts/eco_edits.py`` did not fit the new base (runs/rtl-mend.rst, section 5), and a
third appeared with the first layout.

=================================  ===============================================  =============================================
Case on the new base               Cause                                            Change
=================================  ===============================================  =============================================
L1 served term of each pipe        the added term (no dirty-ok entry, under the     a root may join an input of the gate that
copied (110 and 15 cells)          L1 search enable) is carried by no single base   drives its low cofactor as an enable, which
                                   net, so no two-case form proved                  makes it one AO31 on base nets
41 prefetch-buffer registers       the buffer-hit root took every load of the       a root whose old value the patched netlist
differ after the roots             base's buffer-hit net, which synthesis shares    still carries into logic that only follows
                                   with the buffer's own free and use terms         roots is left out, and the take terms after it
                                                                                    become roots
Pipe 1 L1 path 122.8 ps short      a later root re-drove an input of the gate       such a load goes back on its old net where the
after the threshold swaps          under the L1 root's low cofactor, so the dirty   check finds no endpoint more differing
                                   term stood twice in series on the path
=================================  ===============================================  =============================================

The edits and the layouts of the attempts are given in the following table. Setup is the flow's
worst slack on its own extraction after the threshold swaps.

=====================================  ======  ==========  =============================  ============
Attempt (commit of the edit script)    Rounds  Edit cells  Layout: added, removed, moved  Setup (flow)
=====================================  ======  ==========  =============================  ============
as in run rtl-mend (a7fce95)           2       666         967, 437, not read             -192.5 ps
enable term, shared root left out      1       94          127, 1, 0                      -122.8 ps
(fca80fe)
and the load put back (e14ae5c)       1       94          134, 1, 0                      +12.2 ps
=====================================  ======  ==========  =============================  ============

The worst path of the second attempt, timed again on its extraction, ran from
``u_pipe1.s2_vpn[23]`` through the L1 compare and the dok select, an OA21 and an inverter of the
root on ``_20915_``, the base AND2 that drives ``_20916_``, and the AO31 of the root on ``_20916_``
into the miss queue (``u_missq.store[6]``, -86.0 ps there). The AO31 already makes the changed value
from the old ``_20916_``, so the first root's cells only lengthened the path::

    u_pipe1.s2_vpn[23]$_DFFE_PP_/QN   309.2
    _77101_/Y (AND5x1, dok select)    895.1
    eco_cell_129/Y (OA21x2)           983.8
    eco_cell_131/Y (INVx8)           1018.5
    _56654_/Y (AND2x4)               1062.6
    eco_cell_33/Y (AO31x2)           1093.0
    u_missq.store[6]$_SDFFE_PP0P_/D  1400.5   required 1314.5

With that load back on ``_20915_``, repair left -142.1 ps on global-route wires, and five rounds of
threshold swaps (822 cells to SLVT) closed the extracted layout at +12.2 ps. The hit paths of the
ECO layout (``make eco-paths``) have PTT +413.6 / +342.1 ps and L1 +91.7 / +114.1 ps in pipes 0 and
1, above the 60 ps floor.

3 Metal edits
=============

``scripts/metal_edits.py`` found the CTRL write decode by the shape of its gates and stopped on the
ECO netlist of the new base, where the decode also reads the reset exchange. It now finds each APB
term (CTRL write and hold, read start, reset, the CTRL and ID selects) by its function: every net
whose logic reads only the 17 APB request, handshake and reset registers is simulated on all their
values, and the term is taken from the nearest net that equals it. A term that no net carries is
built on a spare NAND2, and where that fails too the step stops with the term's name. Copies of the
netlist with the CTRL select cut, with the CTRL and ID selects swapped and with the ID select cut
each stopped the step without edits.

On the new ECO layout it used 26 spare cells of six clusters (31 in release 1.2), because the CTRL
and ID selects exist as single nets, and the equivalence checker proved the edited netlist equal to
the resynthesized metal RTL before the layout step. 48 nets were routed again (limit 56), and no
clock net changed.

4 Sign-off
==========

Each revision was signed off in a whole run of its own in the working checkout at commit e14ae5c
(``make signoff-run-eco`` and ``make signoff-run-metal`` with ``SIGNOFF_FLAGS=--record``), the two
at once and beside a bench check of another tree. Both passed::

    SIGNOFF PASS parsley_dtlb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parsley_dtlb_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their figures and those of the own checks on the same layouts are given in the following table
against the release 1.2 layouts, which were built on the RTL before the mends.

=============================  ==================  ==================  ==================  ==================
Figure                         ECO, release 1.2    ECO, eco-mend       Metal, release 1.2  Metal, eco-mend
=============================  ==================  ==================  ==================  ==================
Setup at SS (func)             +44.2 ps            +53.0 ps            +44.2 ps            +53.0 ps
Setup at SS (shift)            +491.1 ps           +518.2 ps           +388.0 ps           +468.0 ps
Hold at FF                     +13.0 ps            +12.2 ps            +12.5 ps            +12.2 ps
Cells added, removed, moved    122, 8, 0           134, 1, 0           0, 0, 0             0, 0, 0
Cells resized                  742                 822                 0                   0
Nets routed again              not counted         284 (flow)          56                  48
Static drop, VDD and VSS       0.96%, 1.09%        1.13%, 1.06%        0.96%, 1.09%        1.13%, 1.06%
Power (workload, TT)           72.74 mW            72.55 mW            72.75 mW            72.56 mW
Coverage, lines and branches   99.2%, 98.5%        99.2%, 98.5%        99.2%, 98.5%        99.2%, 98.5%
Mutants, all and control       30/30, 18/20        30/30, 19/20        30/30, 18/20        30/30, 19/20
Clock insertion, skew at SS    244.9 ps, 40.6 ps   229.4 ps, 43.0 ps   245.0 ps, 40.6 ps   229.5 ps, 43.0 ps
SLVT share                     3.0%                3.9%                3.0%                3.9%
Scan shifts (16 chains)        852                 854                 852                 854
Reset check (netlist)          0 unknowns          0 unknowns          0 unknowns          0 unknowns
Spare cells, faults            840, 0              840, 0              840, 0              840, 0
Views (make views-eco, -metal) 11 of 11            11 of 11            11 of 11            11 of 11
=============================  ==================  ==================  ==================  ==================

The worst setup path of both runs goes from ``u_pipe0.s2_asid[14]`` through the L1 compare into
``u_missq.ls_fill_vpn[31]``. The only control survivor of both is mutant 93 (``t2_set`` loaded from
``maint_set``), which tb/README.rst, section 7, explains. The metal revision's own path report
(``make metal-paths``) gives at least +165.8 ps of setup and +26.8 ps of hold on the paths of the
change. The group lines of both runs are in ``eco-mend/signoff-excerpts.txt``, and the routed
layouts are drawn in ``eco-mend/eco_routed_small.png`` (``scripts/pictures.tcl``) and
``eco-mend/metal_routed_small.png`` (``scripts/metal_picture.tcl``, the rerouted nets and used
spares marked).

.. image:: eco-mend/eco_routed_small.png

5 Not run
=========

The ECO and metal benches ran only inside their sign-off runs, with the bench of commit e14ae5c;
the later bench changes (tb/README.rst, sections 6 and 7) reached them only through CI. No
clean-checkout ``make signoff`` was made. The port timing of the ECO and metal views was not
tabulated again (doc/integration.rst, section 5.2, holds release 1.1's).
