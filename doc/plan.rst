==========================================
Parsley-DTLB specification
==========================================

1 Design
========

Parsley-DTLB is the data address-translation unit of an application CPU core, built in ASAP7 for
850 MHz at the slow corner. It translates the 48-bit virtual addresses of two load/store pipes into
36-bit physical page numbers, two translations per cycle, and takes one L2 TLB lookup per cycle
besides. The processor carries eight instances, one per core.

Each pipe has a pre-translation table (PTT) that is indexed by the base register one cycle before the
effective address arrives. The PTT predicts the page and holds its translation, so a verified
prediction answers with no TLB search. Otherwise the fully associative L1 TLB of 24 entries is
searched.
An L1 miss goes to a miss queue, which looks up the 2,048-entry 8-way L2 TLB and the 16-entry walk
prefetch buffer (PFB) and finally asks the page-table walker across the core. The L2 chooses victims
with a reuse predictor indexed by the load PC and the path history. The PFB keeps the unrequested
PTEs of each walk line when their distance in the line has proved useful.

The block is implemented flat as the single level ``parsley_dtlb``. Its ports, registers and
ordering rules are given in the interface document (doc/interface.rst), which is the reference for
verification. This document gives the organization, the sizes, the floorplan, the clocking and the
budgets.

RTL freeze
----------

The RTL is frozen at commit 3e8eace, which set ``L1_ENTRIES`` to 24. The frozen netlist has 45,362
cells after synthesis (22 macros included) and 51,673 placed standard cells, and the outline of
section 8.1 is fixed from it at a die of 192.780 um by 148.770 um. Later RTL changes need a reason
from a report, a review or a failing test.

2 Units
=======

The RTL has one module per file. SRAMs, clock gates and synchronizers are instantiated only through
wrappers (``dtlb_sram_256x64``, ``dtlb_sram_256x128``, ``dtlb_sram_256x32``, ``dtlb_rf_64x64``,
``dtlb_clock_gate``, ``dtlb_sync``, ``dtlb_reset_sync``). The units are listed in the following
table with their planned sizes.

=================  =======================================================  ===========  =======
Unit               Contents                                                 Macros       Cells
=================  =======================================================  ===========  =======
``dtlb_pipe`` x2   S0 to S4 of one pipe, PTT valid and link flops, verify,  2 x 64x64    2,500
                   select, refill
``dtlb_l1``        L1 entries in flops, two search ports, fill port,        none         17,000
                   invalidation port, pseudo-LRU
``dtlb_missq``     eight miss entries merged by VPN and ASID, notices       none         3,000
``dtlb_l2``        slot arbiter, tag compare, data select, fill, sweep      16 x 256x64  6,000
``dtlb_repl``      recency, dead bit and signature per way, reuse           256x128,     3,000
                   counters, path history, pending set words                256x32
``dtlb_pfb``       16 PFB entries, distance counters, sampler               none         7,000
``dtlb_walk``      request queue, line register, PTE unpack                 none         2,500
``dtlb_maint``     maintenance engine, context switch, current ASID         none         1,500
``dtlb_apb``       APB slave, handshake, registers, counters                none         2,500
=================  =======================================================  ===========  =======

The size parameter is ``L1_ENTRIES``, planned at 32 with 24 to 48 accepted. It is set after the first
synthesis to the value whose placed cell count comes nearest 50,000. Placed at 24, 32, 40 and 48
entries the design held 51,326, 56,651, 63,328 and 68,206 standard cells, so ``L1_ENTRIES`` is 24.
The counts are recorded in runs/README.rst. The unit sizes in the table are the planned estimates.

3 Lookup pipeline
=================

3.1 Stages
----------

Each pipe runs the stages of the following table. Every lookup answers in S4, whether the PTT
answered it, the L1 answered it or it missed.

=====  ========================================================================================
Stage  Work
=====  ========================================================================================
S0     base register at the east edge
S1     PTT read of both macros from the S0 register, effective address registered, ASID taken
S2     PTT data (218 ps), base-tag and page compare, hit flag and translation registered
S3     L1 search on a PTT miss or mispredict, recency touch, PTT refill prepared, replay decided
S4     response register drives the east edge, PTT refill written, miss handed to the miss queue
=====  ========================================================================================

A PTT hit therefore leaves the east edge four cycles after its base value arrives.

3.2 Pre-translation table
-------------------------

The table organization and its verify and refill rules follow "PreTrans: Reducing TLB CAM-Search via
Page Number Prediction and Speculative Pre-Translation", section IV. Each entry holds a base-address
tag, the predicted virtual page and a copy of that page's translation, and the prediction is checked
against the page of the effective address before the translation is used. Misses and mispredictions
refill the entry with the page and translation that the L1 returned. Inclusion in the L1 is kept as
the paper's section on predictor coherence requires. Each valid entry is linked to the L1 entry that
refilled it, and replacing or invalidating that L1 entry clears the PTT entry.

The table has 64 entries per pipe, direct-mapped, held in two 64x64 one-read one-write macros. The
index is base[17:12] xor base[11:6]. The words are given in the following table.

