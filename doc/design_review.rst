==============================
Parsley-DTLB design review
==============================

1 Findings on the plan
======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below was fixed in the plan before the RTL was written. The tests named in the last
column are runs of the top-level bench (tb/README.rst), Murphi models (model/murphi/README.rst) and
layout runs (runs/README.rst). The findings are listed in the following table.

====  ====================================================  ========  ===================================================  ===============================
No.   Failing case                                          Severity  Fix                                                  Covered by
====  ====================================================  ========  ===================================================  ===============================
R1    A lookup in S3 hits L1 entry e while a context        high      Refills in flight when the PTT is cleared are        bench test=ptt, pipeline model
      switch clears the PTT. Its S4 refill then writes a              dropped (no-refill flag from S1 to S4), and so is
      valid old-ASID entry, which a process of the new                one whose L1 entry is replaced or invalidated in
      ASID hits.                                                      its S3 or S4 cycle.
R2    A refill writes PTT index i at the edge where a       high      S1 compares its read index with the same pipe's S4   bench test=ptt, pipeline model
      younger lookup latches read address i. The macro                write index and forces a PTT miss on a match.
      returns the old word while the valid flop is set.
R3    After rst_n the L2, state and counter macros hold     high      After reset the L2 initialization writes every tag   bench test=reset, four-state
      random words. A random tag word with valid and                  word invalid and every state and counter word to     reset check
      global set gives a false hit, and in four-state                 its initial value. Ready stays low until it is
      simulation the walk request goes unknown.                       done.
