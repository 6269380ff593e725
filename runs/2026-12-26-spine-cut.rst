Spine clock cut and antenna areas, release 1.2.2
================================================

Release 1.2.1 (9fe3923) left two targets of the block open besides the top's mutation bar: the
spine's latest core register ended 0.116 ns after the lanes' latest, where the plan keeps it 0
to 0.3 ns below, and the strict antenna probe found two of the top's wires into lane pins over
the ratio. This record gives the cause of each, the fixes, their review and the release run of
release 1.2.2 (12d9ae2), which is release 1.2.1 with those fixes. No RTL changed, and the lane
is byte-identical to release 1.2.1's.

The spine against the lanes
---------------------------

The builder of the top's tree aims the spine's registers at each lane's clock pin plus the
clock-tree insertion of the lane's view, and it balances with chains of ``delaybuf_*``
buffers. Our query of release 1.2.1's routed top, with its sign-off parasitics, found the
spine's spread wide on the late side: 77 core registers after 4.0 ns, the latest at 4.137 ns,
against a mean of 3.657 ns. The latest came through a chain of seven delay buffers into the
rotator's input gate, after 14 delay buffers in all::

    u_spine.u_rotator.input_q[14]$_DFF_P_/CLK   4.137 ns
      clock_leaf_15                 sg13g2_buf_16   4.131   (1308,1055)
      clkbuf_3_6_0_..._input_clk    sg13g2_buf_16   3.850   (1283,1323)
      ...
      u_spine.u_rotator.u_input_gate.u_cell         3.162
      delaybuf_19 .. delaybuf_26    sg13g2_buf_16   2.953 .. 2.220
      clkbuf_leaf_0_clk_core        sg13g2_buf_16   2.094
      delaybuf_27 .. delaybuf_33    sg13g2_buf_16   1.967 .. 1.229

A boundary query of the same top found at least 1.76 ns of setup on the lane-to-spine paths and
0.48 ns of fast hold on the spine-to-lane paths, so the spine could move a few tenths of a nanosecond
earlier without a boundary miss. The builder's ``-delay_buffer_derate`` option gave a clock tree
database byte-identical to the one without it, so this build does not use it.

The clock tree stage now takes ``SPINE_CLOCK_CUT`` (three) delay-buffer stages off every path to
a spine register, below the last branch point that the path shares with a lane. A first version
cut only from the spine's own chains. On release 1.2.1's placement, with the insertion check on
placement estimates::

    cut                              spine's latest   lanes' latest   spine below the lanes
    none (release 1.2.1's tree)      4.230 ns         4.133 ns        -0.097 ns
    3, own chains, first found       4.027 ns         4.141 ns        +0.114 ns
    3, own chains, carried down      3.932 ns         4.141 ns        +0.208 ns
    4, own chains, carried down      3.842 ns         4.140 ns        +0.298 ns

The review (below) found that the detector's registers had only two delay buffers of their own,
so they lost two and the rest three. A branch with fewer than the cut is now connected that many
stages higher on the chain that it shares with a lane, and the stage stops if any register
would keep part of the cut. On the same placement every spine core register then moved 0.295 to
0.321 ns, the spine's latest was 0.208 ns below the lanes', and the stage's hold repair added
467 buffers against 582::

    [INFO FLW-0072] spine clock paths lose 3 delay buffer stages each: 5 branches, 1 of them
    moved up the shared chain, 14 buffers removed

Antennas at the lane pins
-------------------------

The strict probe's two markers of release 1.2.1 sat on gates inside the lanes, not at the pins
that the earlier record named. Mapped back into the lane's layout, the gate at (1336.9, 1007.0)
um is the input of ``hold9387`` (``sg13g2_dlygate4sd3_1``) on ``bist_addr[3]`` of ``u_lane3``, and
the one at (1347.5, 1697.7) um is ``hold9363`` on ``acc_q[4]`` of ``u_lane1``. Their top nets,
``_02624_`` and ``_02644_``, run about 300 um of Metal3 to the pin, and the diode beside the pin
joins the Metal3 only through a Metal4 jumper::

    _02624_  Metal3 (1019.52,1008.42) .. (1321.44,1009.68)  to u_lane3/bist_addr[3]
             Metal4 (1318.56,1004.22) (1318.56,1009.68)     to antenna_516

OpenROAD's repair and check could not see this, because ``write_abstract_lef`` gives a lane
pin no gate area. The views stage now writes each signal pin's gate area and diffusion area
into the abstract, from the cells on its net inside the level (80 inputs with gate area, 85
outputs with diffusion). With those figures, ``check_antennas`` on release 1.2.1's routed top
flags exactly the probe's two nets. A trial top on the new abstract (the first version of the
cut, four threads) routed with no antenna violation in OpenROAD's check, and the strict probe
of its GDS found no marker.

Review
------

