==============================
Parsley-DTLB interface
==============================

1 Block at the ports
====================

Parsley-DTLB translates the data addresses of two load/store pipes. Each pipe presents a base
register value one cycle before its effective address and receives a physical page number and
attributes exactly three cycles after the effective address. Misses are served from the L2 TLB,
the walk prefetch buffer or the page-table walker and are announced by a fill notice, after which
the load/store unit replays the access. This document states everything that can be seen at the
ports and registers, including the outcome wherever two requests meet on one address or resource.

Addresses are 48 bits. A virtual page number (VPN) is VA[47:12] and a physical page number (PPN)
has 36 bits. Pages are 4 KB or 2 MB. A 2 MB translation covers VPN[35:9], and its PPN[8:0] are
taken from the VPN that was looked up.

2 Ports
=======

2.1 East edge, load/store unit
------------------------------

The following ports exist once for each pipe (N = 0, 1), plus the shared fill notice.

=======================  ===  =====  ==================================================
Port                     Dir  Width  Function
=======================  ===  =====  ==================================================
lsN_base_valid           in   1      base register value valid in this cycle
lsN_base                 in   48     base register value
lsN_req_valid            in   1      lookup request valid in this cycle
lsN_req_ea               in   48     effective address
lsN_req_pc_hash          in   16     hash of the load or store PC
lsN_req_store            in   1      the access is a store
lsN_req_ready            out  1      lookups are accepted
lsN_rsp_valid            out  1      response valid
lsN_rsp_hit              out  1      translation found
lsN_rsp_replay           out  1      miss not queued, replay without waiting for a notice
lsN_rsp_ppn              out  36     physical page number (zero when lsN_rsp_hit is 0)
lsN_rsp_attr             out  8      PTE bits [7:0] (zero when lsN_rsp_hit is 0)
ls_fill_valid            out  1      fill notice valid
ls_fill_vpn              out  36     page of the notice
ls_fill_fault            out  1      the walk for that page faulted
=======================  ===  =====  ==================================================

2.2 West edge, page-table walker
--------------------------------

The walker interface has one request channel and one response channel, each with valid and ready.

=======================  ===  =====  ==================================================
Port                     Dir  Width  Function
=======================  ===  =====  ==================================================
walk_req_valid           out  1      walk request valid
walk_req_ready           in   1      walker accepts the request
walk_req_vpn             out  36     page to walk
walk_req_asid            out  16     address space of the walk
walk_req_store           out  1      a store is waiting on this walk
walk_rsp_valid           in   1      walk response valid
walk_rsp_ready           out  1      block accepts the response
walk_rsp_vpn             in   36     VPN of the request answered
walk_rsp_asid            in   16     ASID of the request answered
walk_rsp_line            in   512    the 64-byte line of eight PTEs holding the leaf
walk_rsp_index           in   3      which PTE of the line is the requested leaf
walk_rsp_size            in   1      the leaf is a 2 MB page
walk_rsp_fault           in   1      no valid leaf; nothing may be installed
=======================  ===  =====  ==================================================

2.3 South edge, maintenance, APB and test
-----------------------------------------

The maintenance port and the APB slave are on the south edge, with the test ports.

=======================  ===  =====  ==================================================
Port                     Dir  Width  Function
=======================  ===  =====  ==================================================
inv_valid                in   1      maintenance operation valid
inv_ready                out  1      block accepts the operation
inv_op                   in   3      operation code (table 7)
inv_asid                 in   16     ASID operand
inv_vpn                  in   36     VPN operand
inv_done                 out  1      one-cycle pulse, operation complete
apb_psel                 in   1      APB select
apb_penable              in   1      APB enable
apb_pwrite               in   1      APB write
apb_paddr                in   12     APB byte address
apb_pwdata               in   32     APB write data
apb_prdata               out  32     APB read data
apb_pready               out  1      APB ready
apb_pslverr              out  1      APB error
scan_en                  in   1      scan shift enable, 0 in functional operation
scan_in                  in   16     scan chain inputs
scan_out                 out  16     scan chain outputs
=======================  ===  =====  ==================================================

