Design review
=============

The plan was reviewed before any design work by working concrete cases through it. Each row
gives the failing case, its severity, the fix now in the specification, and the test or run
that covers it. Bench runs are named by their plusarg (``+test=NAME``). A row stays open in
the README until its test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A ring update held until the frame ends copies whatever the host has shifted in since,
       such as the bits of a status read, or bits in motion if ``ring_shift`` is high.
     - serious
     - Each segment copies its ring bits into core-domain pending registers at the update;
       the commit moves pending to active when no frame accumulates.
     - ``ring``: update mid-frame, status read in the same frame, old code kept to the end,
       new code in the next frame
   * - R2
     - ``ring_update`` synchronized separately in each lane resolves one cycle apart around a
       frame start, so two lanes correlate against different codes for a whole frame.
     - moderate
     - One commit strobe from the spine reaches every segment in the same core cycle, and
       never in a cycle with ``sync_detect``.
     - ``ring``: ``sync_detect`` swept over every core cycle from -4 to +16 around the
       update; each record equals the all-old or the all-new candidate
   * - R3
     - The delay line still holds 126 groups of the previous frame, so symbol 0 of a weak
       frame correlates old samples and shows a ghost ahead of the true first path.
     - serious
     - The FIFO pops and discards between frames. Windows that contain a sample from before
       the frame's first group are never accumulated.
     - ``backtoback``: strong frame, idle, weak frame, second record against the model
   * - R4
     - The stated bank rule forbade every read-modify-write. The real rule is that a bank is
       never read in a cycle in which it writes.
     - moderate
     - Rule restated; the spine inserts two idle slots at each symbol boundary (see
       row C1).
     - lane assertion on every accumulate; ``drift``: steps at each offset mod 4
   * - R5
     - A BIST start held to the frame end meets the detector reading the finished buffer,
       breaks the macro's idle-cycle rule and corrupts the CIR silently.
     - serious
     - BIST starts only with no frame, an idle detector and no buffer waiting or held; new
       frames are refused from the request; both enables low a cycle around each
       ``A_BIST_EN`` change.
     - ``bist``: BIST alone, during a frame, during detection and with a held record;
       ``sync_detect`` during the march refused and counted
   * - R6
     - An 8-entry FIFO is full after three withheld pops with slow synchronizer resolution,
       and one lost group slips the rest of the frame.
     - moderate
     - 16 entries.
     - ``workload`` and ``drift``: records against the model with the ``overrun`` bit clear;
       ``overrun``: the bit set when the sample clock runs out of specification
   * - R7
     - The ring's clock gates open only on ``ring_shift``, so the status capture after an
       update with ``ring_shift`` low never happens and a BIST failure reads as a pass.
     - moderate
     - Status reaches the ring through a core snapshot and a synchronized ready toggle; the
       ring gate opens on ``ring_shift`` or on that load.
     - project fault that corrupts one macro's data must fail ``bist`` through the ring
       readback; the ``bist`` run also plants four cell faults in the SRAM model and expects
       exactly those macros failed in every status read
   * - R8
     - BIST pins driven straight from lane ports end on macros clocked 0.7 ns early, so the
       lane fails the port-register skew bound in ``bist`` mode.
     - serious
     - Each lane registers its BIST inputs at its edge; no lane port path ends at a macro pin.
     - lane sign-off timing, ``clocks`` check, every mode and corner: port skew 0.234 ns
       against 0.5 ns in release 1.0
   * - R9
     - The insertion plan ignored the 5% late derate, so 4.8 ns nominal reads 5.04 ns and
       spine registers above the lanes read 5.36 ns.
     - moderate
     - Limits read as derated arrivals; plan 4.6 ns from the block pin, 2.4 ns in a lane,
       spine registers up to 0.3 ns below the lanes.
     - own insertion script on every routed database: 3.678 ns from the block pin in
       release 1.1. The spine's latest register ends 0.078 ns after the lanes' latest
       (3.600 ns), against the plan, and is listed as open
   * - R10
     - Only the spine and the margins carry current north and south at the top, so a 1% top
       share needs most of the spine as trunk.
     - moderate
     - IR limit shared 0.5% lane and 1.5% top at 1.25 times full load (0.4% and 1.2% at
       full load); about 60 um of TopMetal1 trunk per rail.
     - sign-off ``ir`` at both levels with the six taps per rail as sources: top 0.86% and
       0.89%, lane 0.06%, in release 1.0
   * - R11
     - 137 east ports do not fit one layer in a 60 um channel mouth.
     - moderate
     - East pins on Metal3 and Metal5 along a 30 um east margin.
     - floorplan check script in CI; global route of the top with no overflow in release
       1.0
   * - C1
     - A retard at offset 0 sends phase 0 of group 126 to lane 0 tap 126 and phase 3 to
       lane 0 tap 0 in the same slot; lane 3 gets nothing and one correlation is lost.
       Three of the four group alignments are affected.
     - serious
     - Every boundary group is issued in two passes, old-symbol correlations in its own
       slot and new-symbol ones two slots later, with two pops withheld.
     - ``drift``: retard and advance at every offset mod 4; spine assertion of the bank
       rule
   * - C2
     - A retard at the end of symbol 0 leaves position 507 unwritten, and from symbol 1 on
       the lane adds to an earlier frame's value or a BIST pattern.
     - serious
     - Each buffer has a written flag for position 507; the first write loads, and the
       detector reads zero while the flag is clear.
     - ``drift``: retard at the end of symbol 0 into a buffer with old contents
   * - C3
     - A commit released at the buffer swap changes the thresholds and windows while the
       detector searches that frame.
     - moderate
     - Detector settings and the length limit are copied per buffer at ``sync_detect``.
     - ``ring``: settings changed during detection
   * - C4
     - A first path a few positions before position 0 is missed by a search that stops at
       0, or is reported one symbol late.
     - moderate
     - Search and fit are circular modulo 508; a wrapped first path reports the group count
       less 127.
     - ``wrap_sfd``: first path wrapped and a fit at position 0; ``edge``: fits at 475 and across 507/0
   * - C5
     - ``sync_detect`` during an unfinished frame either mixes two frames or, after the last
       pop, deletes the last correlations and prevents the buffer swap.
     - moderate
     - During the pops the frame is abandoned and restarted in the same buffer; after the
       last pop the old frame drains and a new frame takes the other buffer.
     - ``backtoback``: abandon and restart, and a strobe just after the last group

