Runs
====

One row for each run that decided something. Timing is setup at the slow corner with 5% derates
and uncertainty, and hold at the fast corner, with ideal clocks before the clock tree and
propagated clocks after it. From the commit 1e1a40c on, the flow's estimates take sign-off's
1.12 and 0.88 times the nominal capacitance at the slow and fast corners; after detailed routing
the flow reports nominal extraction, and sign-off rows are sign-off's own figures. Overflow and DRC are blank
where the run stopped before global or detailed routing. Area is the placed standard-cell
area with the SRAMs (lane) or with the lanes as macros (top).

============  ==========  ==========  ==============  ========  ========  ========  ======  =====  ===========================
date          level       commit      stage           WNS (ns)  TNS (ns)  hold      ovf     DRC    area (um²)
============  ==========  ==========  ==============  ========  ========  ========  ======  =====  ===========================
2026-12-23    cir_lane    (working)   placed          -1.32     -104.74                            535,603 (flat ABC adders)
2026-12-23    cir_lane    (working)   placed          -0.84     -3.00     -0.02                    526,671 (wrapped adders)
2026-12-23    cir_lane    b09b3c8     placed          -0.02     -0.05                              546,217, 57% utilization
2026-12-23    top         b09b3c8     placed          -0.02     -0.02                              4,240,005, 92% with lanes
2026-12-23    top         4544aa1     placed          0.00      0.00      +0.05                    spine 346,000, 61% (scan)
2026-12-23    cir_lane    (working)   clock tree      -3.45     -196.82   +0.05                    850 um lane, no settle
2026-12-23    cir_lane    (working)   clock tree      -0.42     -3.28     +0.08                    880 um, early SRAMs
2026-12-23    cir_lane    (working)   global route    \-        \-        \-        548              Metal2 0.65, Metal3 0.5
2026-12-23    cir_lane    (working)   global route    \-        \-        \-        22               16-row strips
2026-12-23    cir_lane    10acc89     global route    -0.36     -9.19     +0.08     0                18-row strips
2026-12-23    cir_lane    10acc89     detailed route  0.00      0.00      -0.03     0       0      cells 400,523, 60.25%
2026-12-23    cir_lane    10acc89     sign-off        -0.99     \-        +0.031    0       0      24 pass, 5 fail
2026-12-23    cir_lane    1e1a40c     global route    -0.22     -4.44     +0.07     0                RC corners, enable cones
2026-12-23    cir_lane    1e1a40c     detailed route  0.00      0.00      -0.04     0       0      cells 403,626, 60.56%
2026-12-23    cir_lane    1e1a40c     sign-off        -0.70     -3.08     +0.026    0       0      26 pass, 2 fail
2026-12-24    top         (working)   clock tree      -0.89     -1.48     +0.08                    240 um spine, 535 hold buffers
2026-12-24    top         (working)   global route    \-        \-        \-        78,153           240 um spine, 5 iterations
2026-12-24    top         2862447     clock tree      0.00      0.00      +0.08                    360 um spine, 497 hold buffers
2026-12-24    top         2862447     global route    -6.67     -38.88    \-        0                cells moved 940 um
2026-12-24    top         2862447     detailed route  \-        \-        \-        0       2      after 15 iterations
2026-12-24    top         f448391     global route    -0.76     -5.22     +0.06     0                long wires 1,200 um
2026-12-24    top         4a49fc8     detailed route  \-        \-        \-        0       2      30 iterations, 2 antenna rounds
2026-12-24    top         4284911     ECO             -0.20     -1.42     +0.01     0       0      markers moved, nominal RC
2026-12-24    cir_lane    39120e6     ECO sign-off    -0.15     -1.10     +0.029    0       0      27 pass, OPEN
2026-12-24    cir_lane    4ff9389     sign-off        -0.70     -3.08     +0.026    0       0      26 pass, OPEN, 41.9 mW
2026-12-24    top         4284911     sign-off        -0.70     -14.31    +0.034    0       16396  23 pass, FAIL, 422,469 um²
2026-12-24    cir_lane    (working)   placed          -23.02    -48378                             518,526, every buffer stripped
2026-12-24    cir_lane    a365a30     placed          0.00      0.00                               554,014, 931.2 x 1,228.5 um
2026-12-24    cir_lane    a365a30     clock tree      -0.03     -0.08     +0.08                    600,092, buffers every 250 um
2026-12-24    cir_lane    a365a30     global route    -0.61     -12.64    +0.08     0                607,493, 32 chain buffers
2026-12-24    cir_lane    a365a30     detailed route  -0.38     -8.21     +0.03     0                607,504, sign-off's corners
2026-12-24    cir_lane    a365a30     ECO             -0.32     -6.80     +0.03     0       0      607,268, 53.97%
2026-12-24    cir_lane    100f3d7     sign-off        -0.324    -6.80     +0.035    0       1454   25 pass, FAIL, no fill
2026-12-24    cir_lane    25f8024     sign-off        -0.324    -6.80     +0.035    0       0      26 pass, OPEN, 40.5 mW
2026-12-24    top         def4f83     clock tree      -14.68    -7727                              first repair pass, stopped
2026-12-24    top         def4f83     placed          -14.41    -4326                              capture and FIFO boxed
2026-12-24    top         (working)   placed          0.00      0.00                               nothing boxed, 4 threads
2026-12-24    top         (working)   placed          -0.09     -0.12                              capture boxed, 4 threads
2026-12-24    top         (working)   global route    -0.33     -2.52     +0.05     0                5,033,351, ripple adders
2026-12-24    top         bbab429     placed          0.00      0.00                               4,993,879, prefix adders
2026-12-24    top         bbab429     clock tree      -0.04     -0.04     +0.08                    5,075,298
2026-12-24    top         bbab429     global route    -0.19     -0.26     +0.01     0                5,086,496
2026-12-24    top         bbab429     detailed route  -0.34     -0.34     +0.02     0       0      5,086,834, sign-off's corners
2026-12-24    top         (working)   ECO             -0.50     -0.50     +0.02     0       0      drive-strength pass, dropped
2026-12-24    top         1111ba3     ECO             -0.42     -0.42     +0.02     0       0      5,086,839, markers only
2026-12-24    cir_lane    fb6bcb9     sign-off        -0.324    -6.80     +0.035    0       0      26 pass, OPEN, mutants 25
2026-12-24    top         b3b1e8c     sign-off        -0.424    -0.42     +0.029    0       0      26 pass, OPEN, 186.5 mW
2026-12-24    cir_lane    (working)   global route    \-        \-        \-        1                18-row strips, GRT-0232
2026-12-24    cir_lane    02b8e1d     placed          0.00      0.00                               561,464, one adder per macro
2026-12-24    cir_lane    02b8e1d     clock tree      0.00      0.00      +0.08                    604,062
2026-12-24    cir_lane    02b8e1d     global route    -0.08     -0.08     +0.08     0                607,584, sizing-only repair
2026-12-24    cir_lane    02b8e1d     detailed route  -0.03     -0.03     -0.04     0       0      607,584, sign-off's corners
2026-12-24    cir_lane    02b8e1d     ECO             +0.08     0.00      +0.05     0       0      607,631, 54.02%
2026-12-24    cir_lane    02b8e1d     sign-off        +0.080    0.00      +0.055    0       0      28 pass, OPEN, mutants 25
2026-12-24    top         (working)   placed          \-        \-                                 FLW-0033, 2,709 core flops
2026-12-24    top         (working)   global route    -0.04     -0.21     +0.06     0                old lane views, res_data
2026-12-24    top         (working)   global route    -0.00     -0.00     +0.08     0                record shift limited
2026-12-24    top         02b8e1d     placed          0.00      0.00                               4,992,530
2026-12-24    top         02b8e1d     clock tree      0.00      0.00      +0.06                    5,077,294, 151 leaves split
2026-12-24    top         02b8e1d     global route    -0.08     -0.11     -0.05     0                5,088,427
2026-12-24    top         02b8e1d     detailed route  +0.15     0.00      0.00      0       0      5,088,759, sign-off's corners
2026-12-24    top         02b8e1d     ECO             +0.14     0.00      +0.04     0       0      one buf_1 at 303 fF
2026-12-24    top         398b0ef     ECO             +0.14     0.00      +0.04     0       0      5,088,862, buf_1 sized
2026-12-24    top         398b0ef     sign-off        \-        \-        \-        0       \-     gatesim FAIL, seed 2, stopped
2026-12-25    cir_lane    aff1ece     ECO             +0.08     0.00      +0.05     0       0      rebuilt, identical database
2026-12-25    top         bc6fcfd     placed          0.00      0.00                               4,992,977, one-flop ring hold
2026-12-25    top         bc6fcfd     clock tree      0.00      0.00      0.00                     5,075,844, 183 leaves split
2026-12-25    top         bc6fcfd     global route    -0.08     -0.08     +0.04     0                5,086,707
2026-12-25    top         bc6fcfd     detailed route  +0.15     0.00      -0.01     0       0      5,087,300, 21 iterations
2026-12-25    top         bc6fcfd     ECO             +0.15     0.00      +0.03     0       0      5,087,467, 10 delay cells
2026-12-25    top         835933d     sign-off        \-        \-        \-        0       \-     lvs ERROR, lane GDS rewritten
2026-12-25    cir_lane    835933d     sign-off        +0.080    0.00      +0.055    0       0      28 pass, OPEN, 40.4 mW
2026-12-25    top         d32f4e7     sign-off        +0.148    0.00      +0.039    0       0      29 pass, OPEN, 185.7 mW
2026-12-25    cir_lane    594066e     make signoff    \-        \-        \-                         no rule for the lane database
2026-12-25    cir_lane    89b525f     ECO             0.00      0.00      +0.05     0       0      release run, 607,834
2026-12-25    cir_lane    89b525f     sign-off        +0.080    0.00      +0.055    0       0      27 pass, OPEN, lock N/A
2026-12-25    top         89b525f     detailed route  0.00      0.00      -0.01     0       0      release run, 71 minutes
2026-12-25    top         89b525f     ECO             0.00      0.00      +0.03     0       0      5,087,467
2026-12-25    top         89b525f     sign-off        +0.148    0.00      +0.039    0       0      28 pass, OPEN, lock N/A
2026-12-25    cir_lane    66f67ef     sign-off        +0.080    0.00      +0.055    0       0      29 pass, PASS, mutants 27
2026-12-25    cir_lane    66f67ef     release         +0.080    0.00      +0.055    0       0      30 pass, PASS
2026-12-25    top         66f67ef     sign-off        +0.148    0.00      +0.039    0       0      30 pass, OPEN, mutants 25
2026-12-25    cir_lane    87f7d45     sign-off        +0.080    0.00      +0.055    0       0      empty build, 29 pass, PASS
2026-12-25    top         87f7d45     sign-off        +0.148    0.00      +0.039    0       0      empty build, 30 pass, OPEN
2026-12-25    top         (working)   functional ECO  -0.593    \-        \-        0       0      BIST gate fed from a port net
2026-12-25    top         c55e8f6     functional ECO  +0.147    0.00      +0.032    0       0      26 added, 14 removed
2026-12-25    cir_lane    c55e8f6     sign-off        +0.080    0.00      +0.055    0       0      29 pass, PASS, lane unchanged
2026-12-25    top         c55e8f6     sign-off        +0.147    0.00      +0.039    0       0      31 pass, OPEN, mutants 25
2026-12-25    cir_lane    87f7d45     release         +0.080    0.00      +0.055    0       0      30 pass, PASS
2026-12-25    top         87f7d45     release         +0.148    0.00      +0.039    0       0      31 pass, FAIL, mutants 25
2026-12-25    cir_lane    (working)   clock tree      0.00      0.00      +0.08                    buf_4 leaves, 1.1 placement
2026-12-25    cir_lane    (working)   detailed route  -0.17     -0.17     +0.03     0       0      590,619, 52.5% of old core
2026-12-25    cir_lane    (working)   sign-off        -0.037    \-        +0.094                   timing and power, 34.95 mW
2026-12-25    top         (working)   global route    -0.14     -0.17     +0.05     0              buf_4 tree, spine +0.35 ns
2026-12-25    cir_lane    8e4c99a     placed          0.00      0.00                               561,112, 317 core rows
2026-12-25    cir_lane    8e4c99a     clock tree      0.00      0.00      +0.08                    586,025
2026-12-25    cir_lane    8e4c99a     global route    -0.10     -0.14     +0.08     0              590,265
2026-12-25    cir_lane    8e4c99a     detailed route  0.00      0.00      +0.02     0       0      590,282
2026-12-25    cir_lane    8e4c99a     ECO             0.00      0.00      +0.09     0       0      590,325, 3 delay cells
2026-12-25    cir_lane    8e4c99a     sign-off        +0.017    0.00      +0.085    0       0      29 pass, PASS, 34.87 mW
2026-12-25    top         8e4c99a     placed          0.00      0.00                               4,908,327
2026-12-25    top         8e4c99a     clock tree      0.00      0.00      +0.03                    4,992,554
2026-12-26    top         8e4c99a     global route    -0.19     -0.63     +0.06     0              5,002,836
2026-12-26    top         8e4c99a     detailed route  -0.21     -0.31     +0.02     0       0      5,003,408
2026-12-26    top         8e4c99a     ECO             -0.19     -0.27     +0.03     0       0      5,003,482
2026-12-26    top         8e4c99a     sign-off        -0.191    -0.27     +0.040    0       0      29 pass, FAIL, 163.6 mW
2026-12-26    top         (working)   sign-off        +0.188    0.00      +0.040    0       0      timing, ECO buffer on fit
2026-12-26    cir_lane    a3f4a4c     sign-off        +0.017    0.00      +0.085    0       0      empty build, 29 pass, PASS
2026-12-26    top         a3f4a4c     ECO             0.00      0.00      +0.03     0       0      5,003,496, 1 buffer
2026-12-26    top         a3f4a4c     sign-off        +0.188    0.00      +0.040    0       0      empty build, 30 pass, OPEN
2026-12-26    cir_lane    a3f4a4c     release         +0.017    0.00      +0.085    0       0      30 pass, PASS
2026-12-26    top         a3f4a4c     release         +0.188    0.00      +0.040    0       0      31 pass, FAIL, mutants 25
2026-12-26    cir_lane    (working)   sign-off        +0.017    0.00      +0.084    0       0      timing, SRAMs 0.644 to 0.657 ns early
2026-12-26    top         (working)   clock tree      \-        \-        \-                         lane delay buffers, stopped
2026-12-26    top         (working)   clock tree      \-        \-        \-                         split in driver's place, spine -0.097
2026-12-26    cir_lane    46c576d     sign-off        +0.017    0.00      +0.084    0       0      empty build, 29 pass, PASS
2026-12-26    top         46c576d     sign-off        +0.154    0.00      -0.034    0       0      slack fails at read_q[43], stopped
2026-12-26    top         (working)   sign-off        +0.154    0.00      +0.030    0       0      timing, ECO sd3_1 at read_q[43]
2026-12-26    cir_lane    9fe3923     ECO             0.00      0.00      +0.09     0       0      592,072
2026-12-26    cir_lane    9fe3923     sign-off        +0.017    0.00      +0.084    0       0      empty build, 29 pass, PASS
2026-12-26    top         9fe3923     ECO             0.00      0.00      +0.03     0       0      4,999,134, 3 delay cells
2026-12-26    top         9fe3923     sign-off        +0.154    0.00      +0.030    0       0      empty build, 30 pass, OPEN
2026-12-26    top         (working)   clock tree      \-        \-        \-                         3 stages cut, spine 0.208 below
2026-12-26    top         (working)   detailed route  \-        \-        \-        0       0      lane LEF antenna areas, strict 0
2026-12-26    cir_lane    12d9ae2     sign-off        +0.017    0.00      +0.084    0       0      empty build, 29 pass, PASS
2026-12-26    top         12d9ae2     clock tree      0.00      0.00      +0.08                    14 delay buffers cut, 467 hold
2026-12-26    top         12d9ae2     ECO             0.00      0.00      +0.04     0       0      4,994,726, 4 delay cells
2026-12-26    top         12d9ae2     sign-off        +0.060    0.00      +0.040    0       0      empty build, 30 pass, OPEN
2026-12-26    cir_lane    12d9ae2     release         +0.017    0.00      +0.084    0       0      30 pass, PASS
2026-12-26    top         12d9ae2     release         +0.060    0.00      +0.040    0       0      31 pass, FAIL, mutants 25
2026-12-26    cir_lane    9fe3923     release         +0.017    0.00      +0.084    0       0      30 pass, PASS
2026-12-26    top         9fe3923     release         +0.154    0.00      +0.030    0       0      31 pass, FAIL, mutants 25
2026-12-26    cir_lane    (working)   global route    -0.08     -0.09     +0.08     0                spares, decap, 1.0 ns rule
2026-12-26    cir_lane    (working)   sign-off        +0.066    0.00      +0.082    0       0      trial, 22 checks pass
2026-12-26    top         (working)   global route    0.00      0.00      +0.07     0                trial on 1.2.2's lane views
2026-12-26    top         (working)   sign-off        +0.264    0.00      +0.045    0       0      trial, electrical 3 pins 1.02 ns
2026-12-26    top         (working)   sign-off        +0.264    0.00      +0.045    0       0      trial, ECO buffers lane pin, pass
2026-12-26    top         55e103e     clock tree      \-        \-        \-                        empty build, FLW-0073, stopped
2026-12-26    cir_lane    a1b5cec     sign-off        +0.033    0.00      +0.080    0       0      empty build, 28 pass, clocks fail
2026-12-26    top         a1b5cec     sign-off        +0.182    0.00      +0.048    0       0      29 pass, levels fail (lane)
2026-12-26    cir_lane    08fdafe     sign-off        +0.053    0.00      +0.074    0       0      empty build, PASS, 30 pass
2026-12-26    top         08fdafe     ECO             \-        \-        \-                        port violator, stage stopped
2026-12-26    top         1a4ea5c     sign-off        +0.168    0.00      +0.043    0       0      release 1.3, OPEN (mutants)
2026-12-26    cir_lane    (working)   metal ECO       +0.077    0.00      +0.08     0       0      trial, 5 pin swaps
2026-12-26    cir_lane    (working)   metal ECO       +0.14     0.00      +0.08     0       0      trial, swaps, 12 nets spaced
2026-12-26    top         (working)   sign-off        \-        \-        \-                0       trial latch, logic checks pass
2026-12-27    cir_lane    0ecfe7b     sign-off        +0.138    0.00      +0.075    0       0      release 1.3.1, PASS, 30 pass
2026-12-27    top         0ecfe7b     sign-off        +0.170    0.00      +0.044    0       0      faults fail (design list)
2026-12-27    top         a97953c     sign-off        +0.170    0.00      +0.044    0       0      release 1.3.1, OPEN (mutants)
2026-12-27    top         (working)   clock tree      \-        \-        \-                        trial, spine cut 2, 0.248 below
2026-12-27    top         (working)   global route    -0.23     \-        +0.07                     trial, spine cut 2 (-0.04 with 3)
2026-12-27    cir_lane    (working)   clock tree      \-        \-        \-                        trial, no spare buffers, 151 ps
2026-12-27    cir_lane    (working)   clock tree      \-        \-        \-                        trial, spare gate on free clock
2026-12-27    top         (working)   metal ECO       +0.17     0.00      +0.04     0       0      trial, 7 spare diodes, strict 0
2026-12-27    cir_lane    1a4ea5c     sign-off        +0.053    0.00      +0.074    0       0      empty build again, PASS, 29
2026-12-27    top         1a4ea5c     sign-off        +0.168    0.00      +0.043    0       0      release 1.3, OPEN (mutants)
2026-12-27    cir_lane    99e1d4d     sign-off        +0.138    0.00      +0.075    0       0      release 1.3.1, PASS, 30 pass
2026-12-27    top         99e1d4d     sign-off        +0.170    0.00      +0.044    0       0      release 1.3.1, OPEN (mutants)
2026-12-27    cir_lane    4f28c20     sign-off        +0.138    0.00      +0.075    0       0      empty build, 1.3.1's lane, PASS
2026-12-27    top         4f28c20     global route    -0.10     -0.18     +0.08     0                mended spine, first placement
2026-12-27    top         4f28c20     metal ECO       \-        \-        \-                        latch's trace, FLW-0140, stopped
2026-12-27    top         28235c4     sign-off        +0.172    0.00      +0.036    0       1      FAIL clocks, electrical, drc
2026-12-27    top         33c178a     sign-off        \-        \-        \-        0       1      clocks and electrical pass, M2.b
2026-12-27    top         fbb7f31     sign-off        +0.157    0.00      +0.037    0       0      release 1.4, OPEN (mutants)
2026-12-28    top         ca28604     ECO             \-        \-        \-        \-      \-     delay buffers resized, FLW-0176
2026-12-28    top         7263ab5     sign-off        \-        \-        \-        0       0      lane pin step, FAIL clocks
2026-12-28    cir_lane    cf12a0d     sign-off        +0.138    0.00      +0.075    0       0      release 1.4.1, PASS, 30 pass
2026-12-28    top         cf12a0d     sign-off        +0.155    0.00      +0.001    0       0      release 1.4.1, OPEN (mutants)
2026-12-28    top         8151881     ECO             \-        \-        +0.03     0       0      580 smaller leaves, 2nd hold round
2026-12-28    top         8151881     sign-off        +0.081    0.00      +0.016    0       0      release 1.4.2, OPEN (mutants)
============  ==========  ==========  ==============  ========  ========  ========  ======  =====  ===========================

