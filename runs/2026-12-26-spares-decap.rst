Spare cells, decap and the transition rule, release 1.3
=======================================================

Release 1.2.2 (12d9ae2) met every target but the top's mutation bar, and as a block handed to
chip integration it still lacked spare cells for a fix after tapeout, decap, and a transition
rule on data nets. Its top had a 2.31 ns edge at the slow corner on the enable of a FIFO entry's
clock gate. Release 1.3 rebuilds both levels from RTL with all three. The plan and its
derivation are in the specification (Spare cells, decap and design rules), and its review is
design review S1 to S8. This record gives the trials that shaped the flow, the review, and the
release run. No RTL changed.

Trials
------

A trial lane and a trial top (the top on release 1.2.2's lane views) went through the new
stages from release 1.2.2's synthesis. Five things stopped them or failed, each now fixed in
the flow.

* A spare clock gate with its enable tied low stops the clock in the timer. On a two-flop
  netlist ``report_checks`` found no path from a flop behind such a gate, and ``check_setup``
  listed the next flop's inputs as unconstrained, with ``scan_en`` free or held. The spare
  flops now hang on a gate whose enable is ``spare_clock_enable``, a flop that the core reset
  clears and that loads a tied 0.
* ``global_connect`` skips a don't-touch instance (ODB-0383), so the first spares had no
  supply. The supplies are connected before the spares are marked.
* With the spare flops marked don't-touch after the tree, the global route stage's electrical
  repair stopped on the scan enable net::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_02_flop_0/SCE' is dont_touch.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net crossing_24570_out

  The flops and the spare clock cells now stay unmarked.
* ``filler_placement`` in the session that ran ``insert_decap`` laid 28,501 fill cells over
  decap (DPL-0005, then DPL-0033). Decap now goes in at the end of the global route stage and
  the fill in the next session.
* The trial top's ECO left three pins at 1.02 ns against the 1.0 ns limit in sign-off's
  electrical check, on a net from ``u_lane3/rd_data_i[21]`` to two gates and a diode, which the
  stage's own extraction read under the limit. The ECO's electrical step now keeps 5% in hand
  and buffers a lane pin or a driver with no larger size. Its first buffer found no free site
  within 240 um among the fixed decap (DPL-0036), so the ECOs clear decap within 20 um of each
  cell that they add or enlarge. The rerun trial top then passed ``electrical`` (28 of 28), with
  setup +0.264 ns and hold +0.045 ns.

The trial lane's layout, timing, power, equivalence, DRC and LVS checks passed (22 checks),
with setup +0.066 ns and hold +0.082 ns. ``insert_decap`` placed 27,338 cells (900 pF) in the
lane. In the trial top it stopped at 797 pF of the 900 pF asked, when the spine's free rows ran
out, so the top takes 600 pF.

Review
------

The plan went to one more reviewer, with the requirements, the specification and the flow
scripts (design review S1 to S8). S1 and S2 were the first two faults of the trials above, found
independently. S3 found that the spare clock gate on the free ``clk_core`` took a lane's idle
power from 1.366 to 1.628 mW, which would have taken the block over its idle limit, so the
lane's spare clock gate now hangs below the lane's root gate. The spine's went below the
rotator's gate at first, and the release run of 55e103e stopped at the top's clock tree::

    [ERROR FLW-0073] the spine branch at u_spine.u_rotator.u_gate.u_cell has 0 delay buffers
    below it and 0 in the shared chain above, not 3

so it stays on the free clock, where the trial top drew 13.068 mW in idle against release
1.2.2's 13.065 mW. S4 to S6 shape the metal-only ECO stage of release 1.3.1 (a spare flop's
clock and reset, the don't-touch marks, antenna repair by jumpers and spare diodes), and S7 and
S8 corrected figures and the droop estimate's wording.

The top's abstract
------------------

The top's LEF gave each pin the gate area of the spine's cells on its net only. The views stage
now also reads the LEF of the macros and lanes on the net, so a pin that reaches a lane would
carry the lane pin's gate area as well. No pin does: on release 1.2.2's routed top, a query of
every port's net found none that touches a lane pin, since every port has its own buffer in the
spine. A lane view written by the new stage from the trial lane carries its pins' antenna
figures as before (80 pins with gate area).

Release runs
------------

Each release run is ``make -j2 signoff NUM_CORES=8`` on a clean clone beside the locked limits,
with an empty build folder. Four were stopped or failed before the fifth gave release 1.3.

* 99ddee3 was stopped during its lane's detailed route, when the review's S3 called for the
  lane's spare clock gate below its root gate (d47bb34).
* d47bb34 was stopped after its lane's final database, when the trial top showed the
  electrical miss above (55e103e).
* 55e103e built the lane and stopped at the top's clock tree stage on the FLW-0073 quoted
  above. The spine's spare clock gate then went back to the free clock (a1b5cec).
* a1b5cec built the lane to sign-off. The lane's whole run ended SIGNOFF FAIL with 28 passed and
  one failed check, the clock slew at the typical corner::

      FAIL  clocks       21 of 24 items passed, 467 s
        fail slew/func/typ_1p20V_25C: 165.77 ps (at most 150), spare_30_flop_0/CLK; 2 of 2543 pins over

  Below the root gate the tree builder drew leaf nets of up to 450 um to the scattered spare
  flops (``clknet_3_0_0_spare_clock``, one ``sg13g2_buf_8`` driving five spare flops from
  y = 117 to 567 um). The clock tree stage now gives a spare flop more than 60 um from its leaf
  buffer a ``sg13g2_buf_4`` of its own beside it (e1717f5). On the same placement all 33 spare
  flops took one, and the stage's estimate of the worst spare clock pin fell from 166 ps to
  42 ps at the slow corner. A trial lane on e1717f5, built from that run's placement at six
  threads, then passed sign-off's ``clocks`` at 98.9 ps, with ``slack`` (+0.053 ns setup,
  +0.074 ns hold), ``electrical``, ``corners``, ``parasitics``, ``power`` (34.97 mW), ``routing``,
  ``antenna`` and ``placement`` passing and 54.48% utilization. Its ``equiv`` did not run, for want
  of a synthesis netlist in the trial's folder.

  The top of the same run went on to its final database on the failing lane's views: 18,955
  decap cells (600 pF), setup met at the global route and after its ECO, which added two delay
  cells for hold and cleared three decap cells for them. Its whole run ended SIGNOFF FAIL with 29
  passed, the mutation bar open as before, and ``levels`` failed only because the lane's run had
  failed. ``electrical`` (the 1.0 ns limit), ``clocks`` (33 of 33), timing, power, IR drop, DRC
  and LVS passed, with setup +0.182 ns, hold +0.048 ns, 524,140 um² of cells and 163.01 mW
  in the run's power goal (at most 168.4 mW)::

      SIGNOFF FAIL masthead_cir (not signed off): 29 passed; failed: levels; open: mutants

  The top's idle and detection power runs and the own checks had not run when this record was
  written.

