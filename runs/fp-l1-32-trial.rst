..
   ----------------------------------------------------------------------------
   fp-l1-32-trial.rst   Outline from the cell area entering placement
   ----------------------------------------------------------------------------

========================================
Run fp-l1-32-trial: outline from cells
========================================

1 Purpose
=========

The outline is 1.3:1, wider than tall, and is sized so that the standard
cells take 52% of the core area that the macros leave, counted on the
netlist that enters placement (Parsley-DTLB specification, section 8.1). The
first floorplan of the 32-entry netlist was therefore run at the outline of
the plan's estimate, only to measure that netlist.

2 Cause
=======

The plan sized the core at 189 um x 145 um from 7,000 um2 of cells. The
netlist after the floorplan step, with its 10,607 scan flops and 65 clock
gates, held 8,009 um2, as ``make outline`` (``scripts/outline.tcl``) reads
it from the floorplan database. At the plan's outline that is 59.0% of the
room beside the macros, so the band and channels would have started well
over the plan's density.

3 Fix
=====

The core is the macro area plus the cell area over 0.52, taken to whole rows
(0.27 um) and sites (0.054 um) at 1.3:1:

=====================  ==============================================
Quantity               Value
=====================  ==============================================
Macro area             13,927.8 um2 (22 macros, by their LEF)
Cell area              8,009.4 um2
Core area wanted       13,927.8 + 8,009.4 / 0.52 = 29,330.5 um2
Core                   195.156 um x 150.120 um (556 rows), 29,296.8 um2
Die                    197.316 um x 152.280 um, 1.08 um margin, 1.296:1
Utilization            52.1% beside the macros, macros 47.5% of the core
=====================  ==============================================

The core was written into ``flow/config.mk`` (``CORE_WIDTH``,
``CORE_HEIGHT``). The following table compares the two outlines.

===========================  ==================  ==================
Figure                       Plan's outline      Fixed outline
===========================  ==================  ==================
Core (um)                    189.054 x 145.530   195.156 x 150.120
Utilization beside macros    59.0%               52.1%
Band between the rows (um)   61.5                66.1
North row free width (um)    38.6                44.7
===========================  ==================  ==================

4 Derived sizes
===============

Of the 44.7 um that the north row leaves, the four pair channels take 5 um
each, the gap before the state macro's pins 4 um and the east strip 3 um, so
the west strip is 17.7 um. A 5 um channel holds about 139 tracks on M3, 104
on M5 and 78 on M7, less about 8 for the M5 straps, which covers the 278
signals of a pair of 256x64 macros. The PTT pairs stand 6 um from the east
edge with an 8 um shared channel, and the counter macro stands 18 um west of
the state macro's pins, leaving that room for the L2 control between them.
