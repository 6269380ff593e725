Sample reset into the core, the status snapshot and release 1.4
===============================================================

A sample reset reached core registers without a synchronizer. The FIFO read side was reset by
``core_rst_n && sample_seen_n``, and ``sample_seen_n`` came from a ``cir_reset_sync`` that
``rst_sample_n`` asserted at once. So ``read_ready`` could fall at any point of a ``clk_core``
cycle, and through ``pop``, ``frame_pop``, ``deciding`` and ``ending`` it reached registers that
only the core reset clears (``taking``, ``drain``, ``drain_count``, ``symbol``, ``base``, the
buffer states, ``lane_smp_valid`` and the rotator's ``stage_accumulate``). Where the fall met a
core edge within the spread of those cones, some of them could take the last pop of a frame and
others not. A buffer could then stay accumulating for good, with ``update_pending`` stuck at 1,
or a record could come from a buffer that had been counted abandoned. The core reset had the
same kind of fault at the ring: it cleared the status snapshot while the ring might be loading
it. This record gives the mend, its tests, the top built again from the mended RTL, the two ECO
fixes that the new layout needed, and the sign-off of release 1.4.

The mend
--------

* The core sees a sample reset through ``u_sample_seen_sync``, a plain ``cir_sync`` of
  ``rst_sample_n`` on ``clk_core``. Its output changes at a core edge only, the second or third
  after the pin falls (E_s), and the core reset sets it to a sample reset, so that a sample
  reset still low at the core's release is not acted on twice.
* The frame control takes the FIFO's read reset directly, so the read side clears, the pops
  stop and a frame still taking groups is abandoned in the cycle after E_s. Its own two-flop
  copy of the reset is gone.
* The FIFO gates ``read_ready``, the group count and the overrun event by its read reset. The
  timer does not follow a reset pin to its register's output, so without the gate the stop of
  the pops in the cycle after E_s would be a path that no timing check sees.
* The snapshot and its clock gate are cleared by the ring reset only, and the ready toggle
  flips three core cycles after the snapshot unless ``u_core_seen_sync``, a synchronizer of the
  core reset, then shows a reset. A status load that meets a core reset therefore completes
  with the old snapshot, and a snapshot whose capture met a reset is never loaded.

The mend adds three core flops to the spine (2,719 on ``clk_core``, 2,761 with the spares, up to
553 on a chain). The bench, the ring reset checker and coverage passed on the mended RTL.

Tests
-----

``make reset-crossings`` lists, for each reset pin in the functional mode, every register,
latch, clock gate and macro that its assertion reaches on the data side through logic and the
clear arcs of the registers that it resets itself. A reached element passes when the same reset
clears it on the same clock, when it is a synchronizer's first stage, or when it is on the
reviewed list with its reason (``scripts/reset_crossings/reviewed.toml``). On the spine of
2ae8782 it fails with 218 findings, among them::

    FINDING rst_sample_n: u_spine.u_frame.taking
      from u_spine.u_fifo.read_ready (clk_core), ...

and 24 ``clk_core`` registers that only the core reset clears, reached from ``read_ready``.
On the mended RTL and on the final netlists of both levels it passes (4,536 reviewed crossings
at the top, 571 in the lane, no finding). ``make reset-crossings-bad-input`` holds the check to
the old spine.

``make sample-reset-timing`` simulates a reduced netlist of the final top, with every lane cell
in the cones that the top reads, in Icarus with SDF from sign-off's parasitics at the slow and
fast corners (clock arrivals within 7 ps of OpenSTA's). A frame of two symbols starts, and the
fall of ``rst_sample_n`` steps in 25 ps from 16 ns before to 8.5 ns after the core edge that
takes the frame's last group (981 steps a corner). Each step passes when the frame completes
with its record or is abandoned with ``frames_abandoned`` up by one and no record, as the edge
E_s decides, and when the next update finds no frame active, no update pending, the detector
idle and its own settings active. ``rst_core_n`` then steps across the ring edge that loads a
status snapshot (361 steps) and across the core edge that takes it (791 steps), and the ring's
status bits must be exactly the snapshot, exactly the reset values, or unloaded. Both corners
pass (38 min on four processes)::

    abandoned: 443 steps, rst_sample_n falling -16000 to -4950 ps from E_c
    completed: 538 steps, rst_sample_n falling -4925 to 8500 ps from E_c
    the FIFO read side's reset falls 4979 to 4979 ps after the pin edge E_s
    snapshot: 361 steps, -6000 to 3000 ps
    the load completes once rst_core_n falls 6900 ps or more after the capture edge
    Violations: none

The sweep cannot hit the old window on the new netlist: ``rst_sample_n`` reaches the read side
only through the synchronizer, so the read side's reset falls at a fixed time after a core
edge in every step, and the snapshot's flops are cleared by the ring reset alone. Its bad
input (``make sample-reset-timing-bad-input``) puts both faults back into the netlist. With the
old asynchronous view of the sample reset, 39 steps from 6,875 to 7,825 ps give neither a
record nor an abandon; with the snapshot cleared by the core reset, steps from -3,210 to
-3,070 ps before the load edge load a mixed snapshot. Both fail as they must. Icarus checks no
timing and models no metastability, so the edges where either outcome may occur are
deterministic here.

Layout
------

The lane's RTL is unchanged, so its base came out as release 1.3's and its metal-only stage as
release 1.3.1's. The top was built again from the mended RTL on the lane's views, with its
metal-only stage (the D10 latch and the spare diodes) on top. Two steps failed on the new top
and were fixed.

#. The metal-only stage stopped at ``[ERROR FLW-0140] net test_mode has no driver``. Synthesis
   had folded the ring reset synchronizer's test mux into the gate that joins it with the copy
   hold (``_13064_``, an ``sg13g2_o21ai_1`` with ``test_mode`` on one input), so the trace from
   the gate's inputs found no synchronized reset. The latch's ``B1`` now takes the net at which
   ``u_ring_seen_reset``'s first stage reads the reset, which is the mux's output whatever
   synthesis makes of the gate (``_05887_`` here).
#. Sign-off failed ``clocks`` and ``electrical``::

       fail slew/func/typ_1p20V_25C: 192.93 ps (at most 150), u_spine.u_frame.lane_smp_q[14]$_DFF_P_/CLK; 2 of 3484 pins over
       fail slew/func/slow_1p08V_125C: 2 pins over; worst res_data[1] 1.247 ns (at most 1), res_data[16] 1.194 ns (at most 1)

   ``clock_leaf_net_73``, one half of a leaf that the clock tree stage split, held
   ``lane_smp_q[0]`` and ``lane_smp_q[14]`` 888 um apart, with two antenna diodes by the first.
   Its clock slewed 248 ps at the slow corner, against 106 ps for the next worst leaf. The
   registers of ``res_data[1]`` and ``res_data[16]`` sit about 1,000 um south of their east
   pins, and a ``sg13g2_buf_16`` drove 1,570 um to each. The top's ECO stage now cuts a leaf
   whose registers span more than 250 um and whose clock slews more than 0.15 ns at the slow
   corner at its widest gap, with the loads beyond it on a buffer beside the driver, and gives
   an output port over its limit and more than 500 um from its driver a ``sg13g2_buf_8`` at the
   driver's x and the port's y. On a trial of the stage the two clock pins read 150 and 42 ps
   and the two ports 0.64 and 0.48 ns at the slow corner.

Sign-off of release 1.4
-----------------------

The build ran in one folder that started empty on this machine, at 8 threads a run: the lane's
base to its views (31 min), then its metal-only stage beside the top's synthesis and scan stage
(20 min), then ``make -j2 signoff``, made again after each of the three fixes above, which
remade the top from its ECO stage or its metal-only stage by the stamps. The final make ended
with exit 2 on ``insertion-top`` alone; every verdict was PASS or OPEN.

=====================================  ===================  ==================  ==================
figure                                 first top (28235c4)  release 1.4         release 1.3.1
=====================================  ===================  ==================  ==================
lane verdict                           PASS (30)            PASS (30)           PASS (30)
top verdict                            FAIL                 OPEN (31 passed)    OPEN (31 passed)
top setup, hold (ns)                   +0.172, +0.036       +0.157, +0.037      +0.170, +0.044
top clock slew (ps)                    192.9                119.6               76.6
top worst data transition (ns)         1.247                0.933               0.918
top DRC                                1 (M2.b)             0                   0
mutants, top (all, control)            24, 17               24, 17              23, 17
full-load power, top run (mW)          163.94               163.94              163.02
spine's latest against lanes' (ns)     0.367 below          0.367 below         0.317 below
=====================================  ===================  ==================  ==================

The lane's figures all equal release 1.3.1's (setup +0.138 ns, hold +0.075 ns, 54.48%, 34.96 mW),
since its RTL and flow did not change; its databases were not compared with release 1.3.1's.
The top's cell area is 531,815 um², 1.2% above release 1.3.1's, and its wire 4% longer. Its
exceptions are the same 19 with the same reasons, and the endpoints that they cover rose from
2,544 to 3,458; the rise was not traced to one exception. The own checks passed but
``insertion-top``: scan shift, reset X, BIST on the final netlists, reset crossings, lane
insertion, utilization, spares (six in use at the top: the latch's two cells and four
diodes), flat timing, power ratios (12.74% and 33.93%) and the drop split (0.995% and 1.013%).
The six mutation survivors of the top are six of release 1.3.1's seven, with the same places
and changes (16 here is 17 there), and the seventh, a FIFO synchronizer bit without its reset,
is proved equivalent again.

The block's standard cells draw 151.82 mW at full load, 19.35 mW in idle and 51.51 mW in
detection, where release 1.3.1 drew 150.89, 18.48 and 50.28 mW. The lanes are unchanged, and the
top's own cells take about 0.9 mW more in each workload. Detection is 0.82 mW over the 50.69 mW
that releases 1.2 to 1.3.1 held; the cause was not looked into.


The timed ring reset run stopped at first on the new netlist (``ValueError: 0 multiplexers after
u_spine.u_ring_reset.stage2$_DFF_PN0_``), for the same folded test mux as the latch's trace. It
now takes the synchronized ring reset at the reset pin of ``u_ring_seen_reset``'s first stage as
well. On release 1.4 it passes at both corners, 541 steps each (35 min on four processes), with
no step in which a lane's ring reset rose while the spine's synchronized one was low, and a D6
margin of 10,731 ps (slow) and 8,753 ps (fast).

Flat timing
-----------

The flat timing check now judges hold at the slow corner as well, in every mode, and no longer
sets false paths between the buffer A and B macros of each lane. Those matched no path: the
lane's constraints dropped them with the one adder per macro, and ``report_checks`` from each
buffer's macros to the other buffer's finds no path on the lane's netlist, against 48 from each
macro to its own inputs. On release 1.4 it passes in every mode: setup +0.138 ns at the slow
corner, hold +0.212 ns at the slow corner and +0.036 ns at the fast one.

Not run or still open
---------------------

* The top's mutation bar, 24 of 30 against 26. The comparison of the survivors with the
  unmutated RTL was made on release 1.3.1's RTL and not made again on release 1.4's, which
  differs only in the spine's reset crossing and status handshake.
* ``insertion-top``, 0.367 ns against 0.3: the lanes' latest register is a spare flop, and lane
  2's clock pin is reached 0.12 to 0.16 ns after the other three.
* ``make antenna-strict`` on the top's GDS (26 min) finds one net at a ratio of 227.53 against
  200, with 10 markers on a gate inside ``u_lane1`` near (1358.5, 1704) um. Its net reaches the
  lane over 71 of Metal2 and 152 of Metal3 from the top, with no diode counted below Metal4::

      FAIL Ant.b_Metal3 at polygon: (1358.49,1705.235;1358.49,1705.655;1358.62,1705.655;1358.62,1705.235): ratio 227.53

  Sign-off's antenna check and the kit's deck pass it, and the metal-only stage's margin, taken
  from OpenROAD's ratio, gave it no diode. The net was not traced further.
* ``make ring-reset-timing-bad-input`` passes on release 1.4's netlist where it must fail. In its
  four steps after the edge that takes the update every update is still cancelled, and the
  corrupted lane shows only from about 15.6 ns, after the lanes' copy edge. Its range was not
  moved.
* Detection power, 0.82 mW over release 1.2's figure, with the top's cells 0.9 mW up in every
  workload.
* No release run of fbb7f31 on a clean clone, no ``signoff run --release`` of either level and
  no byte-for-byte comparison with an earlier build were made for release 1.4.
* The reset-crossing listing recognises a synchronizer by the name of its first stage
  (``stage1``) alone, and its unit-wide entries for registers without reset would also accept a
  new such register in those units. It walks each reset alone, with the other resets' state
  unknown.
* The write pointer's jump to zero can reach the read side's synchronizer output one core edge
  before the core's view of the sample reset asserts. The read side then loads at the edge at
  which the view asserts and is cleared at once after it, behind the gated ``read_ready``, so no
  pop sees it. This rests on the two synchronizers having the same two stages.
* A core reset asserting within the status snapshot's capture cycle is covered by the delayed
  toggle, which waits for the core reset's synchronizer; a metastable capture that resolves
  late is not modelled by any run here.