===========  ========  =================================================================
Macro        Bits      Contents
===========  ========  =================================================================
ptt_tag      62:36     base tag, base[44:18]
ptt_tag      35:0      predicted VPN
ptt_xlat     35:0      PPN of the predicted 4 KB page (2 MB translations pre-combined)
ptt_xlat     43:36     attributes
ptt_xlat     49:44     linked L1 entry
ptt_xlat     50        dok
===========  ========  =================================================================

The valid bits and link fields are also kept in flops, so that a replaced or invalidated L1 entry
clears its PTT entries in one cycle. The base tag is partial. A false tag match costs nothing because
the page compare verifies every prediction. Every valid entry belongs to the current ASID, because a
context switch clears the whole table.

3.3 PTT hazards
---------------

A refill is dropped when a context switch or an invalidation happened while its lookup was in S1 to
S4, or when its L1 entry was replaced or invalidated in the lookup's S3 or S4 cycle. The macro does
not return a word written at the edge that reads it, so S1 compares its read index with the same
pipe's S4 write index and forces a PTT miss on a match. A PTT hit touches the recency of its linked
L1 entry in S3, so that the pages that the PTT serves are not the L1's first victims.

3.4 L1 TLB
----------

The L1 holds ``L1_ENTRIES`` (24) entries in flops, each with valid, VPN, ASID, global, size, PPN,
attributes and dok. It has two search ports (one per pipe), one fill port and one invalidation port,
and a tree pseudo-LRU that takes both pipes' touches in a cycle. A fill that matches a valid entry of
the same VPN, size and ASID overwrites that entry in place. Otherwise it takes the first invalid
entry, or else the pseudo-LRU victim.

4 Miss path
===========

4.1 Miss queue
--------------

The miss queue has eight entries, merged by VPN and ASID, with at most four walks open. An entry is
allocated in S4 by a miss that matches no live entry. It is looked up in an L2 slot. On an L2 hit the
data word is read and the L1 filled. On an L2 miss with a PFB hit the L1 and the L2 are filled from
the PFB entry. Otherwise a walk request is sent, and the walk line fills the L2 and the L1 and offers
its neighbours to the PFB. The fill notice is sent in the first cycle after the installation and
after the last merged miss answer, and the entry is then freed. A miss that finds no free entry
answers with replay (interface document, section 4.5).

4.2 L2 TLB
----------

The L2 has 2,048 entries in 256 sets of 8 ways, with the set index VA[19:12]. Each way has one
256x64 tag macro and one 256x64 data macro. A 2 MB entry is installed in the set of the 4 KB page
that missed and compares VPN[35:9], so other parts of the same 2 MB page may hold their own copies.
The words are given in the following table.

=========  ======  ======================================================================
Macro      Bits    Contents
=========  ======  ======================================================================
tag        27:0    VPN[35:8]
tag        43:28   ASID
tag        44      global
tag        45      size (1 for 2 MB)
tag        46      dok
tag        47      valid
data       35:0    PPN
data       43:36   attributes
=========  ======  ======================================================================

4.3 L2 slots
------------

The L2 grants one slot per cycle to exactly one of a maintenance step, a fill, a state write-back, a
lookup or a counter-training access, in that priority. A slot reads or writes the tag macros, the
state macro and the counter macro in its first cycle, compares tags in its second and reads or
writes the data macro of one way in its third, so no two slots ever meet on a single-port macro. The
PFB is searched in the same slot as the L2 tags. A PFB hit fills the L1, and fills the L2 only when
that slot's tag compare missed. A double hit is answered by the L2 and frees the PFB entry.

A lookup costs one slot and a fill one slot. A hit costs one more slot when its recency update must
be written back, which happens when the write-back buffer holds another set. When lookups wait, a
slot is granted every cycle.

4.4 Replacement
---------------

The reuse-predicting replacement follows "Agile TLB Prefetching and Prediction Replacement Policy",
section III-B, on control-flow history reuse prediction. Each set word of the 256x128 state macro
holds, for each of the eight ways, the fields in the following table.

==========  ====  =========================================================
Field       Bits  Use
==========  ====  =========================================================
lru         3     recency position, 0 for the most recent
signature   11    signature of the access that installed or last hit the way
dead        1     the way is predicted dead
reused      1     the way was hit since it was installed
==========  ====  =========================================================

The signature is an 11-bit fold of the PC hash xor the path history, a 16-bit register that shifts
in the PC hash at every L2 lookup. The 256x32 counter macro holds 2,048 four-bit counters, word
signature[10:3] and nibble signature[2:0]. An entry is predicted dead when its counter is 12 or
more. The victim is the first invalid way, else the lowest way predicted dead, else the LRU way. An
evicted entry that was never reused increments its signature's counter. A hit decrements the old
signature's counter and signs the way again with the new signature and a fresh prediction.

The state and counter macros have no write mask, so every update is a read-modify-write. Each set
word with an update pending (the hit write-back buffer and the sets of the four open walks) is kept
in flops and updated on every write to that set. Victims and new words are built from these copies,
so a fill writes its tags, data and state word in its own slot. Counter training reads in one idle
slot and writes in a later one. Its queue holds two updates, and further training is dropped while
it is full, so under sustained misses the predictor learns more slowly but never delays a lookup.

