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
ls_fill_asid             out  16     ASID of the notice, the one its misses were looked up under
ls_fill_fault            out  1      the walk for that page faulted
=======================  ===  =====  ==================================================

2.2 West edge, page-table walker
--------------------------------

The walker interface has one request channel and one response channel, each with valid and ready,
and an idle level from the walker (section 6).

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
walk_idle                in   1      the walker has no walk open and no response waiting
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

A PTE is a usable leaf when all of the following hold, as Sv48 requires with Svnapot and Svpbmt not
implemented.

- V is 1, and R or X is 1.
- W is 0 or R is 1.
- Bits 63:54 are 0.
- Bits 53:46, which are PPN[43:36], are 0, because the block's physical page number has 36 bits.
- For a 2 MB leaf, PPN[8:0] is 0.

A response whose requested PTE is not a usable leaf is treated as a fault, even with walk_rsp_fault
at 0. Bits 9:8 are reserved for software and are ignored. lsN_rsp_attr returns PTE[7:0] of the
translation as the walker delivered it. The block stores with every translation the bit
dok = D | ~W, which says that a store needs no dirty-state update. The base revision stores dok
and never uses it, and the ECO revision uses it for the dirty-state update (section 12). The walker
never reports a missing write permission as walk_rsp_fault.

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

A queued miss is followed by exactly one fill notice with its VPN and ASID, in a later cycle
(section 5).
A replayed miss gets no notice. The load/store unit may present it again at any time.

4.4 When a lookup hits
----------------------

A hit always returns a translation that the walker delivered for the lookup's page and ASID and
that no later completed invalidation covers. A miss is always a correct answer, so the cases below
state when the block guarantees a hit.

* A lookup of a page whose fill notice (without fault) was sent hits, if it is presented after the
  notice, no invalidation was accepted between the miss that opened its entry and the notice, no
  invalidation covering the page completed between the notice and the lookup, and the L1 has held
  no more than L1_ENTRIES (24) different pages since the last invalidate-all or reset, so that
  nothing was evicted.
* A lookup whose base and effective address repeat those of an earlier lookup of the same pipe that
  hit, presented at least four cycles later, hits in the PTT, unless a context switch, an
  invalidation or an L1 replacement of that page came in between, or that PTT index
  (base[17:12] xor base[11:6]) was refilled in the same pipe in between, by any base. A lookup never
  refills the PTT when it had no base, when it was forced to miss because an older lookup of the same
  pipe wrote its PTT index at the edge that read it, or when ptt_enable is 0. In the metal revision
  a store with ptt_store_bypass at 1 neither hits in the PTT nor refills it (section 13), so there
  the PTT entries that loads find can differ from the other revisions', while load responses
  follow the rules above.
* A response to a lookup that hit in the PTT leaves the east edge four cycles after its base.

4.5 Replay
----------

A miss that matches no miss-queue entry (same VPN and ASID) and no miss of the same cycle needs a
new entry. It is answered with replay when none of the eight entries is free after the entries taken
in the same cycle, where pipe 0 is served before pipe 1. An entry whose notice is sent in the
response cycle counts as taken for this. A miss that matches a replayed miss of the same cycle is
replayed too. Two free entries are enough for any cycle, so no miss is replayed while two or more
entries are free, counted in the same way.

5 Fill notices
==============

Misses of one VPN and ASID share one miss-queue entry and one walk. When the translation has been
installed in the L1 (from the L2, from the prefetch buffer, or from the walker), or when the walk
faulted, the entry sends one notice in the first cycle that comes after its installation and after
the last miss that merged into it. The entry is then free. A later miss of the same page opens a new
entry. At most one notice is sent per cycle, and notices of different entries come in any order.

ls_fill_vpn and ls_fill_asid carry the VPN and ASID of the entry in the cycle of ls_fill_valid. The
ASID is the one under which the entry's misses were looked up (section 7.3), and it equals
walk_req_asid of the entry's walk. Misses of one page under two ASIDs use two entries and get two
notices. The load/store unit must match both the VPN and the ASID of a notice before it replays or
faults a waiting access. A notice of the old ASID can arrive after a context switch, while an access
of the same page waits under the new ASID, in which the page may be mapped.