* 08fdafe (e1717f5's flow) built the lane, whose whole run ended SIGNOFF PASS, and the top to
  its routed database, and stopped at the top's ECO stage::

      res_data[21]                            0.95    1.11   -0.16 (VIOLATED)
      [WARNING STA-0363] pin 'res_data[21]' not found.
      Error: eco.tcl, 165 TypeError in method 'sta_to_db_pin', argument 1 of type 'Pin *'

  The ECO's electrical step found an output port over its 0.95 ns margin and looked the port
  up as a pin. A port among the violators is now traced to its driver through the port's own
  net (1a4ea5c), and the spare check's trace of the spare clock stops at the first clock gate
  (7960f93), since it had walked through the lane's root gate to ``clk_core`` and failed the
  lane's spare gate. With both, ``make -j2 signoff NUM_CORES=8`` went on in the same folder on
  1a4ea5c: every database up to the top's routed one, and the lane's sign-off runs, stood, since
  neither change is an input of theirs. The ECO stage sized up the two port drivers
  (``sg13g2_buf_8`` to ``sg13g2_buf_16``) and added two delay cells for hold. The first part took
  85 minutes and the second 54.

Release 1.3 is 1a4ea5c, from that run. The lane's whole run ends SIGNOFF PASS (30 passed) and
the top's SIGNOFF OPEN (30 passed) with the mutation bar open as before::

    SIGNOFF PASS cir_lane: 30 passed
    SIGNOFF OPEN masthead_cir (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, record

Every own check passed but one. ``insertion-top`` failed by 13 ps::

    clk_core    spine's latest 0.313 ns below the lanes' latest (plan 0 to 0.3)
    MISS spine's latest core register 0.313 ns below the lanes' latest, not 0 to 0.3

The lanes' latest ``clk_core`` register is now a spare flop on a clock buffer of its own
(``spare_02_flop_0/CLK``, 2.459 ns inside the lane, where release 1.2.2's latest register was at
2.306 ns). A spare flop sees no clock edge in ``func`` and ``bist``. A copy of the check that
leaves the spare flops out puts the lanes' latest register at 2.238 ns inside the lane and the
spine's 0.092 ns below it. The miss stands in ``signoff/pending``. So ``make signoff`` ended with
exit 2, on that check alone.

``make release`` then passed the lane (30 passed) and failed the top on its mutation bar, as
before. ``make antenna-strict`` (21 min) found one net at a ratio of 200.35 against 200, the
select ``net14626`` of ``_12265_`` (``sg13g2_mux2_1``) in the spine, driven by a
``sg13g2_buf_1`` and with no diode::

    FAIL Ant.b_Metal4 at polygon: (1143.31,1491.77;1143.31,1492.51;1143.44,1492.51;1143.44,1491.77): ratio 200.35
    8 markers
    ANTENNA STRICT FAIL

Sign-off's own antenna check passes that net. It stands open as well. ``make ring-reset-timing``
(30 min) passed at both corners, with no image cleared or mixed in 541 steps at each, and
counted the lanes' ring reset rising while the synchronized one was low (design review D10) in
34 steps at the slow corner (-800 to 850 ps from the edge that takes the update) and 13 at the
fast one (-50 to 550 ps)::

    Steps in which a lane's rst_ring_n rose while the spine's synchronized ring reset was low: 34, -800 to 850 ps
    Steps in which a lane's rst_ring_n rose while the spine's synchronized ring reset was low: 13, -50 to 550 ps
    RING RESET TIMING PASS

Its D6 margins, from the lanes' copy edge to the first segment clear at a pending flop, were
9,790 ps (slow) and 8,441 ps (fast).

The block's standard cells draw 150.90 mW at full load (at most 156.3), 18.48 mW in idle
(12.25%, at most 19.47 mW) and 50.28 mW in detection (33.32%, at most 50.69 mW), from
``make power-table`` on the run. The decap's and the spares' share, summed from the per-instance
rows that ``make power-breakdown`` wrote from the typical-corner power runs:

=====================================  =================  =================
figure                                 lane               top (spine)
=====================================  =================  =================
decap cells in the final database      26,756             18,944
decap leakage                          19.6 uW            13.3 uW
all leakage of the level               25.4 uW            21.3 uW
spare cells                            675                864
spare leakage                          0.10 uW            0.13 uW
spare cells' power at full load        31.2 uW            7.4 uW
spare cells' power in idle             0.10 uW            2.4 uW
=====================================  =================  =================

The spares' power at full load is the spare clock gate's own, whose clock input toggles below the
lane's root gate (on the spine's free clock in the top). ``make power-breakdown`` itself stopped
on release 1.3's databases, since its tables have no row for spare cells, decap leakage and the
lane's ``crossing_*`` cells; that stands open.

The lane of a1b5cec's run, with everything else of the release 1.3 flow, against release 1.2.2's:

========================================  ===========================  ===========================
figure                                    release 1.2.2 (12d9ae2)      a1b5cec, lane
========================================  ===========================  ===========================
setup and hold                            +0.017 and +0.084 ns         +0.033 and +0.080 ns
standard cells, routed                    390,116 um²                  399,012 um²
utilization                               53.61%                       54.42%
placed cells                              24,039                       24,828
full-load power with the SRAMs            34.85 mW                     34.95 mW
idle and detection power                  1.366 and 5.003 mW           1.388 and 5.001 mW
static drop, VDD                          0.061%                       0.068%
clock slew, typical                       91.8 ps                      165.77 ps (spare flop)
========================================  ===========================  ===========================

The lane repeats exactly. The clones of d47bb34, 55e103e and a1b5cec, each in its own folder
with an empty build folder at eight threads, gave byte-identical lane databases from synthesis
through the routed database, and the last two also byte-identical final databases and
netlists (d47bb34's lane ECO had no decap clearance yet, so its final database differs). The
last two GDS files differ only in the date fields of the library's and the structures' header
records (192 records, the same size).
