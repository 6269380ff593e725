Ring copy check, an ECO on release 1.0's routed top
==================================================

Design review D5 and D6 stood in release 1.0 (89b525f). In D5 a ring reset that falls shortly
before the core edge that takes a ring update is cancelled too slowly: the segments are already
cleared, while the copy hold, the copy strobes and ``pending_valid`` still take the update, so a
cleared image is copied and committed. In D6 the lanes' ring reset hold ends at the edge at which
the lanes copy. We fixed both in the spine's ring control alone (``eco/ring_copy_check.patch``)
and made the change as an ECO on release 1.0's routed top, with the lane untouched.

The failing case on release 1.0
-------------------------------

``make ring-reset-timing`` simulates the ring control of the final netlist with SDF written by
OpenSTA from sign-off's extracted parasitics, one corner a session, in Icarus. The full netlist
was too slow, so the run keeps the input cones of the spine's ring segment and control, the ring
and core reset synchronizers and each lane's ring segment, copy and commit registers (8,193 of
351,617 cells, instance names kept, 108 boundary nets tied to the values of a zero-delay run of
the whole block). Each step loads a new image into the ring, raises ``ring_update`` and drops
``rst_ring_n`` at its offset from E1, the core edge that ends ``update_rise``, then compares every
segment's active and pending registers with the old and the new image. Icarus checks no setup or
hold, so a flop takes what its D pin holds at the edge and nothing goes metastable.

Release 1.0's top (``build/masthead_cir/final/6_final.v``, parasitics of the whole run of
87f7d45), steps of 50 ps over one core period around E1::

    Failing steps (52, rst_ring_n falling -1068 to 1482 ps from E1 at the pin):     slow
    Failing steps (18, rst_ring_n falling -98 to 752 ps from E1 at the pin):        fast
    Steps in which a lane's rst_ring_n rose while the spine's synchronized ring reset was low: 48, -1018 to 1332 ps
    RING RESET TIMING FAIL

At the slow corner the steps from -1018 to -268 ps commit an all-zero image in all five
segments, and later ones commit cleared and mixed images. The window is wider than the
review's few hundred picoseconds, because the cancel takes about 3.5 ns from the pin. Just ahead
of it (slow -2068 to -1118 ps) the update is cancelled after the spine's pending register has
already taken the cleared segment, so the segments disagree about the update even though nothing
is committed. The D6 race has room at both corners: the lanes' segments first clear 2,384 ps
(slow) and 987 ps (fast) after their copy edge, against hold times of -266 and -101 ps. The run
fails as it must on a forced mixed image (``make ring-reset-timing-bad-input``).

The fix
-------

One register (``copy_take``) takes the update, and every copy, the check and the commit follow
it. The spine copies one edge later and the lanes two. A two-flop synchronizer samples the
ring reset at the lanes' copy edge, and two cycles later the update becomes pending only if the
ring was out of reset there; otherwise it is dropped in every segment, together with an update
still waiting. No commit is issued during the copy, and the snapshot moves with the decision.
The hold on the lanes' ring reset lasts until one cycle after their copy (22.6 ns in the
interface, 15.04 ns before).