ls_fill_fault is 1 when the walk faulted (section 6 gives the exceptions). Nothing is installed
then, and every miss that merged into that entry replays into a new walk.

6 Walker
========

The block sends at most one walk per miss-queue entry and has at most four walks open. Walks are
requested in the order that section 11.3 gives. A request stays valid with constant fields until
walk_req_ready is 1. walk_req_valid is 0 in the cycle after every accepted request, so at most one
request is sent in two cycles. walk_req_store is 1 when a store opened the entry or merged into it
in a response cycle at least two cycles before the first cycle of walk_req_valid.

The walker drives walk_idle to 1 in every cycle in which it has no walk open and no response
waiting, so walk_rsp_valid is 0 whenever walk_idle is 1. The block reads walk_idle only to end the
wait after a reset (section 9.1).

The walker answers in request order and echoes the VPN and ASID of the request it answers. Each
response is compared with the oldest open request. If VPN and ASID are equal, that request is closed
and served. Otherwise the response is accepted and dropped, and no request is closed. walk_rsp_ready
is 1 while the line register is free and the block is out of reset and initialized. A response that
arrives after an invalidation was accepted and before its commit, a line that was accepted earlier
but not yet installed when the invalidation was accepted, and a response that belongs to an entry
marked by an invalidation install nothing, and their entries still send their notices, with
ls_fill_fault at 0 even when the walk faulted.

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
translation is removed by any VPN inside it. Operations 5 to 7 end with inv_done two cycles after
acceptance, as a context switch does (section 7.3).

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
set is searched (three cycles a set, about 770 cycles), because a 2 MB translation is kept in the
set of the 4 KB page that missed. The block keeps a flag that is set by every 2 MB fill of the L2
and cleared only at the end of an invalidate-all, or of a full search (invalidate by ASID, or
invalidate by VA with or without ASID while the flag is set) after which no 2 MB translation is left
in the L2 (those that the search itself removed do not count), with no 2 MB fill during it. The flag
is readable in STATUS.

7.3 Context switch
------------------

The current ASID changes at the end of the cycle in which the switch is accepted, and a lookup is
matched under the current ASID of its request cycle. A lookup whose request is presented in the
acceptance cycle or earlier therefore uses the old ASID, and one presented in any later cycle uses
the new one. inv_done comes two cycles after acceptance, so the lookup presented in the cycle
between uses the new ASID as well. A switch written to MAINT is accepted in a cycle that the ports do
not show, and every lookup presented after its APB transfer ends uses the new ASID. The switch
removes every PTT entry of both pipes.
The L1 and L2 are tagged by ASID and keep their entries. A lookup that uses the old ASID may still
be answered with the old ASID's translation, but never installs it in the PTT after the switch.

7.4 APB maintenance
-------------------

A write of the MAINT register issues the same operations through the same engine, with the operands
in MAINT_ASID and MAINT_VPN_LO/HI. The ``inv_`` port takes precedence when both wait. The APB write ends
when the engine has accepted the operation. inv_done is not pulsed for an APB operation, and its end
is seen in STATUS.maint_busy. inv_ready is 0 while an APB operation runs.

8 Registers
===========

8.1 Register map
----------------

The registers are 32 bits wide and sit in the clk domain. apb_paddr[1:0] are ignored. An unmapped
address reads as zero, ignores writes and gives no error. The map is given in the following table.

=======  ==============  ======  =============================================================
Offset   Name            Access  Contents
=======  ==============  ======  =============================================================
0x000    ID              RO      0x5044_0001 (0x5044_0002 in the metal revision)
0x004    CTRL            RW      bit 0 ptt_enable (reset 1), bit 1 pfb_enable (1), bit 2
                                 dead_predict_enable (1), bit 3 dirty_update_enable (0) in the
                                 ECO and metal revisions (section 12), bit 4
                                 ptt_store_bypass (0) in the metal revision (section 13); a
                                 reserved bit reads 0 and ignores writes
