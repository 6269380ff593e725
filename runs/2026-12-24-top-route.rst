Top clock tree and routing
==========================

The top went from its placed database through the clock tree and global routing on the views of
the routed lane (commit 1e1a40c), and then on to detailed routing. All timing is at the slow
corner with propagated clocks, estimated parasitics and sign-off's 1.12 times the nominal
capacitance.

240 um spine
------------

The first clock tree stopped in legalization (DPL-0036) after 515 hold buffers, because the
placer had packed the south third of the spine, with the FIFO, rotator, frame control and ring
segment, to 77% to 83% of its rows against 45% to 50% in the north. A placement density of
0.63 instead of 0.78 evened that out to 71% to 74% in the south, and the next tree built::

    tns max -1.48    wns max -0.89     (u_spine.u_detector.tag_mask[1], 15 rebuffer cells in a row)
    [INFO RSZ-0032] Inserted 535 hold buffers.

A global route of that database, stopped after five congestion iterations, showed that the
spine cannot carry the top's wires. The lanes own Metal1 to Metal5 over their area, so every
wire between the lanes' pins, the block pins and the spine's units runs upright in the spine::

    Metal2   114592  100490   87.69%    2 / 12 / 37373
    Metal3   159625  119217   74.69%    9 /  2 / 25132
    Total    647905  363891   56.16%   16 / 26 / 78153

The long nets in the overflowing cells are the lanes' scan chains from the south pins to the
lane pins at mid-height and the spine's own nets between the detector in the north and the
FIFO and rotator in the south.

360 um spine
------------

The spine widened to 360 um (block 2,180 x 2,400 um), with a placement density of 0.50 and
Metal2 and Metal3 adjustments of 0.25. Repair after the tree now only sizes and swaps once the
chains of rebuffer cells are removed, so it strings no new ones::

    clock tree      tns max 0.00    wns max 0.00    worst slack min 0.08   (497 hold buffers)
    global route    Total  981348  250662  25.54%   0 / 0 / 0            (7 seconds)

Repair with global-route parasitics then added 1,563 buffers on 897 long nets, and legalizing
them moved cells up to 940 um. Some nets were left far over their limits, and one o21ai_1 in the
rotator drives 0.65 pF with a 9.7 ns slew::

    u_spine.u_rotator.lane_acc_q[0]/D   required 10.39   actual 17.06   -6.67 (VIOLATED)
    scan_out[34] (output)               required  8.09   actual 11.55   -3.45 (VIOLATED)
    tns max -38.88    wns max -6.67    (74 buffers left in rebuffer chains)

A second round of electrical repair at global route added 650 more buffers, which the
legalizer again moved up to 742 um, and the incremental global route then stalled in its
congestion passes for more than 20 minutes, so that round was dropped. Which cells moved that
far was not established; the likely cause is that repair puts buffers on the
straight route of long nets over the margins and channels, which have no rows. The first
round's database went on to detailed routing.

Detailed route
--------------

The detailed router started from 21,838 violations and came down to 1,270 in four iterations,
then slowly, in a hot spot of Metal2 spacing faults and shorts on the spine's Metal2 around
x = 1,090 um and y = 1,300 to 1,500 um, where the four lanes' pins and their 641 antenna diodes
meet::

    [INFO DRT-0199]   Number of violations = 21838.
    [INFO DRT-0199]   Number of violations = 1270.
    [INFO DRT-0199]   Number of violations = 72.
    [INFO DRT-0199]   Number of violations = 2.     (15th optimization iteration)

This state was landed with the router still on its iterations at 2 violations, so the top has no
final database, GDS, hand-off views or whole sign-off run yet. Not run at the top, therefore:
DRC, LVS, static drop, the power ratios and flat timing.

Own checks on the global-routed top
-----------------------------------

These read the global-routed database with placement parasitics, so the timing figures are
estimates::

    clk_core   spine 3.793 ns   lanes 3.993 ns (pin 1.219 to 1.336 ns + 2.657 ns inside)   limit 5.1
    clk_sample 2.221 ns                                                                  limit 2.7
    Flops behind sg13g2_slgcp_1: 2984 of 3166 (94.3%, target 90%)
    west channel, u_lane2 to u_lane0: 59.64 um (at most 60)
    SCAN SHIFT PASS   (all 40 chains, the lanes as their routed netlists, 13,222 scan flops)

The spine's registers reach up to 3.79 ns, against the lanes' latest at 3.99 ns, so they sit
0.2 ns below the lanes as planned; the earliest spine registers arrive at about 1.5 ns, and
497 hold buffers cover that spread.

Long-wire limit of 1,200 um
---------------------------