After reset the L2 initialization writes every tag word invalid, every state word to its initial
value and every counter word to zero, one set per slot, in about 260 cycles.

4.5 Walk prefetch buffer
------------------------

The neighbour-PTE prefetch follows the sampling-based free TLB prefetching described in "Agile TLB
Prefetching and Prediction Replacement Policy", section III-A1. Every walk returns a 64-byte line of
eight PTEs, and the seven that were not requested are free prefetches at distances -7 to +7 from the
requested one. A table of 14 four-bit usefulness counters, one per distance, starts at 8. A
neighbour whose distance counter is 8 or more is admitted to the 16-entry PFB, and otherwise it is
recorded in an 8-entry sampler that holds only its page and distance. A PFB hit, or a sampler hit on
a PFB miss, increments that distance's counter, and a PFB entry evicted unused decrements it. One
neighbour is offered per cycle from the line register, and the PFB replaces its entries in FIFO
order.

4.6 Walker interface
--------------------

The walker answers in request order and echoes the VPN and ASID of each request. The block compares
every response with its oldest open request and drops a response that does not match. A response to
a request made before a reset can match a new request for the same page, so after a reset the block
sends no walk request until the walker's ``walk_idle`` input has shown that no earlier walk or
response remains. Responses that arrive before then match no open request and are dropped
(Parsley-DTLB interface, sections 6 and 9.1).

5 Maintenance
=============

The maintenance engine runs one operation at a time, from the ``inv_`` port or from the APB MAINT
register. An invalidation first stops L2 service of misses (walk responses are still accepted and
install nothing), then runs its L2 part, then commits. In the commit cycle the L1, the PTT and the
PFB are invalidated and every miss-queue entry that has started its L2 lookup is marked to install
nothing. inv_done follows in the next cycle. The L2 part of each operation is given in the following
table.

=========================  ===================================================  ================
Operation                  L2 part                                              Slots
=========================  ===================================================  ================
invalidate all             write every set's tags invalid                       256
invalidate by ASID         read every set, write back the matching ways         up to 512
invalidate by VA           probe set VPN[7:0], and every set while the 2 MB     2, or up to 512
                           flag is set
context switch             none                                                 0
=========================  ===================================================  ================

The 2 MB flag is set by every 2 MB fill of the L2. It is cleared only at the end of an invalidate-all,
or of a full search that found no 2 MB entry with no 2 MB fill during it. A count of 2 MB entries
would not serve, because a fill cannot read the entry that it evicts and its earlier lookup may have
seen an entry that another fill has since replaced.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

No clock is divided or generated inside the block. The clocks are given in the following table.

=======  ========  ===================  ========  ===================================
Clock    Port      func                 shift     Domain contents
=======  ========  ===================  ========  ===================================
clk      clk       1.176 ns (850 MHz)   10 ns     everything but the APB slave
pclk     pclk      10 ns, asynchronous  10 ns     APB slave and its half of the handshake
=======  ========  ===================  ========  ===================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. The modes are ``func`` and
``shift``.

6.2 Clock-domain crossing
-------------------------

The control and status registers live in the clk domain. APB reaches them through a four-phase
request and acknowledge handshake whose lines rest at 0 and pass through two-flop synchronizers, and
the held address and data are qualified by them. After its own reset, each side ignores the other's
line until it has seen it at 0, so a reset of one side never makes a request or an acknowledge.

The clk side exports its reset state to the pclk domain through a synchronizer, in a second
four-phase handshake whose answer is the pclk side's sight of it. The exported state stays set after
the reset until the answer has come back and the request line is at 0, and it is set again only once
the answer has fallen. A reset that comes before then is held over, and the clk side performs no
transfer meanwhile. While the state is seen on pclk, the APB slave ends every transfer with
apb_pslverr and raises no request, and a transfer that was waiting is ended with an error and its
request withdrawn. A reset of a few clk cycles can fall between two pclk edges, so both sides must
agree that it happened before either performs the waiting transfer. The acknowledge and the read data
of a transfer performed before the reset have no reset, so that it still ends normally. The
handshake's own three clk flops have no reset either and settle while presetn is asserted. The held address, data and
write flops of the pclk side have no reset, so that a presetn while the clk side samples them leaves
stable values. The handshake needs at least three clk edges in every pclk period.

6.3 Resets
----------

Each domain has its own reset, synchronized inside by two flops. In the clk domain these clear the
port readies, and a third flop gives the logic its reset one edge later. Every flop has a synchronous
reset or none, because no ASAP7 scan flop has an asynchronous one. rst_n is the reset of the core that
contains the load/store unit, the walker and the maintenance source, so transactions open on the
east, west and south ports are discarded with it. No port accepts a transfer while the logic behind
it is in reset. The effect of each reset alone is stated in the interface document, section 9.

7 Memories
==========

The block contains 22 macros of the kit's SRAM views, listed in the following table with their
placement regions.