Reset architecture
------------------

The core release stage in each level (*Masthead-CIR specification*, Clocks and resets) changed
the reset architecture, so the changed plan was reviewed again by one reviewer hunting faults
at resets and mode changes, with the requirements, the plan and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A frame runs with update U1 waiting for its commit, the host sends U2, and
       ``rst_ring_n`` falls between the core's first and third edge after U2. The spine's
       synchronizer is cleared and keeps U1, while each lane's own synchronizer still copies
       its cleared segment, so the frame's commit gives the lanes an all-zero code.
     - serious
     - The spine alone synchronizes ``ring_update`` and sends each lane a copy strobe; the
       core sees the ring reset only after the ring domain has left it; the lanes' ring
       reset waits while a strobe is on its way, so all five segments copy one image.
     - ``resets``: case ``ringreset``, the reset stepped over core cycles -1 to 6 after U2,
       and an update in each of ring cycles 0 to 3 after a ring reset
   * - D2
     - The documents still gave a two-edge core release, so a neighbour that follows them
       sends ``sync_detect`` at the third edge, when the release stage still holds the
       frame control, and the strobe is lost without a count.
     - moderate
     - The interface, specification and integration notes give the third ``clk_core`` edge.
     - ``resets``: a frame started in the first cycle after the internal release, and none
       before it
   * - D3
     - Leaving test mode with ``scan_en`` high, or with the resets high, leaves the release
       flops at their shifted values, so one lane can stay in reset a cycle after the spine.
     - minor
     - The integration notes order ``test_mode`` around ``scan_en`` and hold every reset low
       across the fall of ``test_mode`` and 200 ns after it.
     - scan shift simulation of the lane and of the top (``scan-shift-lane``,
       ``scan-shift-top``): after the last shift it leaves test mode in that order, and every
       core release flop must leave its shifted value and every level leave the core reset at
       the same ``clk_core`` edge, the third after the block's ``rst_core_n`` rises

   * - D4
     - The hold on the lanes' ring reset was the OR of two core registers that hand over at
       the copy strobe's second edge. With the ring reset asserted during a copy, the OR
       could glitch low at that edge and clear the lanes' segments before they copy, the
       case that D1 guards.
     - moderate
     - One register (``copy_hold``) covers both cycles of the hold.
     - structural: the lanes' ring reset is the OR of the synchronized reset and one flop;
       ``resets`` (case ``ringreset``) for the cycles, which a zero-delay bench cannot
       glitch

The change of D4 was given to one more reviewer, with the requirements, the plan and the RTL,
hunting faults at resets and mode changes. D5 and D6 are its findings. Both stood in release
1.0 and are fixed in release 1.1 by a change of the spine's ring control alone
(``eco/ring_copy_check.patch``), made as an ECO on the routed top.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D5
     - ``update_rise`` is high in cycle k and ``rst_ring_n`` falls a few hundred picoseconds
       before the edge that ends it. The ring segments are cleared at once, but the update is
       cancelled only through the ring-seen flop, the update flops and two gates, so at that
       edge ``copy_hold``, the copy strobes and ``pending_valid`` can still take it. The
       lanes' ring reset is then released by a core register while ``rst_ring_n`` is low,
       every segment copies a cleared image, and the commit makes it active. A model of the
       cancel path as a 0.6 ns delay showed a lane's pending code go from a5 to 00.
     - moderate
     - One register (``copy_take``) takes the update, and every copy, the check and the
       commit follow it. A two-flop synchronizer samples the ring reset at the lanes' copy
       edge. The update becomes pending two cycles later only if the ring was out of reset
       there, and is otherwise dropped in every segment together with any update still
       waiting. No commit is issued during the copy.
     - ``make ring-reset-timing``: the final netlist with SDF from sign-off's parasitics at the
       slow and fast corners, ``rst_ring_n`` stepped by 50 ps across the edges that take and
       check the update, failing in 52 and 18 steps on release 1.0 and in none on release 1.1;
       ``resets`` (case ``ringreset``) for whole cycles; assertions of
       ``ring_reset_checks`` bound into the bench (``make ring-checks``) that the lanes' ring
       reset never rises while the synchronized ring reset is low and that no image copied
       while its segment's ring reset was low is committed
   * - D6
     - ``copy_hold`` falls at the edge at which the lanes copy their segments. With a ring
       reset during the hold, the lanes copy an intact image only if the hold's clock to
       output, the reset tree and the segment flops' clear are slower than the clock skew
       between spine and lane plus the copy's hold time. No constraint checks that race.
     - minor
     - The hold lasts until one cycle after the lanes' copy, and the interface gives 22.6 ns
       in place of 15.04 ns.
     - ``make ring-reset-timing``: the time from the lanes' copy edge to the first lane
       segment flop that clears, against the pending registers' hold time