R4    (a) A miss that searched the L1 one cycle before      high      Fills update in place (L1 by VPN and ASID, L2 into   bench test=missq, test=dirty,
      its page's fill opens a second entry. (b) With the              the way that its lookup hit). The notice follows     test=random, pipeline model
      late change the dirty refill goes to another L1                 the last merged miss answer, and a later miss opens
      entry while the clean copy stays. (c) A PFB hit                 a new entry. A PFB hit fills the L2 only when the
      fills the L2 although the L2 hit in the same slot.              L2 missed.
R5    The APB toggle handshake makes a write on a reset     high      Four-phase handshake resting at 0. Each side         bench test=regs, test=reset,
      of either side alone, or repeats the last one.                  ignores the other's line after its reset until it    test=apb_reset, message model
                                                                      reads 0. The clk reset state is held until the
                                                                      slave has seen it, and makes the slave answer
                                                                      with apb_pslverr.
R6    After rst_n with four walks open, the in-order        high      Responses echo VPN and ASID, and one that matches    bench test=reset,
      responses to the old requests are taken as the new              no open request is dropped. Every ready falls one    test=reset_ready, message
      request's line. Ready rising during the reset                   edge before the logic takes the synchronized reset   model
      accepts a lookup that is never answered.                        and stays low until it and the L2 initialization
                                                                      end.
R7    With the macros counted inside the 52%, the outline   high      Utilization is the cell area over the core area      floorplan script, placed run
      gives macros 35% instead of about half, and the                 that the macros leave. The 256x128 stands upright    (runs/README.rst)
      84 um 256x128 cannot lie in the 61 um band.                     across the north row and the band.
R8    Four misses to one set read the same state word       medium    Set words with an update pending are kept in flops   bench test=missq, test=lru,
      and pick one victim. A buffered hit update written              and updated on every write to their set. Victims     test=random, workload figure
      later undoes a fill.                                            and words are built from these copies. Training      l2_slots_per_cycle
                                                                      uses idle slots.
R9    A page that always hits the PTT is never touched in   medium    A PTT hit touches its linked L1 entry's recency in   bench test=ptt
      the L1, so the L1 evicts it and clears its PTT                  S3.
      entries, repeatedly.
R10   An invalidation by VA indexed like a lookup misses    high      While the L2 may hold a 2 MB entry, invalidation by  bench test=inval
      a copy of a 2 MB page in another set.                           VA searches every set.
R11   North-row tag macros in R0 put their clock pins at    medium    The north row is placed in MX or R180 with clock     floorplan script, placed run
      the die's north edge, 355 to 392 ps from the clock              pins toward the band, and the insertion budget is
      pin with OCV.                                                   derived from the farthest clock pin.
R12   Back-pressure on the lookup ports loses the pairing   high      Lookups are always accepted and always answer in     bench test=missq, workload
      of base and address and breaks the four-cycle hit               S4. A miss that finds the queue full answers with    figure ptt_hit_latency
      bound.                                                          replay and gets no notice.
====  ====================================================  ========  ===================================================  ===============================

2 Second review
===============

A second reading of the plan and the requirements gave the cases in the following table. Nothing was
run for the review itself. Each case held for the plan, and each fix is now part of the
specification and the RTL.

====  ====================================================  ========  ===================================================  ===============================
No.   Failing case                                          Severity  Fix                                                  Covered by
====  ====================================================  ========  ===================================================  ===============================
C1    With the late change on, a store to a clean page      high      The stored bit is dok = D or not W, so only a clean  bench test=dirty, message model
      that is not writable either replays for ever or, if             writable page forces a miss. A store to a
      the walker faults it, makes a load that merged with             read-only page hits and gets the attributes that
      it fault too.                                                   raise its fault. walk_rsp_fault never reports a
                                                                      missing write permission.
C2    A count of 2 MB L2 entries reaches zero while one     high      A flag replaces the count. Every 2 MB fill sets it,  bench test=inval, test=pfb
      is still valid, because a fill cannot read the                  and only the end of an invalidate-all, or of a
      entry that it evicts and its lookup may have seen an            full search that found no 2 MB entry with no 2 MB
      entry that another fill replaced. An invalidation               fill during it, clears it.
      by VA then probes one set only.
C3    A reset of five clk cycles between two pclk edges     medium    The exported clk reset state stays set after the     bench test=regs, test=reset,
      during an APB access is never seen by the pclk side,            reset until the clk side has seen the request line   message model
      so the access waits for ever.                                   at 0. The slave then ends the access with an error
                                                                      and withdraws the request.
====  ====================================================  ========  ===================================================  ===============================

C1 and part (b) of R4 concern the dirty-state update, which only the ECO revision builds (interface,
section 12). The runs named for them check the base revision, where the update is absent. In the ECO
revision's bench (eco/tb.patch, runs of eco/design.json), eco_on stores to a clean read-only page
and requires a hit (C1), and eco_l2 requires that the dirty refill of a page held clean by the L2
keeps one way (R4, part b).

3 Findings after the RTL freeze
===============================

The cases in the following table were raised after the RTL freeze (Parsley-DTLB specification,
section 1). C4 and C6 are the reason for the two RTL changes since the freeze. C5 records where the
RTL departs from the plan, and changed no RTL.

====  ====================================================  ========  ===================================================  ===============================
No.   Failing case                                          Severity  Fix                                                  Covered by
====  ====================================================  ========  ===================================================  ===============================
C4    Under ASID 1 a squashed speculative load leaves a     high      Every notice carries the ASID of its miss-queue      bench test=review
      walk of page P open, where P is unmapped. After a               entry on the new output ls_fill_asid, in the cycle
      switch to ASID 2, where P is mapped, a load of P                of ls_fill_valid. The load/store unit must match
      opens a second entry. The first walk faults, and                VPN and ASID before it replays or faults an access
      its notice, which has no ASID, makes the waiting                (interface, sections 2.1, 5 and 7.3).
      ASID 2 load take a page fault.
C5    The plan drops a PTT refill that was in flight        low       Each lookup carries a no-refill flag from S1 to S4.  bench test=ptt, test=murphi,
      across a context switch or an invalidation by an                A PTT flush or an invalidation commit in any of      test=review, pipeline model
      epoch bit, which the RTL does not have.                         these cycles sets it, and so does an S4 write of
                                                                      the same index at the S1 read edge. S3 refills only
                                                                      with the flag and the event of its cycle clear, and
                                                                      an event in the S4 cycle leaves the written entry
                                                                      invalid. Two events in one flight cannot cancel, as
                                                                      two toggles of one epoch bit would.
C6    A walk of page P, ASID 0 is open at rst_n and         high      New input walk_idle. After a reset no walk request   bench test=review
      outlasts the L2 initialization. A new lookup of P               is sent until walk_idle has been sampled at 1, and
      misses and sends a new request. The old response                responses accepted before then find no open request
      arrives first, matches it by VPN and ASID and is                and are dropped (interface, sections 2.2, 6 and
      installed, and the correct response is dropped.                 9.1).
====  ====================================================  ========  ===================================================  ===============================

4 Review of the spare-cell and metal-only plan
==============================================

The plan for the spare cells and the metal revision (specification, section 14, and interface,
section 13) was reviewed before it was built. The cases are given in the following table.

====  ====================================================  ========  ===================================================  ===============================
No.   Failing case                                          Severity  Fix                                                  Covered by
====  ====================================================  ========  ===================================================  ===============================
S1    A spare flop with every input tied has its SE on a    high      Spare flops are scan flops with SE on scan_en, the   ``make spare-check``,
      tie cell, which the floorplan check fails. One hung             clock from the clk port, stitched into clk chains    ``eco-spare-check`` and
      on the nearest leaf may sit behind an L1 or miss-               from the start, only D tied, placed FIRM; the tree   ``metal-spare-check``,
      queue clock gate, or on pclk, where a CTRL bit                  builder hangs them on ungated clk leaves. No         ``make scan-check``,
      cannot live without changing the frozen tree. A                 don't-touch on any spare cell.                       ``check-floorplan``
      don't-touch spare stops the tree builder.
S2    A PTT hit and an L1 hit return the same page and      high      A bypassed store that the L1 answers counts in       bench metal tests, planted
      attributes in the same cycle, so a bypass stuck at              CNT_L1_HIT. The directed runs check both hit         stuck-at faults of the bypass
      0 passes every run that checks responses alone.                 counters exactly after settled traffic.              on each pipe (tb/README.rst,
                                                                                                                           section 9)
S3    With bypassed stores refilling like any PTT miss, a   high      A bypassed store neither hits nor refills the PTT.   bench metal tests (later loads
      store's refill of index I meets a load's read of I              Load responses are unchanged, and the interface      of bases that only stores
      at the same edge, which the refill rule turns into              says which loads hit the PTT can differ (sections    touched)
      a PTT miss where the ECO revision hits.                         4.4, 10 and 13).
S4    The proof pairs registers by name, the                medium    The spare flops keep their names in the layout.      ``make metal`` proof with the
      resynthesized netlist names the RTL's register, and             The proof renames them in its own copy by the name   name map (runs/metal.rst),
      a renamed spare counts as one cell removed and one              map that the run record gives.                       goals cells_added, _removed
      added.                                                                                                               at 0
S5    The new register's net runs from the APB slave to     medium    Only the edited nets are routed, every other net     ``make metal`` net-by-net
      both pipes, and a full incremental route moves                  held as special wiring; the step fails if any other  comparison, goal
      neighbouring wires and the clock trunk, which a                 net's wiring differs, and a clock net is never       nets_rerouted, hold of the
      check of tree cells and places does not see. Hold at            listed. Hold at FF is reported on the changed        changed paths (runs/metal.rst)
      FF is +9.5 ps in the ECO revision.                              paths.
====  ====================================================  ========  ===================================================  ===============================

5 Review of the 1.0 GHz grade plan
==================================

The plan for the 1.0 GHz grade of the base revision (specification, section 16) was reviewed before
its layout was built. The cases are given in the following table.

====  ====================================================  ========  ===================================================  ===============================
No.   Failing case                                          Severity  Fix                                                  Covered by
====  ====================================================  ========  ===================================================  ===============================
G1    Only the sign-off run could set a period variable     high      Both grades share one SDC body per mode, and each    ``make views-1ghz`` (sdc check
      in the SDC. Synthesis, repair after the tree, the               grade has an entry file per mode that sets the core  against the grade's limits),
      port-timing reports, the timing models and the                  period and the crossing bound. Every step of the     seen to fail on the grade's
      views' SDC read the functional SDC as it is, so the             grade reads its entry. The views check compares the  views built with the 850 MHz
      grade would be built at 1.176 ns and its hand-off               period and bound of each view's SDC with the         SDC; base DEF byte-identical
      would report inv_valid at +153 ps where it has                  revision's limits. The base's constraints stay       after the split
      about -23 ps.                                                   equal in effect.                                     (runs/grade.rst, section 2)
G2    The 60 ps kept at SS on the PTT and L1 hit logic      medium    The grade keeps at least 60 ps there, reported by    ``make grade-paths``, which
      for a late change falls to about +36 and +22 ps on              a path script that fails below the floor.            fails below 60 ps (seen to
      the L1 hit paths with a straight 176 ps cut.                                                                         fail at a floor of 1000 ps)
G3    Port registers are held within 5% of the period       medium    No clock offset on a port register. Port paths       sign-off ``clocks`` (port
      (50 ps) of the mean arrival, and their hold at FF               close by placement and sizing. Offsets are allowed   register skew) and ``slack``
      is small (east S0 +12 ps, inv_valid's flop                      only on internal sinks and macro clock pins.         (hold at FF) of the grade;
      +19 ps), so delaying them costs hold.                                                                                the layout uses no offset
G4    The worst path at 850 MHz (event_walk to              medium    The trial adds a class of other flop-to-flop paths   ``make grade-trial``
      count[4][31], +133 ps) is in none of the listed                 (statistics counters, miss queue, L2 control and     (specification, section 16.2)
      classes, and the released netlist was synthesized               the rest), and no RTL change is made before a
      for 1.176 ns, so its paths could call for a                     layout synthesized and placed at 1.0 ns shows a
      retiming that resynthesis makes needless.                       path that cannot close.
G5    The reset X check's bench fixes the clk period at     low       The check takes the period as a plusarg and fails    ``make grade-reset-check`` and
      1.176 ns, so a run for the grade simulates the                  without it. The grade's run uses 1.0 ns, and the     ``grade-reset-check-netlist``
      850 MHz clock ratio to pclk.                                    result line names the period.
====  ====================================================  ========  ===================================================  ===============================