==================  =====  ========================  ==================  ========
Macro               Count  Use                       Size (um)           mW each
==================  =====  ========================  ==================  ========
fakeram_256x64      8      L2 tags, one per way      16.72 x 42.00       1.5
fakeram_256x64      8      L2 data, one per way      16.72 x 42.00       1.5
fakeram_256x128     1      replacement state         16.72 x 84.00       2.5
fakeram7_256x32     1      reuse counters            8.36 x 42.00        1.0
fakeregfile_64x64   4      PTT tag and translation   8.36 x 28.00        1.0
==================  =====  ========================  ==================  ========

The macros cover 13,928 um2. Their views have all pins on one long edge on M4, with the clock,
address and control pins in the upper half, and they block M1 to M4 only. Their timing views are
typical only (218 ps clock to output, 50 ps setup and hold), so they are derated by 10% and every
figure that rests on them is an estimate.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle of aspect 1.3:1, wider than tall, fixed at RTL freeze. Utilization is the
standard-cell area over the core area that the macros leave. The core is sized from the netlist that
enters placement, with scan flops and clock gates, so that this utilization is 52%:

    core area = macro area + cell area / 0.52

The plan's estimate of 7,000 um2 of cells gave 13,928 + 7,000 / 0.52 = 27,390 um2, about 189 um by
145 um. The 24-entry netlist after the floorplan step, with scan flops and clock gates, holds
7,297 um2 (run gp-l1-24), so the core is 13,928 + 7,297 / 0.52 = 27,961 um2. Taken to whole rows
and sites at 1.3:1 this is a core of 190.620 um by 146.610 um and a die of 192.780 um by 148.770 um
with a 1.08 um margin. The macros cover 49.8% of the core. The floorplan check
(scripts/check_floorplan.tcl) reports the utilization.

8.2 Regions
-----------

The macros are placed in R0, MY, MX or R180, which keep the pin edge vertical, and signals cross them
on M5 to M7. The regions are given in the following table.

=====================  ========================================================================
Region                 Contents
=====================  ========================================================================
north row              L2 tag macros of ways 0 to 7, flush with the north edge, in MX or R180,
                       in four pairs whose pins face a shared channel, clock and address pins
                       toward the band
256x128                upright across the north row and the band, beside the tag pairs nearest
                       the L2 control, pins facing it
south row              L2 data macros of ways 0 to 7, flush with the south edge, in R0 or MY, each
                       below its way's tag macro
channels               tag compare and partial data select of two ways, address and write-data
                       buffers
band, centre           L2 slot control, miss queue, replacement logic, the 256x32 above data macro
                       2, clear of the mouth of the channel of ways 2 and 3
band, east             both pipes' PTT pairs beside the east edge (pipe 0 above pipe 1), L1
                       entries, S0 to S4 registers
band, west             walker interface, line register, PFB
south edge, west end   clk pin at the corner, pclk, resets, APB and scan ports west of the first
                       channel, maintenance port between the first and the second channel
east and west edges    lookup ports (about 365 pins) and walker ports (about 630 pins)
=====================  ========================================================================

With 42 um macro rows the band between them is about 61 um high. The north row leaves about 38 um of
its width for channels and row ends, the south row about 55 um. A pair of 256x64 macros faces its
channel with 278 signal pins. The channel signals run north and south on M3 (36 nm pitch), M5
(48 nm) and M7 (64 nm), so a channel of 9.5 um offers about 264 + 198 + 148 = 610 tracks, and the pin
escapes use M4. The channel widths are confirmed at global route. Placement density beside the PTT
macros is capped so that the late change fits. The band below the 256x128, where it narrows to
20 um, is held to 40% density and a 5 um strip beside the 256x32's pin edge to 50%, so that the
band's east-west wires and the macro's pin escapes keep their tracks (runs/ir-grid.rst).

9 Clock tree
============

The clk pin is at the south-west corner. The farthest sinks are the PTT macros and L1 flops at the
east end of the band and the clock pins of the eastern tag macros at the band's north edge, about
290 um away. The plan was a placed trunk of SLVT buffers to the middle of the band and a balanced
tree below it, with a budget of 110 ps for the trunk and 190 ps for the tree, which with 5% OCV is
315 ps against the 350 ps limit, with 80 ps of skew.

Hand-placed trunks were tried and rejected (runs/cts-trunk-trials.rst). Built on the trunk's end,
the tree builder grew an unbalanced tree behind every clock gate, and held as fixed cells the trunk
added levels. The tree is therefore built by the tree builder from the port in SLVT cells. Its root
buffers run about 135 um along the band on M6 and M7 with the builder's double-spacing rule and
act as the trunk, and every macro clock pin gets a leaf buffer of its own inside the register tree.
In run signoff-l1-24 the extracted insertion delay is 231 ps at the slow corner and 156 ps at the
fast one, with 40 ps and 28 ps of skew over registers and macro clock pins
(scripts/clock_report.sh). The north-row macros are
placed in MX or R180 because their clock pins would otherwise sit at the north edge, 330 to 390 um
from the clock pin.