The fix of D5 and D6 was given to one more reviewer, with the requirements, the plan, the fixed
RTL and the fix's reasoning, hunting faults at resets and mode changes: test mode entry and
exit, a BIST start from the ring, a frame running and an update waiting for its commit. The
reviewer worked every cycle of the copy, check and commit in an RTL model of the ring control
with the lanes' ring segments, a copy of it with delays on the cancel and check paths, and
the ring reset's paths in release 1.0's layout. D7 to D11 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D7
     - The check sampled the ring reset at the spine's own copy edge, so it rested on its
       input being faster than the segments' clear. In release 1.0's layout at the fast
       corner the clear reaches ``pending[47]`` 0.642 ns after the pin, while a sink at the
       end of the reset's buffer chain sees it 0.97 ns after. A reset 0.45 ns after that edge
       then gives the spine a partly cleared image and the lanes the new one.
     - moderate
     - The check samples at the lanes' copy edge, a full cycle after the spine's copy, and
       the decision, the commit and the snapshot move one cycle later.
     - ``make ring-reset-timing``, steps across the spine's copy edge with an update waiting
   * - D8
     - The interface gave the edge at which the update becomes pending one edge late.
     - minor
     - With D7's change the text is right: the fourth edge after the update is taken.
     - ``make ring-reset-timing`` prints when ``pending_valid`` rises
   * - D9
     - The interface said a ring reset in the cycle before the edge that takes the update
       cancels it. At the slow corner the cancel path from the pin is about 4.6 ns, so a
       later reset lets the update be taken and then dropped, together with an update still
       waiting.
     - minor
     - The interface states both outcomes and the cancel path.
     - ``make ring-reset-timing``, steps from one core period before that edge
   * - D10
     - In a layout the hold can still rise after a ring reset that asserted within the
       cancel path, so the lanes' ring reset rises while the synchronized reset is low. The
       check then drops the update, so no image is lost, but the crossing's reason and a
       comment in the spine said this cannot happen.
     - minor
     - Reason and comment reworded. In the RTL the cancel is immediate and the bench's
       ring reset checks assert that it never happens.
     - ``make ring-reset-timing`` counts the steps in which it happens; ``ring_reset_checks``
       in zero-delay RTL (``make ring-checks``)
   * - D11
     - The bench allowed the lanes' old bit 0 on ``ring_out`` for two core cycles and 1 ns
       after ``rst_ring_n`` falls, and the fix holds the lanes' segments for up to three.
     - minor
     - The bench allows three core cycles and 1 ns.
     - ``resets``

The power change of release 1.2 (smaller buffers in the lane's clock tree and a lane outline of
317 core rows, *Masthead-CIR power recovery* in ``runs/``) was given to one more reviewer, with
the requirements, the plan, the specification, the flow scripts and the data of a trial lane
built on release 1.1's placement. The reviewer worked insertion, the SRAMs' early clock, clock
slew, the outline, the power arithmetic, the top's tree, scan, BIST and the trial's one setup
miss through the plan. P1 to P4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The trial lane missed setup at sign-off by 0.037 ns from ``A_DOUT[38]`` to
       ``A_DIN[47]`` of ``u_sram_a_odd``, in ``func`` and ``bist``. The clock tree cancels on
       this path (required minus launch 8.0258 ns against 8.0254 ns in release 1.1), and the
       loss is in the accumulate adder, which lost 0.43 ns from the clock tree stage to
       routing against a repair margin of 0.25 ns. Its slowest gates (``sg13g2_xnor2_1``,
       ``sg13g2_o21ai_1``) have no larger size, so the ECO's sizing cannot close it.
     - serious
     - None beyond the rebuild in the new outline, which places and routes the path again. A
       larger repair margin on the macros' data inputs and a fanout split for gates without a
       larger size were proposed and not built.
     - the lane's whole sign-off run of the release run: setup +0.017 ns in every mode, so
       the path is met with little to spare
   * - P2
     - The top keeps its ``sg13g2_buf_16`` tree because smaller buffers put the spine later,
       but the kept tree already puts the spine's latest register after the lanes' latest
       (0.078 ns in release 1.1), and the new lane is about 0.08 ns later inside, so the
       block was expected to have the spine about 0.10 ns late.
     - moderate
     - The lane's views are rebuilt before the top, and the top's tree balances against
       them. The spine rule stays open with its figure. The reason for keeping the top's
       buffers includes the sample clock's margin (2.62 ns against 2.7 ns with smaller
       buffers).
     - ``insertion-top`` and ``flat-timing`` of the release run
   * - P3
     - The plan compared the trial's final cell area with release 1.1's at the clock tree
       stage. Final against final the saving is 17,091 um², not 13,321 um².
     - minor
     - Figures are given final against final.
     - ``utilization-lane``
   * - P4
     - The plan counted die rows (325 to 319). The core goes from 323 to 317 rows, and the
       specification's outline still gave the old lane.
     - minor
     - The specification gives the 317-row core, 53.5% and the new die.
     - ``utilization-lane``, ``utilization-top`` and sign-off ``goals`` at both levels

