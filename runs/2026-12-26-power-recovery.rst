Power recovery, release 1.2
===========================

Release 1.1 (c55e8f6) met the idle and detection ratios, but the block drew 173.64 mW of
standard-cell power at full load, 149.50 mW of it in the four lanes. Release 1.2 had to take a
tenth off that, at its causes, and be built from RTL, with the ring copy check of release 1.1
folded into ``rtl/``. This record gives where the power went, the three largest consumers that
the function does not need, the change we made, its review and the release run.

Where the power goes
--------------------

``make power-breakdown`` reads each of sign-off's power runs (its database, parasitics and
activity, all at the typical corner), computes every cell's power again in OpenSTA and splits
it by unit and by kind. Logic goes to the unit of the registers that it feeds, and a tree
buffer to the unit whose gated clock it carries. The register clock pins are the registers'
power with every other pin quiet. The rows add up to the run's own figure, or the script fails
(it does so when given the lane's rows and the top's run). The sign-off lines that the tables
rest on, from the release run of release 1.1::

    cir_lane      total | 40.41 mW on the run test=workload, mode func, corner typ_1p20V_25C
                  power_mw 40.406, macro_power_mw 3.030, clock_power_mw 12.476,
                  sequential_power_mw 15.363, combinational_power_mw 9.537
    masthead_cir  power_mw 185.754, macro_power_mw 161.623 (the lanes), clock_power_mw 13.547,
                  sequential_power_mw 8.115, combinational_power_mw 2.469

One lane of release 1.1 at full load, mW (the last column is the part of the clock tree that
serves the unit, which the row "clock tree and gates" holds):

====================  ====================  ===================  =============  =====  ======  ==============
unit                  clock tree and gates  register clock pins  register data  logic  total   its clock tree
====================  ====================  ===================  =============  =====  ======  ==============
delay line            0.000                 5.112                4.179          0.095  9.386   6.377
correlation trees     0.000                 2.955                2.221          6.948  12.124  3.445
code                  0.000                 0.011                0.206          0.003  0.220   0.005
accumulate            0.000                 0.340                0.173          2.051  2.565   0.354
read                  0.000                 0.069                0.018          0.266  0.353   0.022
BIST                  0.000                 0.068                0.005          0.054  0.127   0.002
resets and root       0.000                 0.006                0.000          0.119  0.125   2.271
clock tree and gates  12.476                0.000                0.000          0.000  12.476
total                 12.476                8.561                6.802          9.537  37.376
====================  ====================  ===================  =============  =====  ======  ==============

The spine of release 1.1 at full load, mW:

=======================  ====================  ===================  =============  =====  ======  ==============
unit                     clock tree and gates  register clock pins  register data  logic  total   its clock tree
=======================  ====================  ===================  =============  =====  ======  ==============
sample capture and FIFO  0.000                 1.152                1.878          1.678  4.708   1.537
frame control            0.000                 0.594                0.197          0.031  0.822   0.600
rotator                  0.000                 1.876                1.211          0.554  3.641   2.879
detector                 0.000                 0.779                0.215          0.141  1.135   0.797
result link              0.000                 0.039                0.020          0.001  0.061   0.003
ring                     0.000                 0.101                0.010          0.000  0.111   0.009
BIST                     0.000                 0.000                0.012          0.001  0.013   0.002
resets and root          0.000                 0.027                0.002          0.003  0.033   7.721
nets to the lanes        0.000                 0.000                0.000          0.061  0.061   0.000
clock tree and gates     13.547                0.000                0.000          0.000  13.547
total                    13.547                4.570                3.545          2.469  24.131
=======================  ====================  ===================  =============  =====  ======  ==============

In idle a lane draws 1.435 mW, 1.056 of it in the ungated root of its tree, and the spine
13.725 mW: 8.486 in its tree (6.918 in the ungated root), 4.477 in the sample capture and FIFO,
which run in every cycle, and 0.552 in the frame control.

The three largest consumers that the function does not need:

1. **Clock trees of sg13g2_buf_16 alone.** The tree builder was given no buffer list, took the
   strongest buffer for every stage (``CTS-0050 Root buffer``, ``CTS-0051 Sink buffer`` and
   ``CTS-0049 Characterization buffer`` all ``sg13g2_buf_16``) and used 710 of them in a lane
   for 2,510 flops, leaves of at most eight flops included, and 1,580 at the top. The trees
   toggle with the core clock (266 million transitions a second at the clock pin) wherever
   their gates are open, and drew 12.48 mW of each lane's 37.38 and 13.55 of the spine's 24.13,
   a third of the block. A leaf needs the drive for eight clock pins and 60 um of wire.