Records:

* ``2026-12-23-lane-place.rst``: accumulate adder mapping and the BIST compare
* ``2026-12-23-top-place.rst``: top placement around the lane abstracts
* ``2026-12-23-mutants.rst``: the mutation check and the tests it called for
* ``2026-12-23-top-scan.rst``: the top's scan chains and the 240 um spine
* ``2026-12-23-lane-route.rst``: the lane's clock tree, global and detailed routing
* ``2026-12-23-signoff.rst``: the lane's two whole sign-off runs
* ``2026-12-24-top-route.rst``: the top's clock tree, the 360 um spine, its routing and ECO
* ``2026-12-24-lane-eco.rst``: the lane's ECO of the SRAM gate enables
* ``2026-12-24-top-signoff.rst``: the top's first whole sign-off run and the own checks
* ``2026-12-24-mutants.rst``: the top's mutation draw after the port tests, and its survivors
* ``2026-12-24-lane-rebuild.rst``: the lane at its 54% outline, its rebuffer chains, tree and ECO
* ``2026-12-24-mutants-ports.rst``: port tests for the survivors at both levels
* ``2026-12-24-top-rebuild.rst``: the top rebuilt on the new lane, its sample box, adders, routing, ECO and whole run
* ``2026-12-24-one-adder-per-macro.rst``: both levels rebuilt on one adder per macro, the
  registered threshold compare, sizing-only repair at global route and the ECOs' sizing and
  hold cells