Two clock fixes after release 1.2 were given to one more reviewer, with the requirements, the
plan, the specification, the flow scripts and the data of release 1.2 and of a trial lane: the
SRAMs' gates aimed earlier in the lane's tree, and the spine's rule against the lanes' latest
register. The reviewer ran its own timing queries on both databases. P5 to P9 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P5
     - The two fixes had not been built together. With the trial lane's views on release
       1.2's top, the lanes' latest register is 0.072 ns earlier (2.306 against 2.378 ns
       inside a lane), the spine ends 0.157 ns after the lanes, and lane-to-spine hold at the
       fast corner drops from 0.086 to 0.043 ns (``rd_data_i[11]`` into the detector).
     - moderate
     - The top is rebuilt on the new lane's views in the release run.
     - the release run of release 1.2.1: top hold +0.030 ns after the ECO's delay cell at
       ``read_q[43]``, flat timing hold +0.029 ns, and ``insertion-top`` with the spine
       0.116 ns after the lanes; in release 1.2.2, after the cut of P10, 0.197 ns below
   * - P6
     - The spine's excess came from the top's long-leaf split, not from the tree. Every spine
       core register later than the lanes' latest sat behind a ``clock_leaf_*`` buffer, which
       the split hung below the leaf's driver after the tree was balanced, one
       ``sg13g2_buf_16`` deeper (0.12 to 0.27 ns). The 283 registers on split leaves ended at
       3.754 ns, the other 2,433 at 3.589 ns.
     - moderate
     - The two halves of a split leaf take the driver's place on its input net, unless that
       net would pass fanout 8. On the new lane's placement the clock tree stage then reads
       the spine 0.097 ns after the lanes, against 0.179 ns with the old split.
     - ``insertion-top`` of the release run: 0.116 ns after the lanes, with the whole top
       tree 0.39 ns later than release 1.2's; closed in release 1.2.2 by the cut of P10
   * - P7
     - The check's new bound (0.1 ns after to 0.3 ns before the lanes) was fitted to release
       1.2's 0.085 ns, and the specification, R9, the integration notes and the README still
       gave the old rule.
     - moderate
     - The plan's rule stays, and ``insertion-top`` asserts it (up to 0.3 ns below the
       lanes' latest, never above).
     - ``insertion-top``; release 1.2's top fails it
   * - P8
     - The first bad input covered only the upper bound of the rule.
     - minor
     - A second hand-made lane report puts the spine 0.437 ns below the lanes, which fails.
     - ``signoff-checks-bad-inputs``
   * - P9
     - The lane's aim of 0.2 ns earlier cannot be met: the walk up the tree ends at the root
       gate's first buffer (``clknet_0_clk_lane``), 0.10 to 0.15 ns short of the target, so
       any value above about 0.02 ns gives the same tree, and the stage gave no warning. The
       comment compared midway estimates with derated routed arrivals.
     - minor
     - The comment gives the shortfall like for like, and the stage warns (FLW-0071) when a
       macro misses its aim by more than 0.1 ns. A buffer of the macros' own on the root
       gate's output was proposed and not built, since the routed macros sit inside the band.
     - ``insertion-lane`` of the release run: 0.644 to 0.657 ns early