pclk has a small tree of its own for the 88 flops of the APB slave.

10 Power grid
=============

10.1 Supply boundary
--------------------

The block's supply pins are its M9 straps, 1.6 um wide, with VDD and VSS each every 10.8 um across
the whole height of the die. The parent grid lands on every M9 strap and owns the drop above them.
The specification's 3% per rail is the block's own share, measured from those pins at the typical
supply of 0.7 V at which the drop is judged, so each rail has 21 mV.

10.2 Currents
-------------

The sign-off power adds a figure to each macro view's own power. That figure is the specification's
macro power less the view's own mean at the workload, and never below 0. The kit's views draw more
than the specification assumes for three of the four macros, and that surplus stays in, so the grid
carries 62.5 mW of macro power against the specification's 31.5 mW. The following table gives the
figures of run ir-grid (runs/ir-grid.rst).

==================  =====  ==============  ===========  ========  ===========
Macro               Count  Specification   View's own   Added     Drop uses
                           (mW each)       (mW each)    (mW)      (mW each)
==================  =====  ==============  ===========  ========  ===========
fakeram_256x64      16     1.5             2.420        0         2.420
fakeram_256x128     1      2.5             2.424        0.076     2.500
fakeram7_256x32     1      1.0             2.419        0         2.419
fakeregfile_64x64   4      1.0             4.715        0         4.715
==================  =====  ==============  ===========  ========  ===========

With 10.2 mW of standard cells the block draws 72.6 mW, 104 mA on each rail. The regions are given
in the following table.

=========================================  =========  =======  ===========================
Region                                     Power      Current  Area
=========================================  =========  =======  ===========================
PTT register files, both pipes             18.9 mW    27 mA    four of 8.36 um x 28 um
L2 tag and data rows                       38.7 mW    55 mA    sixteen of 16.72 um x 42 um
256x128 and 256x32 in the band             4.9 mW     7 mA     two macros
standard cells                             10.2 mW    15 mA    about 14,000 um2 of cells
=========================================  =========  =======  ===========================

The register files are the densest load, 6.7 mA each on 234 um2, and they set the grid.

10.3 Grid and drop budget
-------------------------

M1 and M2 rails follow the rows and reach M5 through stacks every 5.4 um. M5 straps (0.12 um) and
M6 straps (0.288 um) cross the core and the macros at 5.4 um for each net, and an M8 and M9 mesh
(1.6 um) at 10.8 um for each net feeds them through stacks of two rows of cuts from M5 to M8. M7
carries only the vias of these stacks. Each register file has a grid of its own, with M5 straps
every 1.08 um for each net over its 18 M4 bars of each net and stacks of four rows to M8. The
256x128 has one as well, with the core's M5 straps but only one M6 strap pair in four, because the
band's east-west wires cross it on M6, the only horizontal layer above it.

The stacks of the core grid are held to two rows of cuts. Each stack lands on M6, where it takes
about four of the nine M6 tracks of a 0.57 um routing cell, and over the macro rows M6 is the only
horizontal layer left for signals. The mesh at 10.8 um doubles the number of stacks against the
first grid, so the rows of cuts were halved to keep the M6 tracks that the stacks take about as
they were.

The 21 mV of each rail are split along the path of a register file's current in the following
table. The estimates use the kit's sheet and cut resistances (M5 0.463 ohm a square, M8 0.401,
V4 and V5 11.8 ohm a cut, V6 and V7 8.2).

=========================  ==============================================  =========  =========
Part                       Design                                          Budget     Estimate
=========================  ==============================================  =========  =========
M4 bars to M5              144 crossings of one cut for each net           1 mV       0.6 mV
M5 straps over the macro   0.12 um every 1.08 um, at most 5.4 um to a      3 mV       1.7 mV
                           stack
M5 to M8 stacks            four rows, one stack every 10.8 um a strap,     4 mV       2.3 mV
                           0.32 mA each
M8 mesh                    1.6 um every 10.8 um, fed by M9 every 10.8 um   3 mV       0.6 mV
M8 to M9                   about 190 cuts a crossing                       1 mV       0.1 mV
standard-cell rails        M1 and M2 to M5 every 5.4 um                    3 mV       0.6 mV
margin                                                                     6 mV
=========================  ==============================================  =========  =========

The first grid had the M8 and M9 mesh at 21.6 um and no grid of the register files' own. An M5
strap then ran up to 10.8 um to its stack with the whole current of a register file on one or two
straps, and the drop reached 29.6 mV (4.2%) with the macro figures above, and 10.5% and 13.5% with
the specification's figures counted on top of the views' own (run signoff-l1-24). The grid of this
section was sized with the router's own drop analysis on the routed database
(scripts/grid_drop.tcl) and confirmed by the sign-off (runs/ir-grid.rst).

11 Timing budgets
=================

The port budgets of the specification are external delays from the mean clock arrival at the
registers. The internal budgets at 1.176 ns, 35 ps of setup uncertainty, 5% OCV and a 10% derate on
the typical-only SRAM views are given in the following table.

