The top's figures after release 1.4's new layout, and release 1.4.1
===================================================================

Release 1.4's top was laid out again from the mended spine, and four figures came out worse than
release 1.3.1 had them: ``insertion-top`` (0.367 ns against 0.317 ns), the strict antenna probe
(one net at 227.53, none before), detection power (51.51 mW against 50.28 mW and the target of
50.69 mW) and the timed ring reset run's bad input, which no longer failed. This record gives the
cause of each, the fixes in the top's ECO stages and the figures of release 1.4.1, which is
release 1.4's base top with those stages made again. The lane and the top's base up to its
routed database are unchanged, and make rebuilds them as before.

To find the causes, release 1.3.1's top (99e1d4d) was built again in a build folder of its own,
on copies of release 1.4's lane builds (the lane sources of the two commits are the same), with
8 threads, through its metal-only stage. Its three power runs gave the top's own cells 23.16,
12.92 and 33.737 mW at full load, idle and detection, the figures of release 1.3.1's records, so
the two tops could be compared cell by cell.

Lane 2's clock pin
------------------

The top's tree stage hung ``u_lane2/clk_core`` on a leaf behind two delay buffers that the other
lanes' paths do not have::

    clkbuf_1_1_1_clk_core -> delaybuf_42_clk_core -> delaybuf_43_clk_core
      -> clkbuf_leaf_5_clk_core -> u_lane2/clk_core

At the slow corner the pin was reached at 1.461 ns, against 1.306 to 1.340 ns for the other
three, so the lanes' latest register moved 0.12 ns later while the spine's stayed. The top's ECO
stage now gives a lane pin that arrives more than 0.05 ns after every other lane's a buffer like
its leaf driver, fed from higher up its own chain, and chooses the number of stages skipped from
their delays so that the pin lands nearest the other lanes' mean and within 0.05 ns of them. It
never feeds from a buffer above another lane's pin, and on the stage's final parasitics it fails
if the four pins spread over more than 0.1 ns (``eco.rpt`` lists them). In the release build::

    [INFO FLW-0174] u_lane2/clk_core 0.121 ns after the other lanes' latest, fed from
      delaybuf_42_clk_core to save 0.114 ns against their mean of 1.327 ns
    u_lane2/clk_core arrives at 1.371 ns (slow)

The new buffer's load on ``delaybuf_42`` makes the pin 0.024 ns later than predicted. The four
pins now spread over 0.065 ns (1.306 to 1.371 ns), as release 1.3.1's did (1.347 to 1.413 ns in
its metal-only stage's extraction).

The first build with this step failed sign-off's ``clocks`` check on one register::

    fail slew/func/typ_1p20V_25C: 168.59 ps (at most 150),
      u_spine.u_frame.lane_smp_q[14]$_DFF_P_/CLK; 1 of 3484 pins over

The stage cuts a clock leaf whose registers span more than 250 um, and gives the part away from
the driver a buffer of its own. Here the leaf spans 984 um, and the part left on the driver,
``lane_smp_q[14]`` alone, lies 485 um from it. Routed again with the lane's new nets, its wire
came to 0.18 pF, and the spine's latest register was then 0.300 ns (0.3007) below the lanes'
latest, just outside the plan's band. The stage now moves a leaf's driver to the centre of the
loads left on it when the farthest is more than half the span away::

    [INFO FLW-0178] clock_leaf_73 moves to the centre of its 1 loads left, the farthest 485 um away

The long wire then lies ahead of the buffer, so the register's clock slews 0.047 ns at the slow
corner and comes 0.2 ns later, at 3.673 ns, which makes it the spine's latest core register.

The lanes' wires inside the antenna count
-----------------------------------------

The net that the strict probe flagged runs from the spine into ``u_lane1/acc_q[2]`` and, inside
the lane, 37 um across and 38 um up to ``hold9936/A``. OpenROAD's check at the top reads the
lane's pin from its abstract as a gate area of 0.1092 um2 with no metal of its own, so it counts
only the top's wires: 84.38 at Metal3. The lane's own check reads 71.33 at Metal2 and 138.41 at
Metal3 from the pin to that gate. Their sum, 222.79, is the strict probe's 227.53 less the gate's
own Metal1 (3.87), which OpenROAD leaves out. LEF can carry such wires as
``ANTENNAPARTIALMETALAREA`` on a block pin, but this OpenROAD does not read it: with entries for
the pin added in the database, ``check_antennas`` on the net still read 84.38.