The spine's clock cut and the antenna areas in the abstract (release 1.2.2) went to one more
reviewer, with the requirements, the plan, the flow scripts and the data of release 1.2.1. The
reviewer replayed the cut read-only on release 1.2.1's clock tree database and ran its own
timing and antenna queries. P10 to P12 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P10
     - The spine did not move together. The detector's 1,561 registers (57% of the spine)
       hang on the net that also drives ``u_lane0/clk_core`` and have only two delay buffers
       of their own below it, so the first cut took two from them and three from the other
       1,155. The detector moved 0.169 ns and the rest 0.267 to 0.307 ns. Fast hold from
       ``u_rotator.lane_acc_q[40]`` into ``u_detector.first_position[7]`` fell from 0.083 to
       0.027 ns before repair, and ``sync_detect`` setup into the BIST gate's enable from
       0.334 to 0.111 ns, because the port budgets follow the registers' mean.
     - moderate
     - A branch with fewer delay buffers of its own than the cut is connected that many
       stages higher on the chain that it shares with a lane, and the stage stops if any
       register would keep part of the cut. At the clock tree stage every spine core
       register then moves 0.295 to 0.321 ns.
     - the release run of release 1.2.2: the clock tree stage (FLW-0072), ``insertion-top``
       and sign-off timing
   * - P11
     - The cut left nine clock nets without terminals (``delaynet_7_clk_core`` and others),
       since each removed buffer's net was tested while the next buffer of the run still held
       it.
     - minor
     - The nets of a removed run are destroyed after its buffers.
     - the release run's routing and sign-off ``routing`` check
   * - P12
     - The abstract summed every gate-area line of a cell pin. The kit lists the ``D`` pin of
       ``sg13g2_sdfbbp_1`` on Metal1 and on Metal2 (0.1378 um² each), so a lane pin on that
       cell would read twice its gate and half its ratio. No lane pin reaches it today.
     - minor
     - The largest entry of a cell pin counts.
     - the reviewer's own sum over the lane database, which matches all 165 pins of the LEF

The plan of release 1.3 (spare cells, decap and the data transition rule, and the metal-only ECO
stage, in the specification) went to one more reviewer, with the requirements, the
specification and the flow scripts. The reviewer built two trial lanes of its own from a trial's
power grid database through routing, ran the scan shift simulation, the spare, utilization and
idle power checks on them, measured the decap cells, and tried sign-off's ``equiv`` and
OpenDB's don't-touch rules on small cases. S1 to S8 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A cluster that straddles the line between two of the lane's placement zones has its
       tie net led through the east column, and the placement stops
       (``ODB-0373 Attempt to connect iterm to dont_touch net spare_29_low_0``). CI's lane
       placement would stop the same way.
     - serious
     - The column lead skips don't-touch nets.
     - CI's lane placement, and every trial lane since
   * - S2
     - ``filler_placement`` in the session that ran ``insert_decap`` does not see the new
       decap: on a routed lane 28,466 of 46,072 fill cells lay over decap, and
       ``check_placement`` stopped (DPL-0033).
     - serious
     - Decap is inserted at the end of the global route stage and the fill follows in the
       next stage's session.
     - ``check_placement`` in the routing stage; fill and decap counts of the release run
   * - S3
     - The spare clock gate sat on the lane's free ``clk_core``, and the tree gave its 33
       scattered leaves ten ``sg13g2_buf_16`` of their own. Sign-off's idle power run of a
       trial lane read 1.628 mW against release 1.2.2's 1.366 mW, which takes the block's
       idle power to 19.58 mW, over its 19.47 mW.
     - serious
     - In a lane the spare clock gate hangs below the root gate, which is closed in idle and
       open in shift. The spine's stays on the free clock, since below the rotator's gate the
       spine's clock cut stopped (FLW-0073), and a trial top on the free clock drew 13.068 mW
       in idle against 13.065. The spare check fails a spare clock gate anywhere else.
     - ``power-ratios`` and the block's idle power of the release run; ``spares-*``
   * - S4
     - A spare flop that an ECO takes stays dead if only its tied inputs move: its clock is
       the spare clock and its reset is tied off. On a small case ``equiv`` failed so and
       passed with the clock and reset moved. Moved to another clock, it would mix domains on
       its ``clk_core`` chain, which the scan shift simulation would not show.
     - moderate
     - The specification states what a flop change moves and that spare flops serve
       ``clk_core`` logic only. The spare check is to count spares in use apart.
     - the metal-only ECO of release 1.3.1, with ``equiv`` and ``scan-shift-*``
   * - S5
     - OpenDB refuses an edit on a don't-touch instance or net (ODB-0369, ODB-0372,
       ODB-0373), so an ECO stage would stop at its first spare. The specification also said
       the flops were marked after the tree, which the flow does not do.
     - moderate
     - The stage clears the mark on the spares it takes and their tie nets. The text now says
       the flops and the spare clock cells stay unmarked, and why.
     - the metal-only ECO of release 1.3.1
   * - S6
     - The flow's antenna repair inserts new diode cells, which a metal-only change may not,
       and a spare diode helps only when it joins the net on the violating layer or below.
     - minor
     - The ECO stage repairs with ``repair_antennas -jumper_only`` first, then moves a spare
       diode onto the net.
     - the metal-only ECO of release 1.3.1: ``antenna`` and ``antenna-strict``
   * - S7
     - Figures of the plan: a lane gains 33 spare flops, not 38, and its chains go from 318 to
       323 flops to 327; the lane's decap takes 325,409 um², not 340,000; the top's free rows
       took 870 pF of decap in the reviewer's trial, 83% of them, not half.
     - minor
     - Figures corrected; the top takes 600 pF.
     - ``scan-shift-lane``, ``utilization-lane`` and ``spares-lane`` of the release run
   * - S8
     - The droop estimate took the cells' input pin capacitance as a lower bound of the
       capacitance that does not switch, where it is an upper one, took the grid-only figure
       as a floor, and said the spare flops would be unclocked in every mode, where ``shift``
       opens their gate.
     - minor
     - The estimate gives the decap-only figure first (187, 199 and 271 mV) and the pin
       capacitance as what lowers it at most. The grid-only figure is no floor. The mode
       sentence names ``func`` and ``bist``.
     - none, the droop is an estimate