===============================  ===================================================
Path                             Internal time
===============================  ===================================================
east input to S0 or S1 register  1,176 - 470 = 706 ps, less 35 ps uncertainty
S4 register to east output       1,176 - 530 = 646 ps, less 35 ps uncertainty
west input or output             1,176 - 640 = 536 ps, less 35 ps uncertainty
south maintenance port           1,176 - 590 = 586 ps, less 35 ps uncertainty
APB                              10 - 5 = 5 ns on pclk
PTT read to S2 register          240 ps of derated access, wire, at most eight gates
L2 tag read to hit register      240 ps of derated access, channel wire, compare
===============================  ===================================================

Cells are LVT, with SLVT on the critical paths and the clock trunk, up to 35% of all cells. Every
crossing and asynchronous input is bounded by one core period, 1.176 ns.

12 Test
=======

Full scan uses 16 chains balanced by length, with the pclk flops in a chain of their own, and shifts
at 100 MHz. Clock gates are ICG cells whose test enable is scan_en. The scan ports stand in the RTL
with the outputs tied low until the chains are stitched. No chain ends on a synchronizer's first
stage.

13 Late change
==============

The hardware dirty-state update treats a store that hits a translation with dok at 0 (clean and
writable) in the PTT or the L1 as a miss, so that the walker marks the page dirty. CTRL bit 3
enables it. Everything it needs is in the base revision: the store bit on every lookup and walk
request, the dok bit in the PTT, L1, L2 and PFB, and a reserved control bit. Because fills update in
place, the change only gates the hit terms of the PTT, the L1, the L2 tag compare and the PFB with
the store and dok bits. An L2 fill keeps choosing its way by the ungated tag match (VPN, size and
ASID), so the dirty refill of a page replaces its clean copy rather than a second way. A store to a
clean page that is not writable hits, so the load/store unit
receives the attributes that raise its permission fault, and a load that merged with such a store is
never made to fault. The PTT and L1 hit logic keeps at least 60 ps of setup slack at the slow corner
for the added term.

14 Spare cells
==============

14.1 Sizing
-----------

A block that is placed eight times in the processor must take a late change after its base layers
are fixed, so the base revision holds spare cells from placement on. The size of the spare set
follows from the changes that this block has taken. The dirty-state update of the ECO revision was
carried into the routed base with 88 cells of netlist edits (run eco-cofactor), whose kinds are given
in the following table with the spare cells that each would take.

=========================================  =====  =============================================
Cells of the dirty-state edits             Count  Spare cells for each
=========================================  =====  =============================================
INVx1                                      27     1 inverter
AO21, AO32, AO33 (and-or)                  24     2 (AO22 or AOI22 with an inverter or NAND2)
OA21, OA22, OA222, OA331, OA332 (or-and)   15     2 (OAI22 with an inverter or NOR2)
AND2, AND3, AND4                           10     1 to 2 (NAND2 and NOR2 with an inverter)
OR2, OR3, NAND2, NOR2, OAI21               5      1 to 2
SDFHx1 (new registers)                     7      1 scan flop
=========================================  =====  =============================================

The dirty-state update would therefore take about 27 inverters, about 110 two-level gates and 7
flops. The metal change of the metal revision (interface, section 13) takes 3 flops and 23 gates
(section 14.3). The spare set holds some multiple of the first, about 1.5% of the placed cells.

14.2 Clusters
-------------

The spares stand in clusters of 15 cells each, on four adjacent rows and 1.9 um wide. The mix of one
cluster is given in the following table.

=========================  =====  ===========================================================
Cell                       Count  Use
=========================  =====  ===========================================================
SDFHx1                     1      register, a scan flop like every other
INVx2, INVx4               2, 1   inverters of two strengths
BUFx2, BUFx4               1, 1   buffers of two strengths, the stronger for a long net
NAND2x1, NOR2x1            2, 2   two-input gates
AOI22x1, OAI22x1, AO22x1   1, 1,  two-level gates; AO22 also serves as AND2 or OR2
                           1
XOR2x1                     1      comparison and parity
TIELOx1                    1      holds every spare input of the cluster at 0
=========================  =====  ===========================================================

There are 56 clusters, 840 cells. The sites come from scripts/spare_plan.py, which reads the
placed DEF's rows and macros and writes flow/spares.txt, and are chosen greedily so that every point
of the rows on a 2 um grid lies within 18 um of a cluster, and within 11 um in the east of the band
(x above 120 um), where the PTT and L1 logic stands. Clusters keep 0.5 um from every macro and stay
out of the channel mouths (8 um into the channel and 6 um into the band), out of the band below the
256x128, out of the band east of the 256x128 where global routing overflowed (runs/ir-grid.rst,
section 3), and out of the 5 um strip beside the 256x32's pin edge. Of the 56 clusters, 21 stand in
the east of the band, 14 elsewhere in the band and 21 in the channels, at the die's west and east
ends and below the 256x128.