2.4 Clocks and resets
---------------------

The clock and reset pins are at the south-west corner.

=======  ===  ==========================================================================
Port     Dir  Function
=======  ===  ==========================================================================
clk      in   core clock, 1.176 ns (850 MHz), all logic but the APB slave
rst_n    in   reset of the clk domain, active low, asynchronous, synchronized inside
pclk     in   APB clock, 10 ns, asynchronous to clk
presetn  in   reset of the pclk domain, active low, asynchronous, synchronized inside
=======  ===  ==========================================================================

Every output is driven by a flip-flop. No input reaches an output through logic alone.

3 Page table entries
====================

A walk line holds eight PTEs in the RISC-V Sv48 layout, PTE i in walk_rsp_line[64*i+63:64*i].
The fields used are listed in the following table.

=========  =====  ===========================================
Field      Bits   Use
=========  =====  ===========================================
V          0      valid
R, W, X    1..3   read, write, execute permission
U          4      user page
G          5      global, matches every ASID
A, D       6, 7   accessed, dirty
PPN        45:10  physical page number
=========  =====  ===========================================

A PTE is a usable leaf when V is 1 and R or X is 1. A response whose requested PTE is not a usable
leaf is treated as a fault, even with walk_rsp_fault at 0. lsN_rsp_attr returns PTE[7:0] of the
translation as the walker delivered it. The block stores with every translation the bit
dok = D | ~W, which says that a store needs no dirty-state update. The base revision stores dok
and never uses it. The walker never reports a missing write permission as walk_rsp_fault.

The requested leaf is PTE walk_rsp_index. The other seven PTEs of the line are neighbours. For a
4 KB leaf, neighbour j translates the VPN whose bits [2:0] equal j. For a 2 MB leaf, it translates
the 2 MB page whose VPN bits [11:9] equal j. A neighbour is offered to the prefetch buffer only if
it is a usable leaf, and it is taken at the size of the response.

4 Lookups
=========

4.1 Timing
----------

A lookup consists of a base in cycle t (lsN_base_valid) and a request in cycle t+1 (lsN_req_valid).
The request is answered in cycle t+4 with lsN_rsp_valid, exactly three cycles after the request
cycle, whether the pre-translation table (PTT) answered it, the L1 TLB answered it, or it missed.
A request without a base in the cycle before it is still a lookup, and it cannot be answered by the
PTT. Requests are accepted in every cycle in which lsN_req_ready is 1, and there is no other flow
control. A base or request presented while lsN_req_ready is 0 is ignored and is never answered.

4.2 Matching
------------

A lookup uses the current ASID of the cycle of its request (section 7.3). A translation matches a
lookup when its VPN equals the lookup's VPN (only VPN[35:9] for a 2 MB translation) and its G bit is
set or its ASID equals the lookup's ASID.

4.3 Response
------------

The response fields take the values in the following table.

=============  ======  =======  =====================================================
Outcome        hit     replay   ppn and attr
=============  ======  =======  =====================================================
hit            1       0        translation, with PPN[8:0] = VPN[8:0] for a 2 MB page
miss, queued   0       0        zero
miss, replay   0       1        zero
=============  ======  =======  =====================================================

A queued miss is followed by exactly one fill notice with its VPN, in a later cycle (section 5).
A replayed miss gets no notice. The load/store unit may present it again at any time.

4.4 When a lookup hits
----------------------

A hit always returns a translation that the walker delivered for the lookup's page and ASID and
that no later completed invalidation covers. A miss is always a correct answer, so the cases below
state when the block guarantees a hit.

* A lookup of a page whose fill notice (without fault) was sent hits, if it is presented after the
  notice, no invalidation covering the page completed in between, and the L1 has held no more than
  L1_ENTRIES (24) different pages since the last invalidate-all or reset, so that nothing was evicted.
* A lookup whose base and effective address repeat those of an earlier lookup of the same pipe that
  hit, presented at least four cycles later, hits in the PTT, unless a context switch, an
  invalidation or an L1 replacement of that page came in between, or another base with the same PTT
  index (base[17:12] xor base[11:6]) was refilled into the same pipe in between. A lookup never
  refills the PTT when it had no base, when it was forced to miss because an older lookup of the same
  pipe wrote its PTT index at the edge that read it, or when ptt_enable is 0.
