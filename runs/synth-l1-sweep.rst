..
   ----------------------------------------------------------------------------
   synth-l1-sweep.rst   Cell counts of the L1 size parameter
   ----------------------------------------------------------------------------

=====================================
Run synth-l1-sweep: L1 size by cells
=====================================

1 Purpose
=========

The size of the L1 data TLB (``L1_ENTRIES``) is set after the first synthesis
to the value whose placed cell count comes nearest the 50,000 standard cells
of the estimate, within the accepted range of 24 to 48 (Parsley-DTLB
specification, section 2). The committed RTL was synthesized at four sizes
by ``make synth L1_ENTRIES=N``, with the functional constraints, LVT cells at
the slow corner and every register kept, and each netlist was then taken
through global placement on the outline of the 32-entry netlist by ``make
place L1_ENTRIES=N``.

2 Results
=========

The following table gives the counts. Synthesis counts include the 22
macros. Placed counts are the standard cells at global placement, without
macros and the 6,935 taps, with the scan flops, the port buffers and the
buffers of timing-driven placement. Cell area is that of synthesis, before
the scan flops go in.

==========  ==========  =========  ===========  ==========  ==============  ================
L1_ENTRIES  Synthesis   Registers  Cell area    Placed      Placed, off     Slack at global
            cells                  (um2)        cells       50,000          placement (ps)
==========  ==========  =========  ===========  ==========  ==============  ================
24          45,362      9,775      6,559        51,326      +1,326          +119.2
32          50,315      10,607     7,211        56,651      +6,651          -28.1
40          54,972      11,439     7,907        63,328      +13,328         +35.4
48          59,605      12,271     8,558        68,206      +18,206         +46.3
==========  ==========  =========  ===========  ==========  ==============  ================

Each added L1 entry costs about 600 synthesized cells and 104 register bits,
and about 700 placed cells. Placement adds 13% to 15% to the synthesized
count. The slack at 24, 40 and 48 entries was taken on the 32-entry outline,
so those runs had other densities (47.5%, 56.8% and 61.6% at the
floorplan), and their slacks do not rank the sizes.

3 Decision
==========

Counted after synthesis, 32 entries come nearest 50,000 (50,315). Counted
after placement, as the specification's rule reads, 24 entries do (51,326
against 56,651). The flow stays at 32, the default of the RTL parameter,
because the testbench and the sign-off checks of the RTL use that default
and a size other than it must be set in the RTL. At 24 entries the outline
would be 190.620 um x 146.610 um (7,297 um2 of cells at the floorplan). The
choice between the two readings is open.