* ``2026-12-24-mutants-tests.rst``: the commit sweep and the survivors of both draws
* ``2026-12-25-release.rst``: the release run, ``make signoff`` in one piece on a clean clone of
  89b525f, and the antenna probe of both GDS files
* ``2026-12-25-mutants-faults.rst``: scan capture at the ports, planted SRAM faults and proof
  time, against the mutation bars of both levels
* ``2026-12-25-lane-signoff.rst``: the lane's whole run and release run passing, the top's whole
  run open on its mutation bar alone
* ``2026-12-25-ring-copy-eco.rst``: design review D5 shown by a timed netlist run of release
  1.0, the ring copy check, the functional ECO on the routed top and its sign-off (release 1.1)
* ``2026-12-26-power-recovery.rst``: the power breakdown of release 1.1, the lane's clock tree
  from smaller buffers and its shorter outline, the review of the change, the top's ECO buffer
  after a slow gate, and the release run of release 1.2 from an empty build folder
* ``2026-12-26-clock-fixes.rst``: the lane's SRAM clocks aimed earlier, the top's clock leaves
  split in their driver's place, the spine's rule in ``insertion-top``, their review, the top
  ECO's hold cells by the miss, and the release run of release 1.2.1 from an empty build folder
* ``2026-12-26-spine-cut.rst``: three delay-buffer stages off every clock path to a spine
  register, antenna areas on the pins of the hand-off LEF, their review, and the release run of
  release 1.2.2 from an empty build folder
