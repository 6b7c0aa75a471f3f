..
   ----------------------------------------------------------------------------
   views-base.rst   Hand-off views of the routed base revision
   ----------------------------------------------------------------------------

===============================================
Run views-base: hand-off views, base revision
===============================================

1 Run
=====

``make views`` was run on the routed base revision in
``build/layout/results/asap7/parsley_dtlb/base/``, whose DEF has 1,166 signal
ports and 59,456 nets. It wrote the views of the integration notes
(doc/integration.rst, section 2) into ``build/views/base/`` and checked them
with ``scripts/check_views.py``. Every check passed. The check printed the
following lines.

::

    PASS lef            SIZE 192.780 x 148.770 um, 1166 signal pins, supplies VDD 9 on M9, VSS 9 on M9
    PASS liberty        slow: OpenSTA reads it, 1166 pins, clocks clk, pclk, 0.63 V, median clock-to-output 368.9 ps, clk tree 169.0 to 212.8 ps, pclk tree 45.0 to 49.6 ps
    PASS liberty        fast: OpenSTA reads it, 1166 pins, clocks clk, pclk, 0.77 V, median clock-to-output 220.2 ps, clk tree 116.6 to 145.9 ps, pclk tree 31.1 to 34.9 ps
    PASS spef           slow: 59133 nets of 59456 in the layout (58928 routed), 1166 ports
    PASS pins           1166 signal pins and 18 supply straps (south 176, east 364, west 626, area 18)
    NOTE rtl            /work/main/rtl/parsley_dtlb.v differs from the layout: 17 ports only in the RTL (ls_fill_asid (16 bits), walk_idle)
    check_views: PASS /work/main/build/views/base: 11 passed, 0 failed

The SPEF holds 205 nets more than the DEF routes, which are the unread inputs
with a pin and no wire. The 323 DEF nets that it lacks have neither wire nor
port.

2 Times
=======

The views were built twice from an empty folder. The wall time of each step
is given in the following table. The first build ran the port timing script
before it counted the paths between clocks.

====================  ==========  ==========
Step                  First (s)   Second (s)
====================  ==========  ==========
GDS and netlist       0.05        0.06
LEF abstract          3.90        2.69
SPEF, slow and fast   7.92        6.82
timing model, slow    16.45       12.56
timing model, fast    21.39       10.97
port timing, slow     5.34        4.41
port timing, fast     6.91        3.99
pin order             1.10        0.69
check                 20.51       15.61
whole target          86.7        60.2
====================  ==========  ==========

The whole target also hashes the layout's files, which the steps do not
count. A second ``make views`` with nothing changed took 23 s, for the hash
and the check.

3 Faults met
============

The first check failed the SPEF of both corners with every port missing::

    FAIL spef           1166 ports missing from the slow SPEF (apb_paddr[0], apb_paddr[10], apb_paddr[11], apb_paddr[1], apb_paddr[2] and 1161 more)

The script took only lines that begin with ``*`` as ports, and the
``*PORTS`` section names them plainly. It now takes every line of the
section. The time file of a failed check also held the timer's note of the
exit status, which ``-q`` now keeps out.

The check was then shown to fail on a copy of the views with a truncated
slow Liberty, LEF and fast SPEF and one pin missing from the pin order
(scripts/README.rst, section 6.3). It failed those five checks and passed
the other six.

4 Other checks
==============

The shift check passed on the routed netlist of this revision (work folder in
``build/views/``)::

    scan_shift_check: PASS /work/main/build/layout/results/asap7/parsley_dtlb/base/6_final.v: chains 16 shifts 846

5 Not checked
=============

The timing models were not compared with flat timing of the block in a
parent, and the abstract's obstructions were not compared with the GDS. The
port timing figures come from the views' own extraction, not from a sign-off
run. No timing model of the shift mode was written. The views are of the
layout before ls_fill_asid and walk_idle were added to the RTL, and must be
made again from the next layout. The ECO revision has no routed database
yet, so ``make views-eco`` was only run to see it stop on the missing
database::

    views: /work/main/build/eco/layout/results/asap7/parsley_dtlb/base/6_final.odb is missing or empty

6 Second run
============

``make views`` was run again on the layout that ``make final`` built in the working checkout, whose
routed picture equals that of run signoff-base (commit 74b3860), with the two new ports and the grid of run ir-grid. It
took 50 s, and every check passed::

    PASS lef            SIZE 192.780 x 148.770 um, 1183 signal pins, supplies VDD 18 on M9, VSS 18 on M9
    PASS liberty        slow: OpenSTA reads it, 1183 pins, clocks clk, pclk, 0.63 V, median clock-to-output 370.2 ps, clk tree 164.3 to 214.7 ps, pclk tree 45.9 to 51.0 ps
    PASS liberty        fast: OpenSTA reads it, 1183 pins, clocks clk, pclk, 0.77 V, median clock-to-output 222.4 ps, clk tree 112.2 to 144.0 ps, pclk tree 31.0 to 35.0 ps
    PASS pins           1183 signal pins and 36 supply straps (south 176, east 380, west 627, area 36)
    check_views: PASS /work/main/build/views/base: 11 passed, 0 failed

The ECO revision's views were not made, because its layout does not meet its limits (README).