0x008    STATUS          RO      bit 0 maint_busy (1 while the engine runs an operation from
                                 either source), bit 1 init_done, bit 2 two_mb_flag, bits 31:16
                                 current ASID
0x00C    MAINT           RW      bits 2:0 op; a write issues the operation; reads the last op
0x010    MAINT_ASID      RW      bits 15:0
0x014    MAINT_VPN_LO    RW      VPN[31:0]
0x018    MAINT_VPN_HI    RW      bits 3:0 = VPN[35:32]
0x020    CNT_PTT_HIT     RO      responses answered by the PTT, both pipes
0x024    CNT_L1_HIT      RO      responses answered by the L1, both pipes
0x028    CNT_MISS        RO      responses with hit 0, replays included
0x02C    CNT_REPLAY      RO      responses with replay 1
0x030    CNT_WALK        RO      walk requests sent
0x034    CNT_PFB_HIT     RO      miss-queue entries served by the prefetch buffer
0x038    CNT_TRAIN_DROP  RO      reuse-counter updates dropped because the training queue was full
=======  ==============  ======  =============================================================

Registers and fields without a stated reset value reset to 0, and so does the current ASID. A write
to any address from 0x020 to 0x038 clears all seven counters. Counts lag their events by two
cycles. The counters wrap at 2^32.
With ptt_enable at 0 no lookup hits the PTT and no entry is refilled. With pfb_enable at 0 no
neighbour is admitted to the prefetch buffer. With dead_predict_enable at 0 the L2 victim is the LRU
way of the set among the valid ways.

8.2 APB transfers
-----------------

The APB slave follows the AMBA APB protocol with wait states. apb_pready is 0 in the setup phase and
rises in the access phase when the transfer ends. A transfer crosses into the clk domain through a
four-phase handshake and takes about five pclk cycles. The handshake needs at least three clk
edges in every pclk period, which holds with ample margin at 1.176 ns against 10 ns. A write that has reached the clk domain takes
effect. The clk domain's reset state crosses to pclk in a handshake of its own. It is held after
every rst_n until the slave has seen it and the clk domain has seen that, so a short rst_n still
reaches the slave. A transfer ends with apb_pslverr at 1 while the clk domain is in reset or holds
that state, and such a write has no effect. A transfer that was already waiting when rst_n was
asserted always ends, however short the reset was. It ends with apb_pslverr, unless the clk domain
had performed it before the reset, in which case it ends normally and a read returns the value from
before the reset.

9 Resets
========

9.1 rst_n alone
---------------

rst_n resets the clk domain, which contains all translation state and the registers. It must be held
low across at least two rising edges of clk. It is the reset of the core that holds the load/store
unit, the walker and the maintenance source, so transactions open on the east, west and south ports
are dropped with it. rst_n passes two synchronizer flops, whose output clears lsN_req_ready,
walk_rsp_ready and inv_ready at the next edge, and a third flop, whose output resets the logic one
edge later. The readies are therefore 0 in every cycle in which the logic's synchronized reset is
active, so no transfer is accepted at an edge that resets the logic behind it. They stay 0 until the
L2 initialization has written every set (about 260 cycles after the reset ends). The first lookup in
the first cycle in which lsN_req_ready is 1 is answered. Register values return to their reset
values. While rst_n is active the APB slave answers every transfer with apb_pslverr.

The walker shares rst_n, but it may still answer walks that were open when rst_n was asserted, for
longer than the L2 initialization takes. After the reset the block sends no walk request until it
has sampled walk_idle at 1, and it drops every walker response that it accepts before then, with no
installation and no notice. walk_idle counts in every cycle that ends at the fourth or a later rising
edge of clk after rst_n rises (the fifth when rst_n rises close to an edge). Misses are queued as
usual in this time and wait for their walks. A walk that waits has its request valid two cycles
after the first such cycle in which walk_idle is 1. Every response after that answers a request made
after the reset.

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
misses of one page under the old and the new ASID around a  two entries and two walks, each notice with its own ASID
context switch
walker response to a request made before rst_n, and a new   the response is dropped, because no request is sent until
request of the same page and ASID                           walk_idle has been sampled at 1
two fill notices due in one cycle                           one is sent, the other in a later cycle; order is free
``inv_`` port and APB maintenance waiting in one cycle          the ``inv_`` port operation is accepted first
==========================================================  =========================================================

