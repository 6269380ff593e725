Clock fixes, release 1.2.1
==========================

Release 1.2 (a3f4a4c) met its power target but left two figures of the clock plan open: the
lane's SRAMs were clocked only 0.462 ns before the lane's registers, against the plan's 0.7 ns
within 0.2, and the spine's latest core register came 0.085 ns after the lanes' latest, where
the plan keeps it below. This record gives the cause of each, the fixes, their review, and the
release run of release 1.2.1, which is release 1.2 with those fixes and a finer hold step in
the top's ECO.

SRAM clocks in the lane
-----------------------

The lane's clock tree stage moves each macro's clock gate up the built tree to the net whose
arrival puts the macro's clock pin nearest 0.7 ns before the registers' mean. In release 1.2 it
hung three gates on ``delaynet_8_clk_core``, whose driver stands at (632, 431) um while the
gates stand at x = 391 um, 75 to 287 um up the lane. Routing drew that net much longer than the
placement estimate, and the gates' clock slew and delay grew with it. Our query of
``u_sram_a_even``'s clock path (the func constraints, placement estimates at the clock tree
stage, sign-off's parasitics after routing)::

    stage            delaybuf_8 load   gate CLK slew   gate CLK to GCLK   macro A_CLK
    clock tree       0.116 pF          0.048 ns        0.336 ns           1.487 ns
    routed           0.253 pF          0.085 ns        0.432 ns           1.558 ns

Against the stage's own estimate, the four macros' lead came out 0.15 to 0.21 ns short, like
for like without the derate: the macros 0.09 to 0.15 ns later and the registers' mean 0.056 ns
earlier. The
stage now aims the gates 0.2 ns earlier (``MACRO_CLOCK_ROUTING_DELAY``) and takes only nets
that a buffer drives, since the root gate (``sg13g2_slgcp_1``) is too weak for the long net.
The walk then ends at the root gate's first buffer, ``clknet_0_clk_lane``, for all four macros,
0.10 to 0.15 ns short of the new aim, and the stage says so::

    [INFO FLW-0070] u_sram_a_even clock gate on clknet_0_clk_lane, macro clock 1.23 ns for 1.08
    [WARNING FLW-0071] u_sram_a_even macro clock misses its aim by 0.14 ns

A trial lane on release 1.2's placement routed with its macros 0.644 to 0.657 ns early, and
the release run's lane is byte-identical to it. Sign-off's timing of that lane is unchanged
(setup +0.017 ns on the read-modify-write, hold +0.084 ns). The reviewer's queries found every
macro input's hold better and every macro input's setup 0.1 to 0.27 ns worse, with at least
0.98 ns left, and the read path from ``A_DOUT`` 0.19 ns better.

The spine against the lanes
---------------------------

The top's clock tree stage splits every clock leaf that spans more than 250 um into two
halves. In release 1.2 the halves hung below the leaf's own driver, one ``sg13g2_buf_16``
deeper than the tree that the builder had balanced. The reviewer found that all 100 spine
registers later than the lanes' latest sat on such leaves: the 283 registers on split leaves
ended at up to 3.754 ns and the other 2,433 at up to 3.589 ns. The halves now take the driver's
place on its input net, unless that net would then pass the fanout limit of 8 (2 of 167
leaves). On the new lane's placed top, with the insertion check on placement estimates::

    leaf split                      spine's latest   lanes' latest   spine below the lanes
    halves below the driver         4.312 ns         4.133 ns        -0.179 ns
    halves in the driver's place    4.230 ns         4.133 ns        -0.097 ns

Two other trials on the same placement were dropped. Delay buffers ahead of each lane's clock
pin met the rule with five ``sg13g2_buf_16`` for lane 0 and four for lane 1 on placement
estimates, and we stopped the trial there. In release 1.1's idle run the spine's 119 root delay
buffers drew 2.50 mW, about 21 uW each, so 16 to 20 of them for four lanes would cost 0.34 to
0.42 mW of idle power, where release 1.2 was 0.13 mW under its idle target. A buffer distance
of 250 um in the top's tree, in place of 100 um, put the lanes earlier still (the spine
0.333 ns after them).

The own ``insertion-top`` check did not test the rule before, and it passed release 1.2. It
now asserts it, and release 1.2's top fails it at 0.085 ns above. Its bad inputs are two
hand-made lane reports, one with a latest register of 1.9 ns (the spine 0.563 ns after the
lanes) and one of 2.9 ns (0.437 ns below), and both fail (``make signoff-checks-bad-inputs``).

