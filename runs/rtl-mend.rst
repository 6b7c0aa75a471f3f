================================================================================
Run rtl-mend: three RTL defects mended, base and grade laid out again
================================================================================

1 Result
========

Three defects of the RTL that every configuration shares were mended in commits 6bc7892 and
d503ed9: neighbour PTEs that Sv48 makes invalid were prefetched and returned as translations, an
APB transfer that met a short ``rst_n`` could be performed after the reset (and a write could end
with ``apb_pslverr`` and still take effect), and the port readies were still 1 in the cycle in which
the logic took its reset. The base and the 1.0 GHz grade were built again from synthesis with
``make final`` and ``make grade`` in the working checkout, and each was signed off in a whole run of
its own (section 4). The ECO and metal revisions were not rebuilt: the ECO edits do not carry the
dirty-state update into the new base within the ECO's limits, and the metal edit script stops on
the new ECO netlist (sections 5 and 6). Both were rebuilt and signed off later in run eco-mend
(eco-mend.rst).

2 Defects and mends
===================

The causes and fixes are given in the following table.

=========================  ===========================================  ==============================================
Defect                     Cause                                        Fix
=========================  ===========================================  ==============================================
Unusable neighbour PTEs    the walker kept PTE[45:10] and [7:0] only    one usable bit per PTE, taken with the line
installed                  and called a PTE usable on V and (R or X)    from the whole PTE and the response size
                                                                        (interface section 3)
APB transfer across a      busy_reset fell once the synchronized        busy_reset is a four-phase exchange with the
short ``rst_n``            request was 0, also while a waiting          pclk flop reset_seen, a reset that comes
                           request had not yet crossed, so the clk      before its end is held over, and an ack
                           side performed it after its reset            raised before the reset is kept
Readies in the reset       the readies were cleared by the reset that   the two-flop synchronizer clears the readies,
cycle                      cleared the logic, one edge late             a third flop resets the logic one edge later,
                                                                        and the readies stay low while it is active
=========================  ===========================================  ==============================================

The last clause of the third fix (commit d503ed9) came from the bench: with the readies cleared by
the second stage alone, an ``rst_n`` across a single clk edge raised ``lsN_req_ready`` for one cycle
before the L2 initialization, and the murphi run and the 1-cycle cases of apb_reset failed::

    ERROR [cycle 13318] output activity while in reset or initialization
    ERROR [cycle 343] a ready is high 4 cycles after rst_n was released, before the L2 initialization

Such a pulse is below the minimum that interface section 9.1 now states, but the readies cost
nothing to hold.

3 Bench
=======

Three tests were added (tb/README.rst, sections 3.6 to 3.8 and 6). Each failed on the RTL before
the mends, run on its own in Verilator::

    ERROR [cycle 365] fill notice for vpn 000005551 without a walk and without a delivered translation
    ERROR [cycle 644] CTRL write, 1-cycle rst_n 0.00 cycles after the setup phase: ended normally and CTRL reads 00000005 after the initialization
    ERROR [cycle 611] reset_ready, 4-cycle rst_n 0.02 cycles after an edge: ls0, ls1, walk_rsp and inv readies 1101 in the cycle before the reset edge

The sign-off command takes at most twelve runs (its design group failed the first attempt of the
sign-off with ``bench/runs: 15 runs (at most 12)``), so the tests run after reset, inval and review
in those runs. On the RTL of d503ed9 all twelve runs of design.json and of grade/design.json pass in
Verilator. The ECO and metal benches were built and run only by CI and were not run by hand. The
reset check (scripts/README.rst, section 2) now ends with an APB read, which a copy of the RTL with
reset_seen held at 0 fails (``APB READ pready 1 pslverr 1 after 2 pclk cycles``).

4 Base and grade
================

Both layouts were built with the committed scripts, with no setting changed. The figures of the
layouts of d503ed9 are given in the following table against those of release 1.2. Sign-off figures
come from the whole runs of section 4.1 at commit e4b1f86, the others from the own checks in the
working checkout on the same layouts.

=============================  ==================  ==================  ==================  ==================
Figure                         Base, release 1.2   Base, d503ed9       Grade, release 1.2  Grade, d503ed9
=============================  ==================  ==================  ==================  ==================
Setup at SS (func)             +133.3 ps           +150.3 ps           +69.7 ps            +34.2 ps   
Hold at FF                     +12.3 ps            +12.4 ps            +9.3 ps             +12.5 ps  
Global-route overflow          2 tracks            1 track             1 track             1 track
PTT / L1 hit slack (worst)     not measured        +392.8 / +183.7 ps  +314.9 / +100.3 ps  +264.6 / +108.3 ps
Clock insertion, skew at SS    244.7 ps, 40.7 ps   229.3 ps, 43.0 ps   234.1 ps, 39.6 ps   246.3 ps, 38.3 ps
SLVT share                     1.7%                2.3%                2.0%                1.8%
Scan shifts (16 chains)        851                 852                 851                 852
Reset check (netlist)          0 unknowns          0 unknowns          0 unknowns          0 unknowns
Spare cells, faults            840, 0              840, 0              840, 0              840, 0
Placed cells                   58,266              58,152              58,285              58,749
=============================  ==================  ==================  ==================  ==================