* A response to a lookup that hit in the PTT leaves the east edge four cycles after its base.

4.5 Replay
----------

A miss that matches no miss-queue entry (same VPN and ASID) and no miss of the same cycle needs a
new entry. It is answered with replay when none of the eight entries is free after the entries taken
in the same cycle, where pipe 0 is served before pipe 1. Two free entries are enough for any cycle,
so no miss is replayed while two or more entries are free.

5 Fill notices
==============

Misses of one VPN and ASID share one miss-queue entry and one walk. When the translation has been
installed in the L1 (from the L2, from the prefetch buffer, or from the walker), or when the walk
faulted, the entry sends one notice in the first cycle that comes after its installation and after
the last miss that merged into it. The entry is then free. A later miss of the same page opens a new
entry. At most one notice is sent per cycle, and notices of different pages come in any order.

ls_fill_fault is 1 when the walk faulted. Nothing is installed then, and every miss that merged into
that entry replays into a new walk.

6 Walker
========

The block sends at most one walk per miss-queue entry and has at most four walks open. A request
stays valid with constant fields until walk_req_ready is 1. walk_req_store is 1 when a store has
merged into the entry before the request was sent.

The walker answers in request order and echoes the VPN and ASID of the request it answers. Each
response is compared with the oldest open request. If VPN and ASID are equal, that request is closed
and served. Otherwise the response is accepted and dropped, and no request is closed. walk_rsp_ready
is 1 while the line register is free and the block is out of reset and initialized. A response that
arrives after an invalidation was accepted and before its commit, a line that was accepted earlier
but not yet installed when the invalidation was accepted, and a response that belongs to an entry
marked by an invalidation install nothing, and their entries still send their notices.

7 Maintenance
=============

7.1 Operations
--------------

An operation is accepted when inv_valid and inv_ready are both 1. Operations complete in acceptance
order, and each ends with inv_done high for exactly one cycle. inv_ready is 0 from the cycle after
acceptance and rises again in the cycle in which inv_done is 1. The codes are listed in the following table.

=======  ======================  ==============================================================
inv_op   Operation               Entries removed
=======  ======================  ==============================================================
0        invalidate all          every translation
1        invalidate by ASID      non-global translations whose ASID is inv_asid
2        invalidate by VA        translations of inv_vpn in every ASID
3        invalidate by VA, ASID  translations of inv_vpn whose ASID is inv_asid, and global ones
4        context switch          every PTT entry, and the current ASID becomes inv_asid
5..7     none                    nothing
=======  ======================  ==============================================================

A translation of inv_vpn is one that a lookup of inv_vpn would match (section 4.2), so a 2 MB
translation is removed by any VPN inside it.

7.2 Outcome of an invalidation
------------------------------

An invalidation covers the PTT, the L1, the L2, the prefetch buffer and every walk that is open or
was in flight when it was accepted. A lookup whose request is presented in the cycle in which
inv_done is 1, or later, never returns a translation that the operation removed. A lookup presented
earlier may return it. While an invalidation is in progress, lookups are still accepted and
answered, misses are queued, and L2 service of misses waits until the commit.

Every miss-queue entry that had started its L2 lookup when the operation commits installs nothing,
and sends its notice as usual, so the replay of that access misses again and is served afresh.

Invalidation by VA probes one L2 set, unless the L2 may hold a 2 MB translation, in which case every
set is searched (about 512 cycles), because a 2 MB translation is kept in the set of the 4 KB page
that missed. The block keeps a flag that is set by every 2 MB fill of the L2 and cleared only at the
end of an invalidate-all, or of a full search after which no 2 MB translation is left in the L2
(those that the search itself removed do not count), with no 2 MB fill during it. The flag is
readable in STATUS.

7.3 Context switch
------------------