``make lane-pin-antenna`` therefore writes a table from the routed lane: each input pin's gates,
their areas and their cumulative ratio on each metal layer inside the lane
(``flow/common/pin_antenna.tcl``). The top's metal-only stage reads it (``level_antenna.tcl``)
and counts a lane pin on each layer as the top's metal over the gate's own area plus the gate's
inner ratio up to that layer, for the worst of the pin's gates, and the lane's layers above the
top's last one with the top's last ratio. This errs on the high side: the top's metal is charged
to one gate, and the lane's wires count whatever layer joins them. Read over release 1.4's
routed top, it lists exactly one lane pin net within 5% of the limit, this one; the next is at
77%. In the release build the stage gave it a spare diode together with the four nets that
release 1.4 had listed::

    start net14839 u_lane1/acc_q[2] Metal3 222.78999999999996 of 200.00
      spare_32_diode_0

After routing, OpenROAD reads the net at 350.93 against a limit of 80,616 at Metal3, since the
diode is joined there, and no net is within 5% of its limit. The reader stops on a table that
misses a pin, on a line that it cannot read, on a gate area that the abstract does not give and
on a hardened level without a table (``make level-antenna-bad-input`` shows the first two).

The bad input of the timed ring reset run
-----------------------------------------

A ring reset between E1 and E3 drops the update, and on release 1.4's netlist the update stays
committed only when ``rst_ring_n`` falls after 15.30 ns (slow) or 15.40 ns (fast) from E1 at the
pin. The bad input's four steps after E1 (3.6 ns) all dropped the update, so lane 2's old bits
never showed. The steps now start at 16.1 ns, 1 ns after E3 at the pin, where the interface has
every segment commit. On release 1.4's netlist::

    step 0 at 16100 ps: active spine new, lane 0 new, lane 1 new, lane 2 old, lane 3 new; ...
    4 steps commit a cleared or mixed image
    RING RESET TIMING FAIL

Detection power
---------------

The comparison with release 1.3.1's top, cell by cell in ``make power-breakdown``'s rows, puts
the top's rise almost wholly in its clock tree, in every workload (mW, typical corner):

===================================================  =========  =========  =========
top's clock cells                                    1.3.1      1.4        change
===================================================  =========  =========  =========
FIFO read side on ``clk_core``, idle                 1.43       1.97       +0.54
``clk_sample`` tree, idle                            2.21       2.44       +0.23
detector's tree, detection                           9.35       9.59       +0.25
every clock cell, idle                               7.44       8.27       +0.83
every clock cell, detection                          16.79      17.86      +1.07
===================================================  =========  =========  =========

The new placement spread the FIFO's read side, so its leaves were split twice as often (24 leaf
buffers against 12), and the tree balanced its count gate through a chain of ten delay
buffers. The sample tree came out one level deeper (its registers 12 and 13 buffers from the
pin, against 11 and 12), with 515 buffers against 468. The tree holds 114 delay buffers against
102, every one a ``sg13g2_buf_16`` running ungated.