In the metal revision with ptt_store_bypass at 1, a store's PTT refill never meets a load's PTT read,
because a store does not refill. A load of an index that a store would have refilled in the other
revisions can therefore hit there and miss here, or the other way round (section 13.3).

11 Prefetch buffer, L2 replacement and miss order
=================================================

The prefetch buffer, the L2 replacement and the miss-queue order change only which misses need a
walk and in which order the walks are requested. Their rules are given here so that a test can
predict the walks exactly.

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
by the L2 and the buffer entry is freed. A miss that the buffer does not hold searches the sampler,
whether the L2 holds it or not, and a sampler hit frees that sampler entry. A buffer hit (by an L2
miss) or a sampler hit increments the counter of that entry's distance, up to 15. Admitting a
neighbour over an entry that is valid and was never used decrements the counter of the evicted
entry's distance, down to 0. The buffer and the sampler are matched like the L1 (section 4.2),
except that the sampler ignores the G bit. Where the buffer or the sampler holds two copies of one
page, the lowest-numbered entry is the one that is hit. Every invalidation removes the entries it
covers from both at its commit, and the sampler's entries are taken as not global for this. A
faulted walk, and a walk that an invalidation marked, offer no neighbours.

11.2 L2 replacement
-------------------

Each L2 set keeps an LRU rank from 0 (most recent) to 7 for each way, starting at the way number
after reset. A hit or a fill makes its way rank 0 and moves the ways of a lower rank up by one. The
victim of a fill is the lowest invalid way, else, with dead_predict_enable at 1, the lowest way
whose dead bit is set, else the way of rank 7. With dead_predict_enable at 0 the replacement is therefore
exact LRU over the hits and fills of the set, in the order of their L2 slots.