2. **The delay line shifts every sample.** Each valid group (89.4% of core cycles in the
   ``workload`` window, the activity of ``smp_valid``) clocks all 1,017 delay-line flops, and
   each of their D pins changes with the sample behind it. Their clock pins drew 5.11 mW, their
   data 4.18 mW and their branch of the tree 6.38 mW, 15.7 mW of a lane. Of them, 126 stages of
   8 bits (1,008 flops) shift, and the port stage's 9 flops run on the ungated clock, while only
   one stage's worth of new data enters in each cycle.
3. **The spine's ungated clock root.** 7.72 mW at full load and 6.92 mW in idle, half of the
   spine's idle power, go into the root of its tree: the trunk from ``clk_core`` to the four lane
   pins and the spine's gates, and 119 delay buffers (2.50 mW) that hold the spine's branches
   back to the lanes' insertion.

Candidate fixes, estimated before building
-------------------------------------------

=========================================  ========================  ==============================================
fix                                        saving, estimated         cost
=========================================  ========================  ==============================================
lane tree from sg13g2_buf_4 leaves and     about 5 mW a lane, 20 mW  none in cells; about 15,000 um² less area, so
sg13g2_buf_8 above, sg13g2_buf_16 at the   in the block              the outline must shrink to keep 54%; some 0.1 ns
root (half of the tree's internal power)                             more insertion inside the lane
samples stay in place and the code's       9 to 10 mW a lane         254 flops of rotating code and 127 stage gates,
alignment rotates                                                    about 16,000 um², beyond the outline's point;
                                                                     a new unit structure to review
top tree from smaller buffers below its    about 5 mW                0.35 ns more insertion at the spine (trial)
trunk
=========================================  ========================  ==============================================

The first fix alone was enough for the target, so it is the one we built. The lane's tree is
built with ``-buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16
-sink_clustering_buffer sg13g2_buf_4`` (``flow/cir_lane/cts.tcl``, ``finish.mk``). A trial on
release 1.1's placed lane gave 31.92 mW (tree 12.48 to 7.05 mW), 17,091 um² less cell area and
52.5% utilization of the old core, so the lane lost six rows (*Masthead-CIR specification*,
Lane outline).

The top keeps its tree. A trial of the lane's buffers on release 1.1's placed top put the
spine's latest register 0.35 ns later at global route (4.175 against 3.822 ns on placement
estimates), 0.27 ns after the lanes' latest, and the sample clock's latest at 2.62 ns against
2.7 ns.

Review
------

A fresh reviewer got the plan, the requirements, the specification, the flow scripts and the
trial's data (``doc/design_review.rst``, P1 to P4). P1 is serious: the trial lane missed setup
at sign-off by 0.037 ns on one read-modify-write path, in the adder and not in the tree, and the
ECO cannot size its slowest gates up. We built no fix for it beyond the rebuild in the new
outline, which the release run then met at +0.017 ns. P2 says that the top's kept tree breaks
the spine rule too. P3 and P4 corrected the plan's area and row counts.

Release run
-----------

The first candidate, 8e4c99a, ran ``make -j2 signoff NUM_CORES=8`` on a clean clone with an
empty build folder in 1 h 42 min. The lane passed its whole run (setup +0.017 ns). The top
missed setup by 0.191 ns on two endpoints of the detector's parabolic fit, through one gate::

    setup/func/slow_1p08V_125C: -0.19067 ns (at least 0), u_spine.u_detector.curvature[25]$_DFFE_PP_/Q
      to u_spine.u_detector.first_path[16]$_DFFE_PP_/D; 2 of 7215 endpoints miss, by 0.2666 ns in all
         1   77.3775    1.1789    1.0691    5.8048 ^ _11994_/Y (sg13g2_o21ai_1)

A ``sg13g2_o21ai_1`` drove 77 fF of wire with a slew of 1.18 ns. The top's ECO sizes up gates
that slew more than 0.25 ns on a failing path, but the kit has no larger ``o21ai``, so it left
the gate alone. The ECO now puts a ``sg13g2_buf_4`` at the output of such a gate when it slews
more than 0.5 ns, and the buffer takes over the net's loads and wire (a3f4a4c). On the routed
top of 8e4c99a that stage added the one buffer, and sign-off's timing read setup +0.188 ns and
hold +0.040 ns in every mode.