The two changes went to one more reviewer, with the requirements, the plan, the scripts and the
data of release 1.2.1 (``doc/design_review.rst``, P10 to P12). P10 found the detector's short
cut, and we built its fix. P11 found nine clock nets left without terminals, now destroyed, and
P12 a cell pin whose gate area the kit lists on two layers, now counted once. The reviewer's
replay found no cut above a lane pin, no change to ``clk_ring`` or ``clk_sample``, lane-to-spine
fast hold 0.082 to 0.148 ns, spine-to-lane fast hold 0.458 to 0.344 ns and ``rst_core_n`` to
the lanes 0.433 to 0.309 ns, all with margin. The port budgets follow the spine, since the mean
arrival that they count from leaves the lanes out. Note that the message of commit 12d9ae2
gives 1,938 registers that lost two stages before the fix. The reviewer's count is 1,561, the
detector alone.

Release run
-----------

``make -j2 signoff NUM_CORES=8`` on a clean clone of 12d9ae2 beside the locked limits, with an
empty build folder, ran from 09:35 to 11:27 (1 h 51 min 40 s) and ended with exit 0::

    SIGNOFF PASS cir_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN masthead_cir (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, record
    INSERTION PASS
    FLAT TIMING PASS
    POWER RATIOS PASS
    IR SPLIT PASS
    VERDICTS PASS

The lane's final database, Liberty files, netlist and GDS are byte-identical to release 1.2.1's,
and its LEF differs only by the antenna lines. The own insertion check of the routed top::

    clk_core        3.775     3.972     3.972       5.1
    clk_core    spine's latest 0.197 ns below the lanes' latest (plan 0 to 0.3)

The whole tree came out earlier than release 1.2.1's: the lanes' pins at 1.344 to 1.666 ns
against 1.450 to 1.716 ns, and the mean core arrival at the spine's registers 3.276 ns against
3.657 ns. The top's ECO added four ``sg13g2_dlygate4sd1_1`` cells for hold and rerouted 8 nets.

``make release`` then ran ``signoff run --release`` at both levels in 31 min 39 s, and failed
at the top on its mutation bar alone, as it must (exit 2)::

    SIGNOFF PASS cir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL masthead_cir (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt
    VERDICTS FAIL

On the same build, the strict antenna probe of the top's GDS (``make antenna-strict``, 11 min
52 s) found no marker, and the timed ring reset run (``make ring-reset-timing``, 28 min 53 s)
passed at both corners::

    strict antenna probe of /work/r15/build/masthead_cir/final/6_final.gds (limit 200)
    0 markers
    ANTENNA STRICT PASS

    Failing steps: none
    Steps in which a lane's rst_ring_n rose while the spine's synchronized ring reset was low: 47, -1150 to 1150 ps
    Failing steps: none
    Steps in which a lane's rst_ring_n rose while the spine's synchronized ring reset was low: 17, -150 to 650 ps
    RING RESET TIMING PASS

The D6 margins are 10,371 ps at the slow corner and 8,648 ps at the fast one (10,765 and 8,841
ps in release 1.2.1). A CI rehearsal of 144ccaf, whose flow and scripts are those of 12d9ae2
apart from the drop maps' default commit, passed on a clean clone with an empty HOME in 19
minutes.

Before and after
----------------

========================================  ===========================  ===========================
figure                                    release 1.2.1 (9fe3923)      release 1.2.2 (12d9ae2)
========================================  ===========================  ===========================
spine's latest against the lanes' latest  0.116 ns after               0.197 ns below
core insertion, spine and lanes           4.137 and 4.022 ns           3.775 and 3.972 ns
strict antenna probe                      20 markers on 2 nets         no marker
top setup and hold                        +0.154 and +0.030 ns         +0.060 and +0.040 ns
flat timing, setup and hold               +0.017 and +0.029 ns         +0.017 and +0.042 ns
top clock slew                            85.1 ps                      77.1 ps
top placed cells                          26,701                       26,454
top clock power, full load                12.70 mW                     12.37 mW
block standard cells, full load           150.80 mW                    150.09 mW
idle and its share                        18.92 mW, 12.55%             18.53 mW, 12.35%
detection and its share                   50.64 mW, 33.58%             50.12 mW, 33.40%
top run power with SRAMs and lanes        162.92 mW                    162.21 mW
static drop, top VDD and VSS              0.719% and 0.737%            0.717% and 0.725%
IR split at 1.25 times, VDD and VSS       0.975% and 0.982%            0.972% and 0.967%
top mutants                               25 of 30                     25 of 30
========================================  ===========================  ===========================

The top's setup margin fell to +0.060 ns on a path inside the detector
(``g_magnitude[3].u_magnitude.magnitude[15]`` to ``lane_noise[118]``), whose launching flop
drives 245 fF with a 1.55 ns slew. Both ends sit on the detector's gated tree, so the cut moved
them together, and the loss comes from the new placement and routing of that cone.

Not done: the top's mutation bar (25 of 30 against 26) is unchanged and stays open.