A probe on the clock-tree database repaired long wires and legalized, as global route does, and
listed what moved. At the 400 um limit the repair found 876 long wires, placed 1,440 buffers on
them, and legalizing moved 503 buffers by more than 50 um, up to 794 um. They were the long-wire
buffers of the 900 um nets from the west and east pins, placed on the straight route over the
channels and the lanes, where there are no rows, and pulled back into the spine::

    794.121 wire15897 sg13g2_buf_4   2029.087 1105.634 -> 1259.52 1081.08
    769.907 wire15816 sg13g2_buf_4    171.189 1146.596 ->  939.84 1145.34

The resizer itself says that the limit is too short (RSZ-0065: max wire length less than 1388u
increases wire delays). At 1,000 um the same probe found 147 long wires and moved 70 buffers,
with WNS 0.00 after legalizing against -0.54 ns at 400 um. The limit is now 1,200 um, which keeps
the pin nets whole, and a new clock tree and global route gave::

    Total  981348  250662  25.54%   0 / 0 / 0
    [INFO RSZ-0038] Inserted 109 buffers in 104 nets.
    tns max -5.22    wns max -0.76    worst slack min 0.06

The worst paths are now the detector's noise product (a ripple of 35 gates with a chain of 25
rebuffer cells and an a22oi_1 on a 0.1 pF net) and the FIFO read data into the frame control.
A trial that removed the rebuffer chains at global route and repaired by sizing alone gave
-0.79 ns, because an nand3_1 of the same cone then drove 0.11 pF over 400 um between two parts
of the detector that placement had spread along the spine; it was not adopted. The database of
the 1,200 um run went on to detailed routing.

Detailed route to 30 iterations
-------------------------------

The detailed route of the 1,200 um database followed the earlier run almost exactly: 18,660
violations after the first iteration, 102 after the eleventh, and 2 from the 21st on, at the same
a21oi_1 under the sample clock net as before::

    violation type: Metal Spacing
        srcs: net:u_spine.u_detector.peak_product\[16\] net:clknet_1_1_1_u_spine.u_frame.sample_clk
        bbox = (1099.5400, 1415.6000) - (1099.5750, 1415.8900) on Layer Metal2

The earlier run kept its two markers from the 15th iteration to the 53rd, so the router now stops
at the 30th (``ROUTE_END_ITERATION``). Two antenna rounds followed (34 nets, then 2), each with
its own detailed route, and the stage wrote ``routed/6_final.odb`` after 80 minutes on 8 threads.

ECO stage
---------

The ECO (``flow/masthead_cir/eco.tcl``) moved the two cells under the markers by three sites,
stripped the wires of their 8 nets and routed them again. The router then reached 0 violations
in its 8th iteration, with no antenna violation::

    [INFO FLW-0091] 2 router markers
    [INFO FLW-0092] _23238_ moved by three sites from a marker
    [INFO FLW-0092] _23254_ moved by three sites from a marker
    [INFO FLW-0096] 8 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

Timing repair in the ECO failed in three ways, so none is in the stage. Any resize on the loaded
routed database crashed in the resizer's callback into the global router (SIGSEGV in
``GlobalRouter::addDirtyNet``, from ``SizeUpMove`` and ``SwapPinsMove``), also with sign-off's
parasitics read first and with ``global_route -end_incremental`` called first. After a global
route of the whole level in the same session, the resizer stopped on a net whose wires the
router had left alone (RSZ-0074, ``found route to 1 pins, expected 5``). The placement estimates
of this database read -0.27 ns where the nominal extraction reads -0.22 ns, with single
endpoints 0.36 ns apart, so a repair would have needed a margin of about 0.5 ns.

With the flow's nominal extraction, the final top reads::

    tns max -1.42    wns max -0.20    worst slack min 0.01
    u_spine.u_frame.lane_smp_i[7]/D          -0.20   (FIFO read data into the frame control)
    u_spine.u_detector.noise_product[11]/D   -0.16   (noise scaling, a ripple of 35 gates)
    u_spine.u_capture.group_q[10]/D          -0.20   (sample capture after four hold delay cells)

========================  ==========  ==========  ==========  ========  =====
run                       WNS (ns)    TNS (ns)    hold (ns)   overflow  DRC
========================  ==========  ==========  ==========  ========  =====
2862447 global route      -6.67       -38.88      \-          0
f448391 global route      -0.76       -5.22       +0.06       0
4284911 routed, ECO       -0.20       -1.42       +0.01       0         0
========================  ==========  ==========  ==========  ========  =====

The routed figures are the flow's nominal extraction; sign-off adds 12% to the capacitance at the
slow corner. The layout picture of the final top is ``masthead_cir_routed.png``.
