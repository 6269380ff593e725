Lane clock tree and routing
===========================

The lane went from its placed database through the clock tree, global and detailed routing to
GDS, on the RTL with its clock gates open during reset (commit fcd1be3).
Timing is read at the slow corner with 5% derates and uncertainty, hold at the fast corner,
with propagated clocks. Up to global route the parasitics are estimates. After detailed
routing they come from the flow's extraction rules, which are nominal, so the sign-off figures
with maximum and minimum RC will differ.

Clock tree
----------

The first tree legalized poorly. Its buffers landed in the strips and in the east column, whose
cells are held in regions, and the legalizer pushed cells up to 381 um away. The accumulate
path then read -3.45 ns. A probe of the column showed bands of 50 um filled to 84% to 110% near
the pins once the tree's buffers stood there::

    COL other 250 2355    clock 670     (um2 in a 55 x 50 um band)
    max displacement 242.2 u

Two changes followed. Tree and repair buffers that land in a region join its group (the
placement's ``settle``), and the lane widened from 850 to 880 um, which makes the column 85 um
wide. The widening also brings the placed lane from 57% to 55%, nearer the specification's 54%.

The SRAM gates then move up their branch of the built tree until each macro is clocked about
0.6 ns before the registers' mean, as planned. That costs the gate enables the same time, and
the first run with it missed by 0.42 ns at ``u_sram_a_even_gate``. Its path had eight column
buffers in a row, because every pass of the column lead-through after a repair buffered again
the nets that an earlier pass had led. Later passes now lead only nets that still cross from one
zone into another::

    before   [INFO FLW-0043] 416 nets led through the east column     wns -0.42 (gate enable)
    after    [INFO FLW-0043] 24 nets led through the east column      wns -0.05

Global route
------------

With the adjustments that the closing notes suggest for large IHP blocks (Metal2 0.65, Metal3
0.5, 0.15 above) the router ran 30 extra iterations and stopped with 548 overflows. Most lay over
the macros, where Metal2 and Metal4 have no capacity, on about 40 nets that the repairs after the
tree had created across the stack, and in the east column, the only upright path past it::

    Metal2   67725  39233  57.93%   1 /  2 / 152
    Metal4  166396  27631  16.61%   0 /  2 / 292
    Total                            5 /  6 / 548

Three global routes of that tree database, side by side, compared the adjustments and the
lead-through after repair. With Metal2 and Metal3 at 0.4 and no lead-through, 136 overflows
remained, all on ten nets over the macros. The rebuilt tree with the lead-through left 29
sideways overflows in the strips, over the upper data bits, and Metal3 at 0.3 removed them. The
repair after global routing then overflowed again by one track in 22 places in the odd strip
(GRT-0232). The strips grew from 16 to 18 rows, and the next global route had none::

    Total   667403  149177  22.35%   0 /  0 /  0
    wns max -0.36    (global-route parasitics, accumulate path into u_sram_b_odd)

Detailed route
--------------

The detailed router cleared 7,256 violations in five iterations in 7 minutes on 8 threads. No
antenna violation was left, so no repair round ran::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    tns max 0.00
    wns max 0.00
    worst slack min -0.03      (fast corner, scan shift into u_code.update_previous/SCD)

The five hold misses of up to 0.03 ns are on scan inputs at the fast corner with the flow's
nominal parasitics, the only misses of this run. The whole sign-off run of the lane judges them
with its own extraction.

Own checks on the routed lane
-----------------------------

============================================  =============  ======================
check                                         limit          routed lane
============================================  =============  ======================
core insertion, lane pin to register          2.7 ns         2.638 ns
SRAM clock pins before the registers' mean    0.7 ns (plan)  0.51 to 0.60 ns
clock nets over fanout 8                      0              0 of 815
flops behind a clock gate                     90%            97.3% (2,446 of 2,514)
utilization, cells and macros over the core   54%            60.25% (miss)
scan shift, all 8 chains                      pass           pass
============================================  =============  ======================

Standard cells take 400,523 um² routed, against the 330,000 um² that the outline assumed, with
201,957 um² of macros on a core of 1,000,010 um². The outline that gives 54% with today's area is
929.44 x 1,228.04 um; that figure is for the outline at RTL freeze.

==========================  ========  ========  ========  =====  =====  ===============
run                         WNS (ns)  TNS (ns)  hold      ovf    DRC    area (um²)
==========================  ========  ========  ========  =====  =====  ===============
tree, 850 um, no settle     -3.45     -196.82   +0.05                   placed 546,217
tree, 880 um, early SRAMs   -0.42     -3.28     +0.08
tree, lead-through fixed    -0.05     -0.06     +0.08
global route, 0.65 / 0.5    \-        \-        \-        548
global route, 16-row strip  \-        \-        \-        22
global route, 18-row strip  -0.36     -9.19     +0.08     0
detailed route              0.00      0.00      -0.03     0      0      cells 400,523
==========================  ========  ========  ========  =====  =====  ===============