The release run is the same command on a clean clone of a3f4a4c with an empty build folder,
00:57 to 02:39 UTC (1 h 42 min), exit 2. The lane's databases and reports came out byte-identical to those of
8e4c99a from synthesis through the lane's ECO, and so did its sign-off figures. The top's routed database was byte-identical to that of 8e4c99a,
and its ECO added the one buffer. The verdicts::

    cir_lane                     PASS     (29 passed; setup +0.017 ns, hold +0.085 ns, 34.87 mW)
    masthead_cir                 OPEN     (30 passed, mutants 25 of 30 open; setup +0.188 ns,
                                           hold +0.040 ns, power_mw 163.62 against the goal of 168.4)
    VERDICTS PASS

Every own check passed but one::

    SRAM clock pins against the clk_core registers' mean of 2.020 ns (plan 0.7 ns early, within 0.2)
      MISS u_sram_b_even.u_macro/A_CLK is 0.462 ns early, not 0.7 within 0.2
      MISS u_sram_a_even.u_macro/A_CLK is 0.462 ns early, not 0.7 within 0.2
    INSERTION FAIL (4 missed)

so ``make signoff`` exited with 2. The clock tree stage placed each macro gate to land 0.69 to
0.74 ns early on placement estimates, and after routing the macro branches, now behind
``sg13g2_buf_4`` sink buffers, came out later (0.462 to 0.542 ns). Sign-off's hold and setup at
the macros pass. In release 1.1, behind ``sg13g2_buf_16``, estimate and result agreed within
0.04 ns. It is listed as open.

Power from the power runs (``make power-table`` and the own ``power-ratios``)::

    workload    top cells  lane cells  all cells    SRAMs
    full           24.136      31.842    151.505   12.119
    idle           13.885       1.364     19.342    0.001
    detection      34.605       3.981     50.528    3.456
    idle        12.77% (at most 15%)  pass
    detection   33.35% (at most 35%)  pass

The full load is 12.7% below release 1.1's 173.64 mW, against the target of a tenth. Idle and
detection are 0.13 and 0.16 mW below release 1.1's, which is little: the top's idle power rose
from 13.73 to 13.89 mW with the rebuilt spine, and the lanes' idle power, mostly the ungated
root of their trees, fell by only 0.07 mW each.

After the release run, ``make ring-reset-timing`` on its netlists and parasitics passed at both
corners (541 steps each, none failing, D6 margin 10,595 and 8,776 ps), and ``make antenna-strict``
on its GDS found one net of the spine at 200.57 against 200, which is listed as open.
``make release`` took 35 min 35 s and exited with 2, as it must while the mutation bar is
open::

    SIGNOFF PASS cir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL masthead_cir (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt
    VERDICTS FAIL

Before and after
----------------

Release 1.1 from its release run (c55e8f6), release 1.2 from this one. Power is standard
cells at the typical corner, each lane counted with its own run on the same workload.

==============================================  ================  ================
figure                                          release 1.1       release 1.2
==============================================  ================  ================
block, full load (mW)                           173.64            151.50
block, idle (mW)                                19.47             19.34
block, detection (mW)                           50.69             50.53
one lane, full load (mW)                        37.38             31.84
one lane's clock tree and gates (mW)            12.48             7.01
top's own cells, full load (mW)                 24.13             24.14
top run's power with SRAMs and lanes (mW)       185.75            163.62
lane cells and macros, routed (um²)             607,834           590,326
lane die (um)                                   931.2 x 1,228.5   931.2 x 1,205.82
lane utilization                                54.02%            53.46%
block die (um)                                  2,283 x 2,537     2,283 x 2,492
lane setup / hold (ns)                          +0.080 / +0.055   +0.017 / +0.085
top setup / hold (ns)                           +0.147 / +0.039   +0.188 / +0.040
clock slew, lane / top (ps)                     103.1 / 128.5     122.9 / 80.7
lane insertion (ns)                             2.214             2.378
spine / lanes' latest core register (ns)        3.678 / 3.600     3.754 / 3.669
SRAM clocks before the lane registers (ns)      0.585 to 0.615    0.462 to 0.542
IR split at 1.25 times full load, VDD / VSS     1.150% / 1.178%   0.952% / 0.967%
==============================================  ================  ================

What was not done
-----------------

The second and third candidates (the delay line's samples left in place, smaller buffers below
the top's trunk) were estimated and not built, since the first met the target. Design review P1
was not fixed beyond the rebuild: the lane's read-modify-write path meets setup by 0.017 ns,
and a larger repair margin on the macros' data inputs and a fanout split for gates without a
larger size remain proposals. The SRAMs' early clock in the lane misses the plan (0.462 ns
against 0.7 within 0.2 on two macros), because the smaller sink buffers made the macro branches
slower after routing than the clock tree stage estimated; it is listed as open. The spine's
latest register still ends after the lanes' latest (P2). The own timing checks still read the
flow platform's copy of the kit's cell Liberty, because sign-off reads that copy too.