flow/spares.tcl inserts the clusters after global placement, before the scan chains are stitched.
Each cell is placed on its row's sites and orientation with status FIRM, so that legalization,
repair, the tree and fill leave it where it is; don't-touch is not used on the cells, because a
don't-touch flop stops the tree builder. Every gate input is on the cluster's tie cell, and the
outputs are left open. The tie net is don't-touch, because repair would otherwise give each of its
pins a tie cell of its own; a change lifts that before it reconnects a pin. The spare flop is a scan
flop like every other: its SE is on scan_en, its clock on clk from the clk port, so that the tree
builder hangs it on an ungated clk leaf, never on pclk or behind a clock gate, and its scan input
and output are stitched into a clk chain with the other flops. Only its D is tied. A change that
uses it therefore changes neither the tree nor a chain. scripts/spare_check.py checks every
layout for this (``make spare-check``).

14.3 Metal revision
-------------------

The metal revision uses 3 spare flops and 23 spare gates of six clusters, chosen by
scripts/metal_edits.py as the clusters nearest the registers that each part of the change reads.
The APB terms that the change reads (CTRL write and hold, read start, reset, CTRL and ID selects) are
taken from the nets that carry them, found by their function. The parts are given in the following
table.

======================================  ========  =================================================
Part                                    Cells     Function
======================================  ========  =================================================
CTRL bit 4 and its read-back            1 flop,   the register with reset and write enable, a
                                        8 gates   buffer for the net to the pipes, bit 4 of the
                                                  read data
ID 0x5044_0002                          5 gates   the ID read select, bit 0 cleared and bit 1 set
                                                  for it
store bypass, each pipe                 1 flop,   the S2 bypass register, the S2 PTT hit gated by
                                        5 gates   the S1 bypass, the S4 refill gated by the S2 one,
                                                  and a buffer beside the S1 store register
======================================  ========  =================================================

The new register's net runs about 150 um from the APB slave in the south-west to both pipes, so it
is driven by the cluster's BUFx4. A net that gains a load more than 30 um from its driver gets a
spare BUFx4 beside the driver, because the slew at SS otherwise exceeds the 320 ps limit (pipe 1's
S1 store register stands 100 um from its cluster). The PTT hit path gains an inverter and a NOR2
after the comparison, against the 60 ps that section 13 keeps on it.

15 Verification
===============

The reference model (model/) and the self-checking testbench (tb/) are written from the interface
document. The runs and the review findings that each covers are listed in tb/README.rst and in the
design review record (doc/design_review.rst). The ordering and reset rules of the maintenance engine,
the miss queue and the walker interface are model-checked in Murphi (model/murphi/, ``make model``).

Sign-off is the ``signoff`` command, configured in signoff/parsley_dtlb.toml with the specification's
limits in signoff/parsley_dtlb.limits.toml. The block is flat, so no flat-timing script across levels
exists. Checks that the command does not make are the project's own scripts (scripts/).

The bench prints the figures of the following table, which the limits hold as goals.

=======================================  =============================================  ======
Figure                                   Meaning                                        Limit
=======================================  =============================================  ======
``FIGURE translations_per_cycle``        hits of both pipes per cycle, workload hit     >= 2.0
                                         phase
``FIGURE l2_slots_per_cycle``            L2 slots used per cycle while L2 work waits    >= 1.0
``FIGURE ptt_hit_latency``               largest base-to-response count of a PTT hit    <= 4
=======================================  =============================================  ======

16 The 1.0 GHz grade
====================

The grade ``parsley_dtlb_1ghz`` is the base revision's RTL built again for a clk period of 1.0 ns at
the slow corner, for the processor's faster part. It keeps the released outline (192.78 x 148.77 um),
the pins at their released places, the ports, the registers, the cycle behaviour and the ID of the
base, so that it takes the base's place in the core floorplan unchanged. Its layout is its own,
built by ``make grade`` from the same floorplan, power grid, scan, clock tree and spare-cell scripts
as the base's, in build/grade/.

16.1 Targets and budgets
------------------------

The grade's limits are the base's with clk at 1.0 ns and the crossings and asynchronous inputs
bounded by 1.0 ns. pclk and scan shift stay at 100 MHz. The port budgets are the specification's,
so the whole 176 ps of the shorter cycle falls inside the block. The internal times are given in the
following table.

===============================  ===================================================
Path                             Internal time at 1.0 ns
===============================  ===================================================
east input to S0 or S1 register  1,000 - 470 = 530 ps, less 35 ps uncertainty
S4 register to east output       1,000 - 530 = 470 ps, less 35 ps uncertainty
west input or output             1,000 - 640 = 360 ps, less 35 ps uncertainty
south maintenance port           1,000 - 590 = 410 ps, less 35 ps uncertainty
APB                              10 - 5 = 5 ns on pclk
===============================  ===================================================

The PTT and L1 hit endpoints keep at least 60 ps of setup slack at SS for a late change, as in
section 13. The specification's macro power is taken at 850 MHz, so the grade's figures are those
times 1000/850, and the sign-off adds to each view's own power as in section 10.2. The view's own
power grows by the same ratio. The figures are given in the following table.

==================  =====  ==============  ===========  ========
Macro               Count  Specification   View's own   Added
                           (mW each)       (mW each)    (mW)
