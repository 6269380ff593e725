Top scan: spine chains and a wider spine
========================================

The top had been placed with plain flops in the spine, and the spine's ``scan_out[39:32]`` tied
low in the RTL. The spine's 3,166 flops are now scan flops (``sg13g2_sdfrbpq_1``) on eight
chains, and the spine is 240 um wide instead of 175 um. All timing below is setup at the slow
corner with ideal clocks, 5% derates and uncertainty, on lane views written from the placed lane,
so the figures are estimates.

Scan stage
----------

A new stage between floorplan and power grid (``make top-scan``) swaps the flops and puts every
scan enable on ``scan_en``. The first attempt crashed in ``scan_replace`` although no grid was
built yet::

    Signal 11 received
     2# dft::utils::ReplaceCell(odb::dbBlock*, odb::dbInst*, odb::dbMaster*, ...)
     3# dft::ScanReplace::scanReplace(odb::dbBlock*)

In copies of the floorplan it crashed with as few as 12 flops left, and it did not crash when it
ran before the floorplan's supply connection. That connection is the trigger. The top's
floorplan made it, while the lane makes it only in its grid stage, so the top's supply connection
moved into its power-grid stage as well. The scan stage also frees the spine's ``scan_out`` ports
from their tie cells, because placement buffers every driven port and a buffer behind a tie would
stay behind once the chain takes the port::

    [INFO FLW-0021] 3166 scan flops on scan_en
    [INFO FLW-0024] scan_out[32] to scan_out[39] freed from their ties

Chains
------

The spine has 2,484 flops on ``clk_core``, 569 on ``clk_sample`` and 113 on ``clk_ring``. At
540 a chain that takes five core chains and two sample chains, and the ring gets the last.
Placement stitches them by location after global placement, numbered from 32. The reset
synchronizers are named ``*_reset``, not ``*sync*``, so their first stages get a pattern of
their own, and each of the 20 first stages now feeds only its own second stage (D and SCD)::

    [INFO FLW-0035] chain 32: 497 flops
    [INFO FLW-0035] chain 33: 497 flops
    [INFO FLW-0035] chain 34: 497 flops
    [INFO FLW-0035] chain 35: 497 flops
    [INFO FLW-0035] chain 36: 496 flops
    [INFO FLW-0035] chain 39: 113 flops
    [INFO FLW-0035] chain 37: 285 flops
    [INFO FLW-0035] chain 38: 284 flops

A trace of the placed database from each ``scan_in`` through the repair buffers found every chain
on one clock, ending at its own ``scan_out``, and no scan flop left off a chain. The lanes'
chains pass from port to port and were not touched. The scan shift simulation
(``scripts/scan_shift``), run on the placed top with the placed lane as its block, shifted all 40
chains end to end (flush, walking one and zero, a pseudo-random sequence), without delays::

    cells 105653, scan flops 13222, on chains 13222, on no chain 0, flops without scan 0
       32     497  497                       pass
       ...
       39     113  113                       pass
    SCAN SHIFT PASS

Spine width
-----------

Scan adds 14.5 um² a flop, 46,000 um² in all, which would have filled the 170 um of rows to 84%.
We sized the rows for about 60% (*Masthead-CIR specification*, Floorplan), which gives a 240 um
spine and a 2,000 x 2,401 um outline. The placed spine came to 345,877 um² in 20,205 cells, 61.3%
of its 235.68 um of rows.

Rebuffer chains
---------------

The first placement with scan, on a working tree that then had 3,158 flops, missed by 0.93 ns.
``repair_timing`` had strung 30 to 40 single-fanout rebuffer cells along result-record paths::

    u_spine.u_frame.detector_buffer$_DFFE_PN0P_/CLK  ...
    rebuffer13221/X (sg13g2_buf_1) ... 33 rebuffer cells in a row ... rebuffer13187/X
    u_spine.u_result.res_data[109]$_DFF_P_/D   required 6.78   actual 7.71   -0.93 (VIOLATED)

    wns max -0.93    tns max -2.07

In a copy of that database, removing the nine chains of 6 to 43 buffers (254 cells) gave
-0.07 ns, and one more repair gave 0.00 ns with no new chain. The placement stage now removes
chains of four or more rebuffer cells after legalization and repairs once more. On the final run
it found none::

    [INFO FLW-0054] 0 buffers in rebuffer chains removed
    tns max 0.00
    wns max 0.00
    u_spine.u_rotator.lane_acc_q[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.69    6.69    0.00 (MET)
    Design area 4289877 um^2 90% utilization.

The smallest hold slack at the fast corner is 0.05 ns, on scan inputs of ring and core flops,
with ideal clocks.

``signoff run signoff/masthead_cir.toml --early build/masthead_cir/placed.odb`` gave SIGNOFF
PARTIAL with lock, constrained (26 items), exceptions (3) and sdc (31) passed. The spine's scan
inputs now drive chains, so they are judged, and no input is cut in every mode.

Before and after
----------------

===========================  ===========================  ===========================
figure                       before (b09b3c8, no scan)    after
===========================  ===========================  ===========================
spine width                  175 um                       240 um
spine rows                   170 um                       235.68 um
block outline                1,935 x 2,401 um             2,000 x 2,401 um
spine cells, placed          19,451                       20,205 (2,083 buffers)
spine cell area, placed      295,000 um²                  345,877 um²
spine utilization, placed    72%                          61.3%
spine scan chains            none, ``scan_out`` tied low  5 x 496-497, 2 x 284-285, 1 x 113
WNS, TNS (clk_core, slow)    -0.02 ns, -0.02 ns           0.00 ns, 0.00 ns
===========================  ===========================  ===========================

The two columns rest on different lane views, since the lane was placed again in between.

Not checked: the clock tree, hold after it and the hold buffers that the 40 ns shift paths
between neighbouring scan flops may need, routing and congestion in the wider spine, the whole
sign-off run (its ``crossings`` check in ``shift`` mode included) and scan shift with delays.
The top's own cells stand at 20,205 against the specification's ceiling of 22,000 before the
clock tree and hold repair. The rotator and the sample FIFO spread from the lane pins at
mid-height down to the south end of the spine, up to 1 mm away. Timing met at placement, but
those paths are the first to watch after the tree.