Every lookup whose request is presented in the cycle of inv_done or later uses the new ASID, and a
lookup presented between acceptance and inv_done uses the old or the new one. The switch removes
every PTT entry of both pipes.
The L1 and L2 are tagged by ASID and keep their entries. A lookup presented before the switch may
still be answered with the old ASID's translation, but never installs it in the PTT.

7.4 APB maintenance
-------------------

A write of the MAINT register issues the same operations through the same engine, with the operands
in MAINT_ASID and MAINT_VPN_LO/HI. The ``inv_`` port takes precedence when both wait. The APB write ends
when the engine has accepted the operation. inv_done is not pulsed for an APB operation.
STATUS.maint_busy is 1 until it completes.

8 Registers
===========

8.1 Register map
----------------

The registers are 32 bits wide and sit in the clk domain. An unmapped address reads as zero, ignores
writes and gives no error. The map is given in the following table.

=======  ==============  ======  =============================================================
Offset   Name            Access  Contents
=======  ==============  ======  =============================================================
0x000    ID              RO      0x5044_0001
0x004    CTRL            RW      bit 0 ptt_enable (reset 1), bit 1 pfb_enable (1), bit 2
                                 dead_predict_enable (1), bit 3 reserved for the dirty-state
                                 update, reads 0 in the base revision
0x008    STATUS          RO      bit 0 maint_busy, bit 1 init_done, bit 2 two_mb_flag,
                                 bits 31:16 current ASID
0x00C    MAINT           RW      bits 2:0 op; a write issues the operation; reads the last op
0x010    MAINT_ASID      RW      bits 15:0
0x014    MAINT_VPN_LO    RW      VPN[31:0]
0x018    MAINT_VPN_HI    RW      bits 3:0 = VPN[35:32]
0x020    CNT_PTT_HIT     RO      responses answered by the PTT, both pipes
0x024    CNT_L1_HIT      RO      responses answered by the L1, both pipes
0x028    CNT_MISS        RO      responses with hit 0, replays included
0x02C    CNT_REPLAY      RO      responses with replay 1
0x030    CNT_WALK        RO      walk requests sent
0x034    CNT_PFB_HIT     RO      misses served by the prefetch buffer
0x038    CNT_TRAIN_DROP  RO      reuse-counter updates dropped because the training queue was full
=======  ==============  ======  =============================================================

A write to any address from 0x020 to 0x038 clears all seven counters. Counts lag their events by
two cycles. The counters wrap at 2^32.
With ptt_enable at 0 no lookup hits the PTT and no entry is refilled. With pfb_enable at 0 no
neighbour is admitted to the prefetch buffer. With dead_predict_enable at 0 the L2 victim is the LRU
way of the set among the valid ways.

8.2 APB transfers
-----------------

The APB slave follows the AMBA APB protocol with wait states. apb_pready is 0 in the setup phase and
rises in the access phase when the transfer ends. A transfer crosses into the clk domain through a
four-phase handshake and takes about five pclk cycles. The handshake needs at least three clk
edges in every pclk period, which holds with ample margin at 1.176 ns against 10 ns. A write that has reached the clk domain takes
effect. A transfer ends with apb_pslverr at 1 while the clk domain is in reset or has not yet seen
the handshake at rest since its reset, and such a write has no effect. A transfer that was already
waiting when rst_n was asserted always ends, however short the reset was. It ends with apb_pslverr,
unless the clk domain had performed it before the reset, in which case it ends normally.

9 Resets
========

9.1 rst_n alone
---------------

rst_n resets the clk domain, which contains all translation state and the registers. It is the reset
of the core that holds the load/store unit, the walker and the maintenance source, so transactions
open on the east, west and south ports are dropped with it. lsN_req_ready, walk_rsp_ready and
inv_ready are 0 while the synchronized reset is active and until the L2 initialization has written
every set (about 260 cycles after the reset ends). The first lookup in the first cycle in which
lsN_req_ready is 1 is answered. The walker shares rst_n and must discard its walks in progress, or
answer all of them before it accepts the first request made after the reset. Walker responses that
still arrive for requests made before the reset match no open request and are dropped, unless a new
request of the same page and ASID is open, which such a response would serve. Register values return to their reset values. While rst_n
is active the APB slave answers every transfer with apb_pslverr.