==================  =====  ==============  ===========  ========
fakeram_256x64      16     1.76            2.847        0
fakeram_256x128     1      2.94            2.852        0.088
fakeram7_256x32     1      1.18            2.846        0
fakeregfile_64x64   4      1.18            5.547        0
==================  =====  ==============  ===========  ========

16.2 Paths of the released base at 1.0 ns
-----------------------------------------

The released base's routed database (release 1.1) was timed at SS with the grade's constraints and
its own extracted parasitics, with no new layout (``make grade-trial``). Of its endpoints, 175 miss
and 808 have less than 60 ps. The misses are given by class in the following table, with the fix
planned at each cause.

====================================  =====  ========  ==============================================  ==========================================
Class                                 Count  Worst ps  Worst path                                      Planned fix
====================================  =====  ========  ==============================================  ==========================================
east ports                            0                                                                none
west ports                            0                                                                none
south ports                           26     -22.8     inv_valid to u_maint.l1_inv_vpn[24]             placement near the pins and sizing, no
                                                                                                       clock offset on port registers
macro outputs (tag compare, state     0                                                                none
word, data select)
paths into macros                     28     -51.5     u_l2.pfill_state[1] to the 256x128's wd_in[64]  buffering and sizing of the fill into the
                                                                                                       state macro
clk/pclk crossing                     0                                                                none
pipes and L1 search                   72     -47.6     u_pipe0.s4_vpn[19] to u_missq.waiting[0]        resynthesis at 1.0 ns, sizing, SLVT
APB statistics counters               11     -52.8     u_apb.u_regs.event_replay[1] to count[3][31]    resynthesis at 1.0 ns (the counter's
                                                                                                       carry chain), sizing
replacement and copy                  37     -32.8     u_repl.copy_valid[1] to copy_tag_valid[3][5]    resynthesis, sizing
prefetch buffer                       1      -11.1     u_walk.offer_mask[4] to u_pfb.usefulness[2][2]  sizing
miss queue, L2 control, maintenance,  0                                                                none
walker, other
====================================  =====  ========  ==============================================  ==========================================

Every class that misses is one of flop-to-flop or macro input paths in a netlist that was
synthesized for 1.176 ns, so the first step is resynthesis at 1.0 ns rather than a change of the RTL.

16.3 Paths of the RTL synthesized and placed at 1.0 ns
------------------------------------------------------

Synthesis at 1.0 ns estimated the clock missed by 21 ps (2.1%, walk_rsp_ready to its port), against
4 ps to spare at 1.176 ns, with 45,767 cells against 45,615. The placed database was timed with the
same constraints, with the pins fixed at the released places, on placement wires with ideal clocks
and LVT cells, before repair. Of its endpoints, 28 miss and 124 have less than 60 ps. The misses are
given by class in the following table.

====================================  =====  ========  ===================================================
Class                                 Count  Worst ps  Worst path
====================================  =====  ========  ===================================================
pipes and L1 search                   26     -19.0     u_l1.g_entry[6].vpn[19] to u_missq.ls_fill_vpn[2]
other ports                           2      -26.2     u_pipe1.s2_base_tag[1] to scan_out[14]
every other class                     0
====================================  =====  ========  ===================================================

Resynthesis closes the counters, the replacement logic, the macro inputs and the south port paths
before any repair. What is left is the L1 search into the miss queue's fill notice and the S4
response registers, which timing repair after the tree sizes, and the last flop of chain 14 to its
scan output in the functional mode. No path showed that it could not
close, so the RTL has no patch for the grade.

16.4 Fixes in order of cost
---------------------------

The fixes were planned in this order, and each is used only as far as the layout needs it.

1. Placement and macro places within the outline. The grade keeps the base's floorplan and the
   timing-driven placement.
2. Buffering and sizing by the repairs after placement, the tree and global routing, with SLVT
   cells from the tree on, at most 35% of the cells.
3. Clock latency adjustments on internal sinks and macro clock pins within the 80 ps skew limit.
   Port registers get none, because sign-off holds them within 50 ps of the mean arrival and their
   hold at FF is small.
4. RTL retiming, only where a report of the layout synthesized and placed at 1.0 ns shows a path
   that cannot close, as a patch applied to a copy under build/ that keeps every port's cycle
   behaviour.

The layout closed with steps 1 and 2 (runs/grade.rst).

16.5 Hold, drop and power
-------------------------

Hold at FF grows harder with every SLVT swap. In the release 1.1 sign-off power report, the base's
SLVT cells leak 0.035 mW of its 2.94 mW at the typical corner and its macros 2.84 mW, so the leakage
that the grade's extra swaps add is small against the dynamic power, which scales with the clock. The estimates before layout
were as follows. The power is the base's 69.7 mW of internal and switching power times 1000/850,
82.0 mW, plus 2.94 mW of leakage and about 0.02 mW for twice the SLVT cells, about 85 mW in all. The
static drop grows with the current, from 0.96% and 1.09% to about 1.12% and 1.28% per rail, within
the 3% limit. Hold repair keeps its 15 ps margin at FF, as in the base.