Also confirmed by the reviewer without a fault: scan shift through every chain of a trial lane
with its 33 spare flops; no four-state unknown past a spare flop on its chain; ``equiv`` with
the spares; the decap's 20 uW of leakage in a lane; 54.5% utilization with the spares; no
Metal1 spacing fault next to decap (nearest 0.235 um).

The fix of D10 for release 1.3.1 (a latch of two spare cells after the copy hold, so that the
lanes' ring reset rises only with the spine's synchronized ring reset) went to one more reviewer,
with the requirements, the plan, the specification, the RTL, the patch and the mapping script,
hunting faults at resets and mode changes. The reviewer worked D1 and D4 to D6 with the latch,
a ring reset at every 50 ps step around an update, power-up and the four-state reset run in
every order of the resets, scan entry and exit, BIST and a waiting update, the loop in static
timing and in sign-off's checks, and simpler fixes, on RTL models, a timed gate model of the
latch and release 1.3's routed top. L1 to L5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The project's ring checks build the bench with their own cell models, which lacked the
       latch's ``sg13g2_a21oi_1`` and ``sg13g2_inv_1``, so ``make ring-checks`` stopped at the
       Verilator build on the fixed RTL.
     - moderate
     - Models of the two cells from their Liberty functions (``scripts/ring_checks/cells.v``).
       The reviewer's runs with them gave the same counts as without the fix.
     - ``ring-checks`` in CI
   * - L2
     - The late-hold bad input of the ring checks raised the lanes' ring reset through the
       hold, which the latch now stops, so the bad input passed and the target failed.
     - moderate
     - The bad input also feeds the combined reset to both inputs of the latch, which then
       passes it through as before.
     - ``ring-checks-bad-inputs``
   * - L3
     - The mapping script traced the gate's inputs back through buffers only, and stopped at
       the ring reset synchronizer's test mux, so it found no synchronized reset (FLW-0146).
     - moderate
     - The latch's ``B1`` takes the net at which the core's own synchronizer of the ring
       reset reads it (the test mux's output), traced back from that flop's reset pin through
       buffers, since synthesis can also fold the mux into the gate. In test mode the lanes
       still follow the pin.
     - the ECO stage of release 1.3.1
   * - L4
     - The loop needs sign-off entries that the plan lacked: a netlist rule allowing it, and a
       cut for timing, without which the timing audit finds an uncovered loop break. A cut at
       the inverter or on the net would drop the lanes' recovery and removal checks.
     - moderate
     - ``[[allow]]`` for the loop at ``lane_rst_ring_n``, and an ECO constraint file that
       disables only the a21oi's arc from ``A2``, read in every mode.
     - ``logic``, ``timing`` and ``constrained`` of the top's sign-off run
   * - L5
     - The latch narrows D10 and does not remove it. When the synchronized reset reaches the
       gate in a window of about 0.17 ns (slow) or 0.08 ns (fast) around the hold's rise, the
       combined reset dips for less than the loop's delay, and the lanes' reset net carries a
       runt or the latch goes metastable and may resolve high. The copy check drops the update
       in every case. The timed run cannot show it, since the written SDF gives the cut arc no
       delay and the simulator never goes metastable.
     - minor
     - The specification states the latch's window. The timed run gives the cut arc the delay
       of the a21oi's ``A1`` arc from the same SDF.
     - ``make ring-reset-timing`` counts the rises outside that window

With the latch, the timed ring reset run of release 1.3.1 counted no step in which a lane's ring
reset rose while the synchronized one was low, at either corner, where release 1.3 counted 34
and 13. Within L5's window that run cannot decide, so D10 is closed outside it.

The antenna margin of the metal-only stage (a spare diode for each net with a gate within 5% of
its antenna limit, added for release 1.3.1 after release 1.3's strict antenna probe) went to one
more reviewer, with the requirements, the plan, the specification and the stage. The reviewer
ran the stage on release 1.3's routed top, compared its report parser with a parse of its own on
both levels' verbose reports, and drove its failure paths on copies of the database with
diodes taken off their nets or spares already taken. A1 to A6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Names were looked up with their backslashes stripped, which the database keeps, so a net
       or gate with an escaped name (``u_spine.u_rotator.input_q\[40\]$_DFF_P_``) stopped the
       stage (FLW-0132). At a margin of 8% the reviewer's run stopped this way.
     - serious
     - Names are looked up as the report prints them.
     - the top's metal-only stage in the release run
   * - A2
     - The stage's older antenna step paired the matches of its report wrongly once two nets
       still broke the rule after the jumpers, and stopped on a name that does not exist
       (FLW-0126). The reviewer's copy with two diodes taken off their nets showed it.
     - serious
     - The net names are taken from the matches before they are sorted.
     - not covered by a run: no release has two such nets
   * - A3
     - The detailed router rips up nets that the stage never touched. In release 1.3.1's first
       build one of them rose from 193.46 to 198.91, and four untouched nets sit at 91 to 93% of
       their limit, so the final check could stop the release on a net that no change caused.
     - moderate
     - After routing, nets within the margin take diodes and are routed again, in up to two
       rounds, before the stage stops.
     - the stage's report ``eco_metal_antenna_margin.rpt`` in the release run
   * - A4
     - A ``check_antennas`` without a report file empties the last file named, so the stage's
       verbose reports ended empty.
     - minor
     - Every call names its own report file.
     - the stage's reports in the release run
   * - A5
     - With no free diode within 150 um the stage stopped with a message that named a point, not
       the net, and the margin report was not yet written.
     - moderate
     - The message names the net and its gate, and the report is written before each spare is
       looked for.
     - the reviewer's run with one cluster's diodes taken
   * - A6
     - A diode for a macro pin was sought from the macro's centre, up to 350 um from the pin in
       the lane.
     - minor
     - The diode is sought from the pin itself. No macro pin is near its limit in either level,
       since the pins have diffusion credit.
     - not covered by a run

The sample reset's view in the core and the new status handshake (release 1.4) went to two more
reviewers, with the requirements, the interface and the changed RTL: one worked the interface's
new reset text through the RTL in a simulation of its own, the other wrote the reset-crossing
listing and timed the new paths in OpenSTA. V1 to V3 are their findings, and V4 that of the
timed sample reset run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - V1
     - The core's view of the sample reset was cleared by the core reset to "no sample reset".
       With both resets low and ``rst_core_n`` released first, the view asserted two cycles
       after the release and abandoned a frame that ``sync_detect`` had started in the first
       cycle after it.
     - serious
     - The core reset sets the view to a sample reset, so the read side leaves a core reset
       two cycles after the rest of the core and a sample reset still low is not acted on
       twice.
     - the reviewer's one-off simulation, not kept; no bench run releases the core reset
       first
   * - V2
     - The pops were to stop in the cycle after the view's edge through the read side's reset
       pin and its register's output, a path that the timer does not follow, so no timing
       check covered it (+1.37 ns estimated before placement).
     - moderate
     - The FIFO gates ``read_ready``, the group count and the overrun event by its read reset,
       so the stop is a timed path.
     - sign-off's timing of release 1.4
   * - V3
     - The synchronized write pointer can show its jump to zero one core edge before the view
       asserts, and the read side then loads a stale entry at the view's edge.
     - minor
     - None: the read side is cleared just after that edge and the gated ``read_ready`` keeps
       the frame control from seeing it. It rests on both synchronizers having two stages.
     - not covered by a run: the simulations model no metastability
   * - V4
     - The interface counted E_s as the second or third edge after the fall, but the clock
       reaches the synchronizer 2.6 ns (slow) after the reset does, so at the pins a fall up to
       2.6 ns after an edge is taken at that edge.
     - minor
     - The interface counts E_s at the synchronizer, and gives the first to third edge at the
       pins.
     - ``make sample-reset-timing``

The top's ECO of release 1.4.1, which balances the lanes' clock pins, and the metal-only stage's
count of the wires inside a lane went to one more reviewer, with the requirements, the changed
scripts and release 1.4's reports and netlists. E1 to E7 are the findings. A second reviewer
took a step of the same ECO that resized the clock tree's delay buffers to save power (E8 and
E9). That step stopped the release build and was taken out.
The stage's later move of a clock leaf's driver towards the registers left on it (FLW-0178)
went to a third reviewer with the routed databases of release 1.4.1 (E10 and E11). Release
1.4.2's smaller spine clock leaves (FLW-0179) and the stage's second hold round (FLW-0187) went
to a fourth reviewer with the script, its trial on fixed wires and the stage's own routed
databases (E12 to E14).

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - E1
     - A lane pin 0.052 ns after the others, where skipping one stage saves 0.114 ns, would be
       moved to 0.062 ns before them, further off than it started and not caught by the
       trigger, which looks only for a late pin.
     - moderate
     - A stage is taken only if the pin's predicted arrival lies within 0.05 ns of every other
       lane and nearer their mean than it already is. Otherwise the pin stays and the stage
       warns (FLW-0169).
     - the top's ECO stage in the release run
   * - E2
     - The prediction leaves out the load that the new buffer adds to its feed, so lane 2 came
       0.024 ns later than predicted in the trial, and nothing read the arrivals again.
     - moderate
     - The stage reads the four arrivals on its final parasitics and fails if they spread over
       more than 0.1 ns (FLW-0176), deleting its database.
     - ``eco.rpt`` of the release run
   * - E3
     - A feed higher up the chain can drive the other lanes' branches too, which the new load
       then delays, so the mean that the choice rested on moves.
     - minor
     - No feed above another lane's pin is taken.
     - the top's ECO stage in the release run
   * - E4
     - The leaf that lane 2 leaves also feeds the chain of delay buffers to the FIFO's count
       gate, whose registers are the spine's latest, and their arrival moves unchecked.
     - minor
     - None in the stage: ``insertion-top`` measures the spine's latest register against the
       lanes' on the final database.
     - ``make insertion-top``
   * - E5
     - The stage's setup and hold repairs time lane 2 on parasitics from before the new buffer
       is routed.
     - minor
     - None in the stage: sign-off times every mode at both corners on the final database.
     - sign-off ``slack`` of the release run
   * - E6
     - A lane gate joined to its pin only above the top's last layer at that pin is never
       counted with the lane's higher layers (a net at 188 at Metal3 could read 192 at Metal4).
     - minor
     - The lane's layers above the top's last one are counted with the top's last ratio and
       limit.
     - not covered by a run: on release 1.4 the six such pins have diode credit there
   * - E7
     - Without a table, or with one that misses a pin or gives another gate area than the
       abstract, the stage would fall back to OpenROAD's ratio without a word.
     - moderate
     - The stage stops on a hardened level without a table (FLW-0185), on a pin without a row
       (FLW-0183), on a line it cannot read (FLW-0180) and on a gate area that the abstract
       does not give (FLW-0181).
     - ``make level-antenna-bad-input``
   * - E8
     - Every net on a resized delay buffer is routed again, the lanes' leaf nets and the tree's
       upper nets among them. In the 8-thread build they came back longer (``u_lane1``'s leaf
       net 0.139 to 0.271 pF), and the lanes' clock pins spread over 0.365 ns.
     - serious
     - The step is taken out. Resizing only the buffers whose nets hold nothing but delay
       buffers would leave those nets alone, but is estimated to save about 0.68 mW, short
       of the detection target.
     - the stage's own check (FLW-0176) in that build
   * - E9
     - The slew bound was read on the old wires, so two resized buffers would end over it; the
       resized cells cleared 44 pF of decap around them that they did not need; the result
       depended on the order of the loop.
     - minor
     - None: the step is taken out.
     - not covered by a run
   * - E10
     - The stage's hold repair times the moved driver on the parasitics read before any edit, so
       ``u_spine.u_frame.lane_smp_q[14]/SCD`` was repaired for a hold of 0.022 ns while the
       move made its clock 0.13 ns later at the fast corner. Its hold ends at +0.001 ns at
       sign-off, under the stage's own margin of 0.03 ns, and nothing stops the stage.
     - moderate
     - Release 1.4.2: the stage extracts its routed result apart, times it again and gives an
       input still within 0.03 ns its delay cell, with one more route (FLW-0187). The top's
       hold at sign-off is +0.016 ns.
     - sign-off ``slack`` (+0.001 ns in release 1.4.1, +0.016 ns in release 1.4.2)
   * - E11
     - With one register left, its centre is the register itself, so the driver moved 485 um and
       left 570 um of wire on its feed's net: 465 ps of slew at the driver's input and 290 ps at
       the four other buffers there (slow corner), against 108 and 130 ps before, and six
       registers under those buffers 0.145 ns later. No check reads slew at a clock buffer's
       input.
     - moderate
     - None in release 1.4.1. A trial build that stopped the driver halfway between its feed
       and the register read 366 ps at its input and 286 ps at the other four buffers, since
       the feed's net still carries most of the wire, and was not taken.
     - not covered by a run
   * - E12
     - Every smaller leaf driver counts as touched, so both its nets lose their wires, the parent
       net too, and 797 nets are routed again against 27 before. On the stage's routed result
       1,023 of 3,519 register clocks moved by more than the step's 0.03 ns, the worst
       (``u_fifo.g_entry[15].stored[14]``) 0.348 ns later at the slow corner, since its parent
       net came back with 0.395 pF of wire against 0.230 pF. One scan input then missed hold by
       0.054 ns.
     - serious
     - The second hold round found that input and four more and repaired them (FLW-0187), and
       sign-off judges setup, slew and insertion on the final database: setup +0.081 ns
       (release 1.4.1 +0.155 ns), the sample insertion 2.493 ns (2.240 ns) against 2.7 ns. Not
       fixed in release 1.4.2. A leaf placed with its input pin over the old one would keep the
       parent net's wire.
     - sign-off ``slack``, own ``insertion-top``
   * - E13
     - The smaller leaf drivers are not locked while the added cells are legalized, so two of
       them moved 47.9 and 21.1 um after the arrival check (FLW-0098).
     - moderate
     - None in release 1.4.2. They belong with the locked cells.
     - sign-off ``slack`` and ``clocks`` on the final database
   * - E14
     - The check sends back the nearest smaller driver above a moved register. A trunk delay
       buffer that also drives registers counts as a leaf, so registers below a smaller
       ``delaybuf_48_clk_core`` sent back six leaves under it and not the buffer itself. Tried
       one at a time on the same wires, 182 of the 223 leaves sent back could stay smaller,
       about 1 mW.
     - minor
     - None: detection is within its target without them.
     - not covered by a run