The first version sampled the check at the spine's own copy edge. A fresh review of the fix
showed that this rested on the check's input being faster than the segments' clear, which the
release layout does not guarantee (0.642 ns to ``pending[47]`` against 0.97 ns at the end of the
reset's buffer chain, fast corner), so the check moved one edge later (D7). Its other findings
(D8 to D11) changed only the interface, a crossing's reason, a comment and the bench's
allowance for ``ring_out``.

The ECO
-------

``make top-eco-final`` synthesizes the fixed RTL with the top's settings, compares the two
synthesized netlists register by register, copies the changed cones into release 1.0's routed
database and sweeps the gates left without loads, splices the six new flops into spine chain 32
(542 to 548 flops, the synchronizer's two stages together and not at the chain's end), places
the new cells with every start cell locked, routes the nets whose pins changed, repairs antennas
and fills. An incremental global route on the freshly loaded database wrote no guides for the
changed nets, so the stage destroys their wires and runs a plain global route, which routes only
nets without wires. A first complete run had -0.593 ns at the BIST clock gate, whose new cone took
``sync_detect`` from its port net through a ``nor4_1`` at a fanout of five. The cone copy now
prefers gate and flop nets over port nets, and three new cells are sized up before routing.

From ``build/masthead_cir_eco/reports/eco_changes.rpt`` of the release run (``make signoff`` of
c55e8f6)::

    cells_added 29      (6 sdfrbpq_1, 18 gates, 2 delay cells on new scan inputs, 3 antenna diodes)
    cells_removed 14    (13 gates of the old cones, one repair buffer)
    cells_resized 0
    cells_moved 0
    nets_rerouted 291

Sign-off's ``frozen`` check counts 26 cells added, 14 removed, none resized or moved, and 301
nets rerouted, with every start cell in place, the pins, their order, the outline and the clock
tree unchanged apart from the six new sinks. A build of the same stages in another folder just
before gave 28 cells (one antenna diode fewer) and 275 rerouted nets. Its synthesized netlist
differs in text from the release run's, and which difference led there was not established.

Timing on each database's extracted parasitics (``eco_timing.rpt`` of the release run), ns:

=====  ======  ====================  ====================  ====================
mode   corner  setup WNS before      setup WNS after       worst hold, before
                                                           and after
=====  ======  ====================  ====================  ====================
func   slow    0.148                 0.147                 0.166, 0.166
func   fast    2.374                 2.315                 0.031, 0.034
shift  slow    1.275                 1.285                 0.166, 0.166
shift  fast    5.387                 5.355                 0.031, 0.034
bist   slow    0.148                 0.147                 0.166, 0.166
bist   fast    2.374                 2.315                 0.031, 0.034
=====  ======  ====================  ====================  ====================

TNS is 0 before and after in every mode. The strict antenna probe (``make antenna-strict``, the
kit's deck without diode credit) marked ten shapes at a ratio of 200.44 on release 1.0's GDS.
They lie on the scan input of ``u_spine.u_detector.fit_after[0]``, the chain link from
``peak_product[0]`` 217 um away, and not on the flop's output as the earlier record said. A
first diode on the output left the reading as it was. With the diode beside the scan input the
probe finds no marker on the release run's GDS (14 minutes)::

    strict antenna probe of .../build/masthead_cir_eco/final/6_final.gds (limit 200)
    0 markers
    ANTENNA STRICT PASS

The ECO's timed run
-------------------

``make ring-reset-timing`` on the release run's final netlist and the parasitics of its whole
run, from one core period before E1 to past the lanes' copy edge (541 steps of 50 ps at each
corner, 14 and 11 minutes on six processes). An earlier run on the ECO built in another folder
gave the same lines::

    Failing steps: none                                                            slow and fast
    Steps in which a lane's rst_ring_n rose while the spine's synchronized ring reset was low: 49, -1100 to 1300 ps   slow
    Steps in which a lane's rst_ring_n rose while the spine's synchronized ring reset was low: 18, -100 to 750 ps     fast
    RING RESET TIMING PASS

Every step ends with all five segments on the old image, up to 17,400 ps after E1 at the pin at
the slow corner and 16,100 ps at the fast one, and on the new image after that, which is where
the lanes' copy edge reaches the check. The lanes' ring reset still rises while the synchronized
reset is low in steps near E1, within the cancel path (D10). The check drops the update in each
of those steps. D6 now has 10,165 ps (slow) and 8,604 ps (fast) of margin. Steps that drop an
update leave pending registers apart from the active ones, which nothing reads.

The release run
---------------

Release 1.1 is c55e8f6. Its release run was ``make -j2 signoff NUM_CORES=8`` on a clean clone
beside the locked limits, with the build folder of the empty-folder ``make signoff`` of 87f7d45
restored. By their content stamps the base's stages were current (no source of theirs has
changed since release 1.0), so make redid the fixed RTL's synthesis, the ECO stages, the top's
views, both whole runs, the four power runs and every own check, from 16:51 to 17:49, and
exited with 0 (``VERDICTS PASS``)::

    SIGNOFF PASS cir_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN masthead_cir (not signed off): 31 passed; open: mutants; not applicable: rebuilt, record
    figures: ... power_mw=185.75 period_ns=7.518 setup_slack_ns=0.1474 hold_slack_ns=0.038965 ...
    PASS  frozen       7 of 7 items passed        cells_added 26, cells_removed 14, nets_rerouted 301
    PASS  equiv        6 of 6 items passed
    PASS  crossings    14 of 14 items passed
    PASS  drc          3 of 3 items passed