Review
------

The two fixes went to one more reviewer, with the requirements, the plan, the specification,
the scripts and the data of release 1.2 and of the trial lane (``doc/design_review.rst``, P5 to
P9). P6 found the cause of the spine's excess, and we built its fix. P5 warned that the new lane
alone puts the spine later, because its latest register is 0.072 ns earlier, and that
lane-to-spine hold at the fast corner drops to 0.043 ns. P7 turned down a wider bound for the
rule that had been fitted to release 1.2's 0.085 ns, so the plan's rule stands. P8 asked for
the second bad input and P9 for the stage's warning.

A first release run of 46c576d
------------------------------

``make -j2 signoff NUM_CORES=8`` on a clean clone of 46c576d with an empty build folder ran
from 04:28. The lane's whole run ended SIGNOFF PASS with 29 passed. The top's failed on hold,
at one endpoint in every mode::

    hold, fast corner: -0.0339 ns, u_lane1 to u_spine.u_detector.read_q[43]$_DFF_P_/D

This is the path of P5. The top's ECO had seen it at -0.129 ns and put one
``sg13g2_dlygate4sd1_1`` in front of the register, which gave back only 0.095 ns. The ECO now
takes the shortest of ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` that covers the miss,
by the hold that each gives (9fe3923). We stopped that run and started the release run of
9fe3923. The new ECO stage, run meanwhile on the stopped run's routed top at four threads, put
a ``sg13g2_dlygate4sd3_1`` there, and sign-off's timing of it read setup +0.154 ns and hold
+0.030 ns in every mode.

Release run
-----------

The release run is ``make -j2 signoff NUM_CORES=8`` on a clean clone of 9fe3923 with an empty
build folder, 06:00 to 07:46 UTC (1 h 46 min), exit 2. Its lane is byte-identical to the trial
lane and to that of 46c576d, and its routed top to that of 46c576d. The ECO put the
``sg13g2_dlygate4sd3_1`` at ``read_q[43]`` and two ``sd1_1`` at scan inputs, as in the rerun
above. The verdicts::

    cir_lane                     PASS     (29 passed; setup +0.017 ns, hold +0.084 ns, 34.85 mW)
    masthead_cir                 OPEN     (30 passed, mutants 25 of 30 open; setup +0.154 ns,
                                           hold +0.030 ns, power_mw 162.92 against the goal of 168.4)
    VERDICTS PASS

Every own check passed but one::

    Insertion from the block pin, spine and lane registers together (ns)
      clock           spine     lanes    latest     limit
      clk_core        4.137     4.022     4.137       5.1
      clk_core    spine's latest -0.116 ns below the lanes' latest (plan 0 to 0.3)
      MISS spine's latest core register -0.116 ns below the lanes' latest, not 0 to 0.3
    INSERTION FAIL (1 missed)

so ``make signoff`` exited with 2. The lane's insertion check passed with the macros 0.644 to
0.657 ns early and the latest register at 2.306 ns. The spine misses by more than in release
1.2, as P5 foresaw: the new lane's registers end earlier, and the rebuilt top's tree came out
later as a whole, 4.137 ns from the block pin against 3.754 ns, with the lanes' clock pins at
1.450 to 1.716 ns against 1.156 to 1.291 ns. The spine's registers moved 0.39 ns later on
average (3.657 against 3.267 ns, midway latencies without the derate, from our own query on
sign-off's parasitics), while their spread above the mean shrank from 0.308 to 0.283 ns with
the new leaf split. We did not find why the whole tree moved later. The top's placement differs
from release 1.2's, since the lane's timing view changed, and the builder now hangs five delay
buffers ahead of lane 0's clock pin alone. The placement is most of it. The clock tree stage of
9fe3923, run on release 1.2's placed top, reads on placement estimates::

    placed top       lane views      spine's latest   lanes' latest   spine after the lanes
    release 1.2      release 1.2     4.014 ns         4.005 ns        0.009 ns
    release 1.2      release 1.2.1   3.974 ns         3.932 ns        0.042 ns
    release 1.2.1    release 1.2.1   4.230 ns         4.133 ns        0.097 ns

On release 1.2's placement the lanes' clock pins arrive at the same times with either view,
although the views' clock-tree paths differ by 0.07 to 0.08 ns, which is less than one delay
buffer. The rule stays open in ``signoff/pending``.

Power from the power runs (``make power-table`` and the own ``power-ratios``)::

    workload    top cells  lane cells  all cells    SRAMs
    full           23.503      31.824    150.800   12.120
    idle           13.461       1.366     18.924    0.001
    detection      34.085       4.138     50.636    3.458
    idle        12.55% (at most 15%)  pass
    detection   33.58% (at most 35%)  pass

The top's own cells draw 0.63 mW less at full load and 0.42 mW less in idle than in release
1.2, and its tree has 148 fewer clock buffers (1,437 against 1,585). Detection rose by
0.11 mW, to 0.05 mW under release 1.1's 50.69 mW.

``make antenna-strict`` on the release run's GDS found 20 markers on two nets, from the spine
into lane pins::

    FAIL Ant.b_Metal3 at polygon: (1336.89,1006.99;...): ratio 651.05   (u_lane3 bist_addr[1])
        [#has_diode] float: 0   [#m3_ratio] float: 642.78
    FAIL Ant.b_Metal3 at polygon: (1347.45,1697.675;...): ratio 371.34   (u_lane1 acc_i[10])

Each net has an ``sg13g2_antennanp`` within 11 um of the lane pin, yet the deck counts no diode
on the part of the net up to Metal3, so the diode joins it only through a higher layer. The
same probe on the lane's GDS alone finds nothing, in this release and in release 1.2. The
kit's deck and sign-off's ``antenna`` check pass. We tried to let OpenROAD see these nets by
giving the lane's 78 input pins the gate area of ``sg13g2_dlygate4sd3_1`` (0.1092 um²) in
memory on the routed top: ``check_antennas`` then flagged two other nets and not these two, so
that is no repair as it stands. On release 1.2's top, taking OpenROAD's diffusion credit away
flagged 568 nets, against the deck's one. The probe stays open in ``signoff/pending``.

``make ring-reset-timing`` on the release run's netlists and parasitics passed at both corners
(541 steps each, none failing, D6 margin 10,765 and 8,841 ps; the lanes' ring reset rose while
the spine's synchronized one was low in 46 and 16 steps, as design review D10 allows).

``make release`` took 27 min 44 s and exited with 2, as it must while the mutation bar is
open::

    SIGNOFF PASS cir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL masthead_cir (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt
    VERDICTS FAIL

Before and after
----------------

Release 1.2 from its release run (a3f4a4c), release 1.2.1 from this one. Power is standard
cells at the typical corner, each lane counted with its own run on the same workload.

==============================================  ================  ================
figure                                          release 1.2       release 1.2.1
==============================================  ================  ================
block, full load (mW)                           151.50            150.80
block, idle (mW)                                19.34             18.92
block, detection (mW)                           50.53             50.64
one lane, full load (mW)                        31.84             31.82
top's own cells, full load (mW)                 24.14             23.50
top run's power with SRAMs and lanes (mW)       163.62            162.92
lane cells, routed (um²)                        388,369           390,116
lane utilization                                53.46%            53.61%
lane setup / hold (ns)                          +0.017 / +0.085   +0.017 / +0.084
top setup / hold (ns)                           +0.188 / +0.040   +0.154 / +0.030
flat timing setup / hold (ns)                   +0.017 / +0.041   +0.017 / +0.029
clock slew, lane / top (ps)                     122.9 / 80.7      91.8 / 85.1
lane insertion (ns)                             2.378             2.306
SRAM clocks before the lane registers (ns)      0.462 to 0.542    0.644 to 0.657
spine / lanes' latest core register (ns)        3.754 / 3.669     4.137 / 4.022
sample insertion (ns)                           2.210             2.299
IR split at 1.25 times full load, VDD / VSS     0.952% / 0.967%   0.975% / 0.982%
strict antenna probe, worst ratio               200.57            651.05
==============================================  ================  ================

What was not done
-----------------

The spine's rule against the lanes is not met, and the cause of the later top tree was not
found. The strict antenna probe found two nets at lane pins, which are not repaired. A buffer
of the macros' own on the lane's root gate output (P9) was not built. Design review P1 (the
lane's read-modify-write at +0.017 ns) and the top's mutation bar are unchanged.