The scan chains gained a shift with the third reset stage. The placed-cell counts of d503ed9 are
the DEF components less fill, taps, decaps and macros.

4.1 Sign-off
------------

The first whole runs of both, at commit cb1d823, failed the design group on ``bench/runs: 15 runs
(at most 12)``, and the three tests were folded into the twelve runs (commit cf5a2fd). The second,
at that commit, gave ``SIGNOFF PASS parsley_dtlb: 28 passed`` for the base and ``SIGNOFF FAIL
parsley_dtlb_1ghz (not signed off): 28 passed; failed: gatesim`` for the grade. Its gate-level
murphi run at 1.0 ns failed with two of the three random seeds of the routed netlist and one of the
synthesized one::

    ERROR [cycle 16488] more than 4 walks open
    ERROR [cycle 17669] APB read 0x030 (model: ptt 17+63, hits 324, miss 368, replay 219, walk 46, pfb <= 36) returned 0000002d

The RTL failed the same with the simulator's seed 5 at 1.0 ns, so the cause was in the bench. With
the third reset stage the logic takes ``rst_n`` one edge after the model's reset, and a walk request
that the walker took at that edge was counted after the reset as an open walk, answered as stale and
never closed. The model now counts such a request nowhere (commit e4b1f86), and the twelve runs of
both lists passed with seeds 1, 2, 3 and 5. The third runs, at commit e4b1f86, gave the following
verdicts, with the figures of the table above::

    SIGNOFF PASS parsley_dtlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parsley_dtlb_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both worst setup paths run from walk_rsp_line into the new usable bits of the line register
(u_walk.usable[4] for the base, usable[5] for the grade). The grade's is +34.2 ps against +69.7 ps
in release 1.2. Mutants were caught 29 of 30 and 17 of 20 in both, with survivors listed in
tb/README.rst, section 7. The group lines of both runs are in ``rtl-mend/signoff-excerpts.txt``.
The views of both (``make views``, ``make views-1ghz``) passed 11 of 11 checks each.

.. image:: rtl-mend/base_routed_small.png

The grade's routed layout is in ``rtl-mend/grade_routed_small.png``.

5 ECO revision
==============

``make eco`` carries the dirty-state update into the routed base by netlist edits proved by the
equivalence checker. On the new bases it did not stay within the ECO's limit of 150 added cells,
and its layout missed setup. The attempts are given in the following table, with figures of the
edit step and of the flow's extraction after the threshold swaps.

=====================================  ======  ==============  ===========  ============
Attempt                                Rounds  Edit cells      Layout       Setup (flow)
                                                               added
=====================================  ======  ==============  ===========  ============
base of 6bc7892, edits as released     2       589             854          not read
base of 6bc7892, loads put back        1       120             170          -120.9 ps
base of 6bc7892, plain low first       1       120             170          -120.9 ps
base of d503ed9, loop broken           2       666             967          -192.5 ps
=====================================  ======  ==============  ===========  ============

On the first base the roots of the change left 41 prefetch-buffer registers (valid, sample_valid,
usefulness) differing: the root that makes the buffer hit usable took every load of the base's
buffer-hit net, which synthesis shared with the free term (an L2 hit and a buffer hit), and the
checker's second round copied their logic. The edit step now puts such loads back on the old net
when fewer endpoints differ (commit 62d9b33), and one load did, so the edits proved in round 1. The
layout then missed setup on paths from the pipe 0 S2 VPN through the L1 compare and the new
hit-with-dok cells into the miss queue (worst u_pipe0.s2_vpn[22] to u_missq.ls_fill_fault, -107.7 ps
in a timing session on that layout), with 106 endpoints under the margin after eight rounds of
threshold swaps on cells that were mostly SLVT already. The pipe 1 L1 hit root was copied (47
cells), where that of pipe 0 took 2 to 3, and the 50 repair buffers took the count over 150. Trying
the unedited low cofactor first left the same figures and was not kept.

On the base of d503ed9 the first pass of roots closed a combinational loop through _24199_, and the
check stopped with a traceback. The edit step now gives back the load that closes it (commit
32a9323), but 41 buffer registers differ again with no load to mend them, and the second round
copies logic. Which base nets synthesis shares is a property of each netlist, so the edits as
written do not carry to a base synthesized again. The ECO sign-off was not run on either layout.

6 Metal revision
================

``make metal`` stops in its edit step on the ECO netlist of the first base::

    metal_edits: net _41033_ is driven by _76629_ (INVxp33_ASAP7_75t_L), not AND3

The script finds the CTRL write decode by its gates and stops on a netlist of another shape, as it
was written to. The decode now also reads the reset exchange, and synthesis built it as an inverted
OR tree. The script was not changed, because no ECO layout of the new base meets its limits.

7 Not run
=========

The four-state simulator was not run on the new bench. The ECO and metal sign-off runs, and their
own checks, were not run on the new layouts. The model's tightened replay, store-bit and address
rules have not been shown to fail on a broken RTL.
