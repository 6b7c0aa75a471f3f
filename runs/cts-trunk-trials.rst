..
   ----------------------------------------------------------------------------
   cts-trunk-trials.rst   Clock trunk and macro clock pins, trial trees
   ----------------------------------------------------------------------------

==============================================
Run cts-trunk-trials: trunk and macro clocks
==============================================

1 Cause
=======

The clk pin sits at the south-west corner and the farthest sinks are the PTT
macros and L1 flops at the east end of the band. The Parsley-DTLB plan
(section 9) asks for a placed trunk of SLVT buffers to the middle of the band,
a balanced tree below it, and the macro clock pins on the register tree.
Before the tree was written into the flow, five trees were built by hand in
layout tool sessions on the same resized database (3_place.odb of the first
pass of route-l1-24), each written to DEF and measured by
``scripts/clock_report.sh`` with parasitics estimated from the placement.

2 Trials
========

The trials are given in the following table, with insertion delay and skew
in ps at the slow corner, macros included. The figures of E are the tree
builder's own.

=====  =================================================================  =========  =====  ======
Trial  Tree                                                               Insertion  Skew   Result
=====  =================================================================  =========  =====  ======
A      tree builder from the clk port, LVT cells, -max_skew 40            360.5      45.8   fail
B      as A with SLVT buffers (BUFx16f root, BUFx4f to BUFx12f)           329.4      62.8   pass
C      five placed BUFx16f SLVT trunk cells to (90, 74) um, tree built    505.5      217.5  fail
       on the trunk's end and on each clock gate's output (-clk_nets)
E      the same trunk held by set_dont_touch, tree built from the port    302        17     worse
G      B with the macro pins taken off before the tree and hung after     367.1      121.5  fail
       it on buffers fed from the nearest ungated leaf's parent net
=====  =================================================================  =========  =====  ======

With ``-clk_nets`` the builder grows a separate tree behind each of the 57
clock gates and does not balance it against the trunk's tree, so the gated
registers came about 200 ps after the others (C)::

    [INFO CTS-0901]  Latency 119.0 - 128.7 ps, skew 9.7 ps, ... (trunk end)
    [INFO CTS-0901]  Latency 101.8 - 104.4 ps, skew 2.5 ps, ... (one gate's tree)

Building from the port with the trunk held made the builder treat the trunk
as gates in the path, with 12 to 13 levels and a latency of 285 to 302 ps by
its own estimate, against 201 to 229 ps for B. It left the last trunk net
unbuffered when that net was held too. The figures of E are the builder's,
because its DEF was measured with the macro pins left on the port's net. Hanging the macros by hand (G)
put them on long wires and made the PTT macros the latest sinks.

In B the builder gives every macro clock pin a leaf buffer of its own inside
the clk tree, beside the register leaves, so the macros are on the register
tree and balanced with it. It also buffers the long way from the corner pin
with the same SLVT cells. No separate macro tree is built.

3 Fix
=====

The flow builds tree B. ``flow/pre_cts.tcl`` sets the SLVT buffer list and root
cell, gives the upper half of the levels the builder's rule of double
spacing, and puts the nets above the leaves, the way from the pin among
them, on M6 and M7 (``set_routing_layers -clock``). ``CTS_ARGS`` bounds the
skew at 40 ps. A trunk of cells placed by hand remains open: it needs the
gated branches balanced, which the tree builder offers only when it builds
from the port.

4 Result
========

On the routed layout of run route-l1-24 (fifth pass), with the extracted
SPEF, the tree gives the figures of the following table. The builder's root
cell (BUFx16f) stands at the clk pin and drives one net of about 135 um on M6
and M7 to the second cell (BUFx12f) at (78.2, 60.5) um in the band, so the
tree has a trunk of two SLVT cells of its own placing.

======  =============  ========  ==========================================
Corner  Insertion max  Skew      Earliest sink
======  =============  ========  ==========================================
slow    228.0 ps       38.4 ps   the 256x128 clock
fast    152.4 ps       26.9 ps   the 256x128 clock
======  =============  ========  ==========================================

The trial figures rest on estimated wires at the platform's 51 ohm/um for
clock nets and on the typical-only macro views, so they are estimates.