* ``2026-12-26-spares-decap.rst``: spare cells, decap and the data transition limit, their
  trials and review, and the release run of release 1.3
* ``2026-12-26-metal-eco.rst``: the metal-only ECO stage, three attempts at the lane's thinnest
  path, the hold latch of design review D10 on two spares, and the release run of release 1.3.1
* ``2026-12-27-antenna-margin.rst``: the strict antenna net's cause and the ECO's spare diodes
  for nets near the limit, three attempts at the spine's insertion rule, the top's mutation
  survivors, and the release runs of releases 1.3 and 1.3.1 from empty build folders
* ``2026-12-27-sample-reset.rst``: the sample reset's crossing into the core and the status
  snapshot mended, the reset-crossing listing, the top built again from the mended RTL with its
  three ECO fixes, and the sign-off of release 1.4
* ``2026-12-28-top-figures.rst``: the causes of release 1.4's four worse figures, the lane clock
  pin step, the lane's wires in the antenna count, the bad input's new steps, the delay buffers'
  resizing tried and taken out, and the sign-off of release 1.4.1
* ``2026-12-28-detection-power.rst``: the top's clock leaves taken to smaller drivers, the ECO
  stage's second hold round, and the sign-off of release 1.4.2 with detection within its target
* ``ir_map.rst``: the static drop maps of both levels
* ``power_table.rst``: power by workload at both levels, written by ``make power-table``

``signoff.csv`` holds the main figures of each level's recorded sign-off run, as
``signoff run --record`` wrote them; the tool's ``record`` check compares later runs with it.

Pictures, reduced to 480 pixels wide: ``cir_lane_placed.png`` and ``masthead_cir_placed.png``
(placed databases of the b09b3c8 runs), ``masthead_cir_global_route.png`` (the top's 360 um spine
at global route, 2862447), and ``cir_lane_routed.png`` and ``masthead_cir_routed.png`` (the lane
after its metal-only ECO in the build of release 1.4.1, cf12a0d, and the top after its
metal-only ECO in the build of release 1.4.2, 8151881, written by
``flow/common/picture.tcl`` and reduced to 48 colours).
``masthead_cir_eco_cells.png`` shows the spine around the ring control in release 1.1's ECO with
the new cells in green and the new flops named, written by ``flow/masthead_cir/eco_picture.tcl``
of c55e8f6 at 400 pixels and reduced to 12 colours.