The top's figures match release 1.0's within the ECO's change: setup +0.147 ns (was +0.148),
hold +0.039 ns, 185.75 mW (was 185.71), IR drop 0.862% and 0.887%, clock slew 128.5 ps. The own
checks passed: scan shift through all 40 chains, reset X, BIST on the final netlists (25 records,
11 status snapshots), insertion (spine 3.678 ns, lanes 3.600 ns, gating 96.3% of the block's
flops), utilization and channels, flat timing (setup +0.080 ns, hold +0.038 ns in every mode),
power ratios (idle 11.21%, detection 29.19%) and the IR split (VDD 1.150%, VSS 1.178%).

``make -j2 release NUM_CORES=6`` on the same clone then ran ``signoff run --release`` at both
levels (17:38 to 18:02) and failed, as it must while the top's mutation bar is open::

    SIGNOFF PASS cir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL masthead_cir (not signed off): 32 passed; failed: mutants; not applicable: rebuilt
    cir_lane-release             PASS
    masthead_cir-release         FAIL
    VERDICTS FAIL

The lane was not rebuilt. SHA-256 (first 16 digits) of its views in the release run and in
release 1.0's release run of 89b525f:

==============================  ==================  ==================
file                            release 1.0         release 1.1
==============================  ==================  ==================
``cir_lane/final/6_final.v``    cff62c268b40c9ca    cff62c268b40c9ca
``cir_lane.lef``                47f8e5163e269f8a    47f8e5163e269f8a
``cir_lane_slow.lib``           87a33d486f8ed082    87a33d486f8ed082
``cir_lane_typ.lib``            a5faf7db8d9123fb    a5faf7db8d9123fb
``cir_lane_fast.lib``           1b47b5572917263d    1b47b5572917263d
``cir_lane/final/6_final.gds``  f6c135bbf2f7a222    fd87a338e5dc9e50
==============================  ==================  ==================

The GDS comes from the 87f7d45 rebuild of the same sources. Read record by record with the date
fields of its 191 library and structure headers left out, both files hash alike
(62ec5857ae0279af over 2,896,672 records).

Bench, checker and mutants
--------------------------

The bench's twelve runs pass on the fixed RTL, the longest (``resets``) in 13 s. The ring reset
checker bound into the bench (``make ring-checks``) passes on the fixed RTL and on release 1.0's
RTL, which shows D5 only with gate delays. It fails on a copy without the check ("segment 0
committed update 11, of which a copy was made in a ring reset") and on one whose hold starts an
edge late ("the lanes' ring reset rose while the spine's synchronized ring reset was low").
Coverage is 99.63% of lines and 99.31% of branches. The top's mutants on the fixed RTL: 25 of 30
over all modules and 17 of 20 in control logic, the same survivors as release 1.0 (5, 14, 17,
21, 27 and 97, 98, 100). The one mutant drawn in the changed code, ``copy_delay[2]`` stuck at 0,
was caught.

Not run
-------

The timed run has no metastability, setup or hold checks, covers only the reduced netlist, and
takes the SRAM Liberty at -55 C for the fast corner (the kit has none at -40 C; no SRAM is in the
reduced netlist). It needs the routed netlists and takes about 25 minutes, so it stays out of
CI. Release 1.0's run used the parasitics of 87f7d45's whole run, since a build of release 1.1
keeps only the ECO's. ``make signoff`` of c55e8f6 from an empty build folder was not run: its
release run started from the restored build folder described above.