A step in the ECO stage that resized the delay buffers to ``sg13g2_buf_8`` was tried. On
release 1.4's routed top with its wires kept, it took the top's cells 1.117 mW lower in
detection with every clock arrival within 0.041 ns. In the stage, though, every net of a resized
buffer is routed again, among them the lanes' leaf nets and the tree's upper nets, and they came
back longer (``u_lane1``'s leaf net from 0.139 to 0.271 pF). The lanes' pins spread over
0.365 ns and the stage stopped on its own check::

    [ERROR FLW-0176] the lanes' clk_core pins spread over 0.365 ns, more than 0.10

The step was taken out (design review E8 and E9). Resizing only the 74 buffers whose nets hold
nothing but delay buffers would keep those nets, but those buffers draw 1.49 of the 2.44 mW, so
the saving is estimated at about 0.7 mW, short of the 0.82 mW needed. Detection therefore stays
over its target in release 1.4.1.

Figures
-------

Release 1.4.1 is cf12a0d. Its figures come from one build folder that started empty, with 8
threads a run: ``make lane-views``, ``make -j2 top-scan lane-eco-views lane-eco-gds``,
``make -j2 top-route lane-pin-antenna`` and ``make -j2 signoff``, then ``make antenna-strict``,
``make ring-reset-timing-bad-input``, ``make ring-reset-timing`` and ``make sample-reset-timing``.
The lane's whole run ended SIGNOFF PASS (30 passed), the top's::

    OPEN  mutants      1 of 2 items passed, 1648 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN masthead_cir (not signed off): 31 passed; open: mutants
    INSERTION PASS
      clk_core    spine's latest 0.156 ns below the lanes' latest (plan 0 to 0.3)
    ANTENNA STRICT PASS
    VERDICTS PASS

==============================================  ==============  ===============  ===============
figure                                          release 1.3.1   release 1.4      release 1.4.1
==============================================  ==============  ===============  ===============
lanes' ``clk_core`` pins, slow (ns)             1.347 to 1.413  1.306 to 1.461   1.307 to 1.372
spine's latest core register (ns)               3.554           3.552            3.674
lanes' latest register (ns)                     3.871           3.919            3.830
spine below the lanes' latest (ns)              0.317           0.367            0.156
strict antenna probe                            0 markers       227.53, 10       0 markers
nets given a spare diode                        7               4                5
ring reset bad input, 4 steps                   fails           passes           fails, 4 of 4
full load, all cells (mW)                       150.89          151.82           151.86
idle, all cells (mW)                            18.48           19.35            19.38
detection, all cells (mW)                       50.28           51.51            51.54
top's own cells, detection (mW)                 33.737          34.975           35.003
top setup, slow (ns)                            +0.170          +0.157           +0.155
top hold, fast (ns)                             +0.044          +0.037           +0.001
top clock slew, typical (ps)                    \-              119.6            78.4
==============================================  ==============  ===============  ===============

Release 1.3.1's lane pins are from its metal-only stage's extraction, the rest of its column
from its records. Detection rose by a further 0.03 mW, from the buffer that the lane step adds and
the fifth diode. The top's worst hold fell to +0.001 ns on scan data into ``lane_smp_q[14]``,
whose clock the driver's move made later, after the stage's hold repair had timed it on the old
parasitics. A reviewer of the move (design review E10 and E11) also found that it puts the long
wire on the driver's feed: 465 ps of slew at ``clock_leaf_73``'s input and 290 ps at the other
four buffers on that net, at the slow corner. No check reads slew at a clock buffer's input, and
the 0.156 ns figure rests on that slow wire; the spine's next register lies 0.300 ns below the
lanes' latest. A trial build of a stage that stops the driver halfway between its feed
and the register read, on its sign-off parasitics at the slow corner, 366 ps at the driver's
input and 286 ps at the other four buffers, with the spine 0.184 ns below the lanes' latest. The
feed's net still carried most of the wire, so the trial was stopped before its sign-off ended
and not taken.

Runs after the build, and what was not run
------------------------------------------

The timed ring reset run passed at both corners (541 steps each, D6 margins of 10,996 and
8,861 ps), the timed sample reset run passed (981 steps a corner, 1,152 status loads) and both
its bad inputs failed as they must. The first ring reset run on this build stopped on its own
time-out (``vvp timed out after 1800 s``) while two other top builds loaded the machine, and the
run was made again once they had stopped.
``signoff run --release`` was not run for release 1.4.1, and no release run of cf12a0d on a
clean clone was made, so the byte-for-byte repetition from an empty build folder is not shown.
The comparison of the top's mutation survivors with the unmutated RTL was not made again. No
step that resizes the delay buffers only where their nets hold nothing but delay buffers was
built, so its saving of about 0.7 mW is an estimate from release 1.4's power breakdown.