A miss-queue entry looks up the L2 with the PC hash of the miss that opened it (lsN_req_pc_hash of
that request, pipe 0's when both pipes open the entry in one cycle). The block keeps a 16-bit path
history H, which is 0 after reset. A lookup with PC hash h takes M = h xor H and has the 11-bit
signature S with S[10:5] = M[10:5] and S[4:0] = M[4:0] xor M[15:11]. After the lookup H becomes
(H << 3) xor h, cut to 16 bits, so H depends only on the last six lookups and stays 0 while every
PC hash is 0. There are 2,048 four-bit reuse counters, one for each signature, which are 0 after
reset and saturate at 0 and 15. A lookup reads the counter of its signature and predicts dead when
it is 12 or more. Each way holds a signature, a dead bit and a reused bit besides its rank, all 0
after reset.

The following table gives what a hit and a fill write into the way and which counter they update.

=============  ==================================================  ==================================
Event          Way written                                         Counter update
=============  ==================================================  ==================================
hit of way w   rank 0, signature S of the lookup, dead bit set to  decrement the counter of the
               its prediction, reused 1                            signature that w held before
fill of way v  rank 0, signature S of the miss's lookup, dead bit  increment the counter of the
               set to that lookup's prediction, reused 0           signature that v held, if v was
                                                                   valid with reused 0
=============  ==================================================  ==================================

Fills from the walker and from the prefetch buffer follow the same rules. A faulted walk, and a walk
that an invalidation marked, install nothing and update no counter. Invalidations clear tags only,
so the ranks, dead bits, signatures, counters and the history are kept. dead_predict_enable only
selects the victim, and training goes on while it is 0.

Counter updates pass through a training queue of two places, which applies them in order in L2
slots that no lookup, fill, maintenance step or state write-back takes. Each update reads its counter
in one such slot and writes it in a later one. A decrement is queued before an increment of the same
cycle, and an update that finds both places taken is dropped. CNT_TRAIN_DROP counts the cycles in
which an update was dropped, so two drops in one cycle count once.

A lookup is repeated, with a history step of its own, when its tag compare met an invalidation in
progress, when four misses were already waiting to be installed, or when the prefetch buffer hit
while the previous buffer fill was not yet installed. How often this happens depends on timing, and
the order in which waiting misses then reach the L2 is given in section 11.3. A test that presents
each access only after the previous one was answered by a hit or followed by its notice, with no
maintenance in progress, has exactly one L2 lookup for each queued miss, in access order, and every
counter update is written before the next lookup. In such a test the rules above give every victim
exactly.

For example, let every PC hash be 0 from reset, so that every signature is 0, and present 22 new
pages of one set in turn. The first eight fill ways 0 to 7. Each of the next twelve evicts the way of
rank 7, which was never hit, so the twentieth fill brings counter 0 to 12. The twenty-first page
reads 12 at its lookup and is installed predicted dead, while its own fill still evicts the way of
rank 7. The twenty-second page then evicts the twenty-first, the most recent page of the set, and
not the fourteenth, which holds rank 7. A later access of the twenty-first page that misses the L1
walks again, and one of the fourteenth hits in the L2. With dead_predict_enable at 0 the fourteenth
page is evicted instead.

11.3 Miss-queue order
---------------------

The miss queue holds eight entries, numbered 0 to 7. A miss that needs a new entry (section 4.5)
takes the lowest-numbered free entry at the end of its response cycle. When both pipes open an entry
in one cycle, pipe 0 takes the lowest free entry and pipe 1 the next one. An entry is free again from
the cycle in which its notice is sent.

An entry waits for an L2 lookup from the cycle after its response cycle, and again after each of its
lookups that is repeated (section 11.2). An entry whose lookup was repeated because four misses were
waiting to be installed, with no invalidation in progress, can take a lookup again only after one of
them has been installed or has ended without an installation. Such entries take lookups in the order
below only until the first of these lookups that gets a walk or a buffer fill reaches its tag
compare, two cycles later, and the others wait for the next installation. When none of them hits the
L2, at most three of them are therefore looked up for one installation.

The L2 makes at most one lookup a cycle. It makes none while an invalidation (operations 0 to 3) is
in progress, from the cycle after its acceptance up to its commit, which for an ``inv_`` port
operation is the cycle before inv_done. It makes none either in a cycle that a fill, a maintenance
step or the L2 initialization takes. With no fill waiting, waiting entries therefore get lookups in
consecutive cycles.

Of the entries that wait and may take a lookup, the lookup goes to the first one in the order P + 1,
P + 2, ..., P + 8, counted modulo 8, where P is the entry of the most recent L2 lookup, repeated
lookups included. Every rst_n sets P to 7, so entry 0 comes first after it. A lookup that misses
both the L2 and the prefetch buffer and is not repeated gets a walk, and walk requests are sent in
the order of these lookups.

The order shows at the ports when several entries wait at once. This is the case for misses queued
while an invalidation is in progress, which all wait for its commit, and for entries whose lookups
were repeated while four misses waited to be installed, which wait together for the next
installation. A single entry that waits alone gets the next lookup, so a test can set P by opening
entries one at a time.

For example, let the queue be empty with no walk open, and let one pipe present misses of three new
pages in consecutive cycles. They open entries 0, 1 and 2, and P is 2 after their lookups. After
their notices, while an invalidation is in progress, both pipes present misses of six new pages in
three consecutive cycles, which open entries 0 to 5. After the commit the entries get their lookups
in the order 3, 4, 5, 0, 1 and 2. The first four get walks. The lookups of entries 1 and 2 are
repeated, because four misses now wait to be installed, and P is then 2, so entry 1 is served before
entry 2 when installations free places. If none of the six pages is held by the L2 or the prefetch
buffer and the walker takes no request until all six entries have had a lookup, the walk requests
follow the entries in the order 3, 4, 5, 0, 1 and 2. With eight misses instead of six, in entries 0
to 7, the walks follow the entries in the order 3, 4, 5, 6, 7, 2, 0 and 1. With four misses held
instead of six, in entries 0 to 3, the order is 3, 0, 1 and 2. If an rst_n comes between the notices
of the three misses and the invalidation, the order of the four is 0, 1, 2 and 3.

12 ECO revision
===============

12.1 Dirty-state update
-----------------------

The ECO revision (``parsley_dtlb_eco``) adds the hardware dirty-state update to the base revision,
with the same ports. Sections 1 to 11 hold for it except where this section says otherwise. CTRL
bit 3, dirty_update_enable, turns the update on. It is 0 after reset, and while it is 0 the ECO
revision behaves exactly as the base revision. Software can tell the revisions apart by writing the
bit and reading it back.

With the bit at 1, a store (lsN_req_store at 1) whose translation has dok at 0, that is a page that
is writable and clean, never hits. The lookup is answered as a miss, queued or replayed by the rules
of section 4.5, even where the PTT or the L1 holds the translation. A queued miss of this kind
opens or joins a miss-queue entry like any other miss, and its walk carries walk_req_store at 1. The
outcome of a lookup with the bit at 1 is given in the following table, where W and D are the bits
of the translation that the lookup would hit.

=======  ===  ===  ===================================================================
Access   W    D    Outcome
=======  ===  ===  ===================================================================
load     any  any  as in the base revision
store    0    any  as in the base revision, so a hit returns the attributes with W = 0
store    1    1    as in the base revision
store    1    0    miss, queued or replayed
=======  ===  ===  ===================================================================

A store to a page that is not writable therefore hits wherever the base revision hits, and the
load/store unit receives the attributes that raise its permission fault. CNT_MISS and CNT_WALK count these misses and walks as
any others.

12.2 Walker
-----------

For a walk with walk_req_store at 1 whose leaf is writable, the walker must set D in the page table
and return the leaf with D at 1. A leaf with W at 1 and D at 0 returned for such a walk is installed
and its notice is sent as usual, but the store misses again each time it is presented.

12.3 Miss path
--------------

While the bit is 1, a miss-queue entry that a store has opened or joined before its L2 lookup takes
only a translation with dok at 1 from the L2 and the prefetch buffer. A copy with dok at 0 is passed
over as follows.

* An L2 way whose tag holds dok at 0 does not hit for the entry. The lookup goes on as an L2 miss.
* A prefetch-buffer entry with dok at 0 is not used by the entry, and the miss walks. The buffer
  entry stays as it was. It is neither marked used nor freed, no usefulness counter changes, the
  sampler is not searched and CNT_PFB_HIT does not count it. Such an entry never makes the lookup
  repeat (section 11.2).
* When the L2 does hit, a buffer entry of the page is freed as in the base revision, whatever its
  dok.

The dirty translation then replaces the clean one in place. The L1 overwrites its entry of the page,
which also clears the PTT entries linked to it. The L2 writes the fill into the way whose tag was
passed over (the lowest such way if several were), instead of the victim of section 11.2, unless
another fill has written that way since the lookup. The way is written as by any fill, and no reuse
counter is incremented for the clean copy that it replaces.

12.4 Changing the bit
---------------------

A lookup uses the value that CTRL bit 3 holds in the cycle of its request, as it uses the current
ASID of that cycle (section 7.3). A lookup in flight when the bit changes is answered by the value
of its own request cycle. The register is written in the clk domain before the APB write ends, so
every lookup presented after the cycle in which apb_pready ends the write uses the new value, and
every lookup presented before the setup phase of the write uses the old one.

A queued miss uses the value of the bit at its L2 lookup, which the ports do not show. A store miss
that is queued while the bit changes can therefore be served with a clean copy from the L2 or the
prefetch buffer, or walk with walk_req_store at 1. A test that changes the bit only while no queued
miss waits for its notice sees the rules of sections 12.1 and 12.3 exactly.

12.5 Requests that meet
-----------------------

The outcome where a store of the dirty-state update meets other requests, with the bit at 1, is given
in the following table.

==========================================================  =========================================================
Case                                                        Outcome
==========================================================  =========================================================
store on one pipe and load on the other of one page in one  the load hits with D = 0 and the store misses. A queued
cycle, clean and writable in the PTT or the L1              store gets one walk with walk_req_store at 1 and one
                                                            notice, and its replay hits with D = 1
the same, with the page in neither the PTT nor the L1       both miss into one entry with one walk, which carries
                                                            walk_req_store at 1, and one notice after both miss
                                                            answers. Both replays hit with D = 1
the same, with the page clean and not writable              as in the base revision. Where both miss, their walk
                                                            carries walk_req_store at 1 and both replays hit with
                                                            W = 0
store miss of a page whose clean and writable copy is in    the copy is passed over and the miss walks. The L1 and
the L2 or the prefetch buffer                               the L2 then hold the dirty translation in place of it
store miss that merges into a load miss of a clean and      one notice. The entry walks with walk_req_store at 1, or
writable page                                               is served with the clean copy if its L2 lookup came
                                                            first, and the store then misses again and opens a new
                                                            entry
lookups in flight when CTRL bit 3 is written                each follows the value of its own request cycle
==========================================================  =========================================================

13 Metal revision
=================

13.1 PTT store bypass
---------------------

The metal revision (``parsley_dtlb_metal``) is the ECO revision with CTRL bit 4, ptt_store_bypass,
and with ID 0x5044_0002. It has the same ports. Sections 1 to 12 hold for it except where this
section says otherwise. The bit is 0 after reset, and while it is 0 the metal revision behaves
exactly as the ECO revision. Bit 3 keeps its meaning.

With the bit at 1, a store lookup (lsN_req_store at 1) never hits in the PTT and never refills it.
It is answered by the L1 or the miss path as a lookup that missed in the PTT. A store that the L1
answers therefore counts in CNT_L1_HIT, not in CNT_PTT_HIT. Load lookups are not changed. The
outcome of a lookup is given in the following table.

=======  ===========  ==================================================================
Access   Bit 4        Outcome
=======  ===========  ==================================================================
load     any          as in the ECO revision
store    0            as in the ECO revision
store    1            PTT not searched and not refilled; L1 or miss path as after a PTT
                      miss, with the dirty-state rules of section 12 when bit 3 is 1
=======  ===========  ==================================================================

A bypassed store that the L1 answers returns the same page and attributes in the same cycle as a PTT
hit would. The bypass is therefore seen at the ports only in CNT_PTT_HIT and CNT_L1_HIT and in which
later loads hit the PTT.

13.2 Changing the bit
---------------------

A lookup reads the bit once, in the cycle after its request, and uses that value for its PTT search
and its refill. The register is written in the clk domain before the APB write ends, so every lookup
presented after the cycle in which apb_pready ends the write uses the new value, and every lookup
presented before the setup phase of the write uses the old one. A lookup presented between the two
may follow either value.

13.3 Requests that meet
-----------------------

The outcome where a bypassed store meets other requests, with bit 4 at 1, is given in the following
table.

==========================================================  =========================================================
Case                                                        Outcome
==========================================================  =========================================================
store and load of one page on the two pipes in one cycle,   the load hits in the PTT as in the ECO revision; the store
the page in the PTT of both pipes, bit 3 at 0               is answered by the L1 with the same page and attributes,
                                                            and counts in CNT_L1_HIT
the same, bit 3 at 1, page clean and writable               the load hits with D = 0; the store misses and is queued
                                                            or replayed as in section 12.5
the same, bit 3 at 1, page dirty or not writable            as in the first row
store that the L1 answers, base with a free PTT index       no refill; a later load of that base and page misses in
                                                            the PTT unless a load has refilled it
load reading a PTT index in the cycle a store of the same   the load sees no refill conflict, since the store does
pipe would have refilled it                                 not refill; it hits if the entry holds its page
==========================================================  =========================================================