9.2 presetn alone
-----------------

presetn resets the APB slave in the pclk domain only. It must be held low across at least two rising
edges of pclk, because a shorter pulse can let the slave end an abandoned transfer in the setup
phase of the next one. Translation and maintenance go on, and the clk
domain registers keep their values. A transfer in progress when presetn is asserted is abandoned. A
write that had reached the clk domain takes effect, and otherwise none does. The first transfer that
starts in the first pclk cycle after presetn ends is served normally.

10 Requests that meet
=====================

The outcome where two requests meet on one address or resource is given in the following table.

==========================================================  =========================================================
Case                                                        Outcome
==========================================================  =========================================================
both pipes miss on one page in the same or adjacent cycles  one entry, one walk, one L1 entry, one notice after both
                                                            miss answers
a miss arrives while its page is being installed            merges and delays the notice, or opens a new entry after
                                                            the notice; the L1 never holds two entries of one page
PTT refill and PTT read of one index in one pipe at one     the read is a PTT miss (the L1 may still hit)
edge
L1 replacement of the entry that a PTT refill links to      the refill is dropped
context switch or invalidation with lookups in flight       lookups in flight are answered, none refills the PTT
L2 fill and L2 lookup of one set in adjacent cycles         the lookup sees the set wholly before or wholly after the
                                                            fill
prefetch buffer and L2 both hold the page                   the L2 answers and the prefetch buffer entry is dropped
invalidation while a walk of a covered page is open         the walk is answered with a notice and installs nothing
two fill notices due in one cycle                           one is sent, the other in a later cycle; order is free
``inv_`` port and APB maintenance waiting in one cycle          the ``inv_`` port operation is accepted first
==========================================================  =========================================================

11 Prefetch buffer and L2 replacement
=====================================

The prefetch buffer and the L2 replacement change only which misses need a walk. Their rules are
given here so that a test can predict the walks exactly.

11.1 Prefetch buffer
--------------------

Each usable neighbour of a served walk line (section 3) is offered to the prefetch buffer, one per
cycle in the order of its PTE number, unless an invalidation is in progress. The distance of a
neighbour is its PTE number less walk_rsp_index (-7 to +7). Each of the 14 distances has a four-bit
usefulness counter, which is 8 after reset. A neighbour whose counter is 8 or more is admitted to the
16-entry buffer if pfb_enable is 1, in the next entry of a FIFO pointer, replacing what was there.
Otherwise it is written into the next entry of the 8-entry sampler, which holds only its VPN, ASID,
size and distance.

A miss that the L2 does not hold and the buffer does hit is installed in the L2 and the L1 from the
buffer, and the entry is marked used and kept. A miss that both the L2 and the buffer hold is served
by the L2 and the buffer entry is freed. A miss that neither holds searches the sampler, and a sampler
hit frees that sampler entry. A buffer hit (by an L2 miss) or a sampler hit increments the counter of
that entry's distance, up to 15. Admitting a neighbour over an entry that is valid and was never used
decrements the counter of the evicted entry's distance, down to 0. The buffer and the sampler are
matched like the L1 (section 4.2), except that the sampler ignores the G bit. Where the buffer or the
sampler holds two copies of one page, the lowest-numbered entry is the one that is hit. Every
invalidation removes the entries it covers from both at its commit, and the sampler's entries are
taken as not global for this. A faulted walk, and a walk that an invalidation marked, offer no
neighbours.

11.2 L2 replacement
-------------------

Each L2 set keeps an LRU rank from 0 (most recent) to 7 for each way, starting at the way number
after reset. A hit or a fill makes its way rank 0 and moves the ways of a lower rank up by one. The
victim of a fill is the lowest invalid way, else, with dead_predict_enable at 1, the lowest way
predicted dead, else the way of rank 7. With dead_predict_enable at 0 the replacement is therefore
exact LRU over the hits and fills of the set, in the order of their L2 slots. The dead prediction
depends on reuse counters that are trained in idle slots and may drop updates, so with it enabled only
the walk count of a test is bounded, not its order.
