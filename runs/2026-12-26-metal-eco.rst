Release 1.3.1: metal-only ECO
=============================

Release 1.3.1 changes release 1.3's routed levels in metal alone. The lane gains setup slack on
its thinnest path, the accumulate adder's read-modify-write, and the top takes design review
D10's fix, a latch of two spare cells that lets the lanes' ring reset rise only with the spine's
synchronized ring reset. The stage and both changes are described in the specification
(Metal-only ECO), and the fix's review is design review L1 to L5.

The stage
---------

``flow/common/eco_metal.tcl`` reads a level's final database and the level's edit script. Spares
are taken by function from the nearest cluster within 150 um (``spare_near``), their don't-touch
mark is cleared, and every pin that moves is recorded (``move_pin``), so that the stage can list
the spares in use for the spare check and destroy the wires of each touched net. The nets are
then routed with an incremental global route and the detailed router, antennas are repaired with
jumpers and, failing that, with a spare diode, and the stage stops if any cell was added, moved,
resized or removed. Its first trials ran on the lane of a trial built from e1717f5, which is
byte-identical to the release run's lane of release 1.3, and on the top of a1b5cec.

The lane's thinnest path
------------------------

Release 1.3's lane meets setup by +0.053 ns on ``u_sram_a_odd.u_macro/A_DIN[45]``, from
``A_DOUT[36]`` through ``_26658_`` (``sg13g2_and2_1``) and eight gates of the adder. Its gates
have no larger size. Three attempts followed.

1. Load splits and spare buffers. The nearest spare of each function lies 54 to 131 um from the
   path's gates. A scratch script tried each of them on the routed lane with placement
   parasitics: a spare of the same function taking a gate's other loads, or a spare
   ``sg13g2_buf_2`` or ``sg13g2_buf_8`` in front of them. Of 16 such edits, 14 cost the path 29
   to 493 ps and two changed nothing::

       TRY ALU/_419_ sg13g2_nand2_1 with spare_08_nand2_0 at 54 um, 1 of 2 loads moved: 0.2984 -> 0.1756
       TRY ALU/_411_ sg13g2_xnor2_1 with spare_08_xnor2_0 at 131 um, 3 of 4 loads moved: 0.2984 -> 0.0327
       TRY ALU/_422_ sg13g2_a21oi_1 with spare_08_a21oi_0 at 122 um, 1 of 2 loads moved: 0.2984 -> -0.1941

   The wire to the spare outweighs the load that it takes away, so no spare is used.
2. Like pins. The critical input of each gate moves to the like pin of the same gate where the
   path gains at least 2 ps with the routed parasitics and the thinnest path loses nothing. Five
   swaps were kept (``_286_``, ``_282_``, ``_420_``, ``_419_``, ``_411_``), +31 ps with the
   start's parasitics. Routed and extracted by the stage, the endpoint went from +0.0530 to
   +0.0766 ns, +23.6 ps, since the rerouted nets came out a little longer.
3. Like pins and double spacing. After the swaps, the nets of the path and of the next thinnest
   path (``u_sram_b_odd.u_macro/A_DIN[43]``) that span 30 um or more, 12 nets, were routed again
   under a rule of twice the minimum spacing. The endpoint went to +0.17 ns and the lane's
   thinnest path to +0.14 ns (``A_DIN[46]``), with hold unchanged at +0.08 ns, in the stage's
   own extraction. The detailed router took 14 passes to clear its markers around the spaced nets, against 5 for the swaps alone.

The third is the stage as released. Sign-off's figures are in the release run below.

The top's hold latch
--------------------

On the top of a1b5cec the stage found the lanes' ring reset driven through buffers from
``_13014_`` (``sg13g2_nand2b_2``), took ``spare_10_a21oi_0`` (75 um away) and ``spare_10_inv_0``
(84 um), moved the one load of the old net to the inverter's output and routed five nets again.
Timing stayed as it was (setup +0.182 ns, hold +0.040 ns in the stage's extraction). Sign-off's
``structure`` (with the loop listed), ``equiv`` against the fixed RTL's synthesis,
``crossings`` and ``frozen`` (``base_layers``, ``pins``, ``outline``) passed on that trial, and so
did the lane trial's ``frozen``, ``equiv`` and ``structure``. The timed ring reset run on the
trial top with the stage's parasitics, slow corner, 141 steps from 6 ns before the edge that
takes the update to 1 ns after it, counted no step in which a lane's ring reset rose while the
synchronized one was low::

    Steps in which a lane's rst_ring_n rose while the spine's synchronized ring reset was low: 0
    RING RESET TIMING PASS

Release 1.2.2's whole sweep, from 8 ns before that edge to 19 ns after it, counted 47 such steps
at the slow corner.

Release run
-----------

``make -j2 signoff NUM_CORES=8`` ran on a clean clone of 0ecfe7b beside the locked limits, with
an empty build folder, in 171 minutes beside other runs. It built release 1.3 from RTL, byte for
byte the databases of release 1.3's run from the synthesis to the final database of both levels
but for the lane's global route database, and then the metal-only stages. The lane's stage gave
the database of its trial at four threads, byte for byte.

In the top the stage took ``spare_20_a21oi_0`` (83.3 um away) and ``spare_20_inv_0`` (80.1 um)
and routed five nets again; the spare check found both in use and on the stage's list::

    spare_20_a21oi_0 A1=_05958_ A2=lane_rst_ring_n B1=net15326 Y=u_spine.u_lane_ring_hold.rst_out_low
    spare_20_inv_0 A=u_spine.u_lane_ring_hold.rst_out_low Y=lane_rst_ring_n

In the lane it kept the five swaps of the trial and spaced 12 nets, and routed 18 again.

The lane's whole run ended SIGNOFF PASS (30 passed), with ``frozen`` (``base_layers``, ``pins``
and ``outline``: 0 changes) and ``equiv`` passing. Its setup went from +0.053 to +0.138 ns, now
on ``A_DOUT[37]`` to ``A_DIN[46]`` of ``u_sram_a_odd``, and release 1.3's thinnest path, to
``A_DIN[45]``, from +0.0530 to +0.1730 ns in sign-off's own setup report, a gain of 120 ps::

    setup/func/slow_1p08V_125C  0.13817 ns (at least 0), u_sram_a_odd.u_macro/A_DOUT[37] to u_sram_a_odd.u_macro/A_DIN[46]

The top's whole run failed its ``faults`` check. The top's design named the whole ECO copy of
the RTL, so the planted BIST fault, a patch of ``rtl/lane/cir_lane.sv``, never reached the
simulated RTL. A CI rehearsal showed the same, and a97953c names the copy only for the folders
that the ECO's patch changes. The top's whole run was then made again on a97953c, in a checkout
of its own on the same build folder (44 min): SIGNOFF OPEN, 31 passed, open only on the mutation
bar, with ``frozen``, ``equiv`` against the fixed RTL's synthesis, ``structure`` with the listed
loop, ``crossings``, timing (setup +0.170 ns, hold +0.044 ns), ``electrical``, DRC, LVS and
``faults`` passing. Its mutation draw, over the fixed RTL, catches 23 of 30 against release 1.3's
25. One survivor is the latch itself, its feedback input stuck at 1, which turns it back into
the old gate; no zero-delay run can tell them apart, and the timed ring reset run is the check
that does.

Of the own checks, every one passed but ``insertion-top``, 0.317 ns against 0 to 0.3, as in
release 1.3, so ``make signoff`` ended with exit 2 (on that check and the first top run's
``faults``). Flat timing passed with setup +0.138 ns and hold +0.044 ns.

On the same build, ``make ring-reset-timing`` (33 min) passed at both corners, with no image
cleared or mixed in 541 steps at each, and counted no step in which a lane's ring reset rose
while the synchronized one was low, where release 1.3 counted 34 (slow) and 13 (fast)::

    Steps in which a lane's rst_ring_n rose while the spine's synchronized ring reset was low: 0
    Steps in which a lane's rst_ring_n rose while the spine's synchronized ring reset was low: 0
    RING RESET TIMING PASS

Its D6 margins were 10,082 ps (slow) and 8,527 ps (fast). ``make antenna-strict`` (16 min) found
the same net as in release 1.3 at 200.35, which the ECO did not touch. ``signoff run --release``,
run by hand in the a97953c checkout as ``make release`` runs it, passed the lane (31 passed, 17
min) and failed the top on its mutation bar alone (32 passed, 33 min)::

    SIGNOFF PASS cir_lane: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL masthead_cir (not signed off): 32 passed; failed: mutants; not applicable: rebuilt

The lane's first release run there failed ``record`` alone, since that checkout's
``runs/signoff.csv`` still held release 1.2.2's lane figures (cell area 390,116 against
399,681 um²); the recorded figures of the lane's run, which ``make signoff`` would have left in
the same checkout, were copied in and the run made again.

Before and after, from the release runs of releases 1.2.2, 1.3 and 1.3.1 (power at the typical
corner, the block's standard cells with four lanes; slews at the slow corner):

==========================================  =================  =================  =================
figure                                      1.2.2 (12d9ae2)    1.3 (1a4ea5c)      1.3.1 (a97953c)
==========================================  =================  =================  =================
full-load, idle and detection power (mW)    150.09, 18.53,     150.90, 18.48,     150.89, 18.48,
                                            50.12              50.28              50.27
lane: placed cells, cell area               24,039, 390,116    24,879, 399,681    24,879, 399,681
                                            um²                um²                um²
lane utilization                            53.61%             54.48%             54.48%
top: placed cells, cell area                26,454, 503,287    27,844, 525,372    27,844, 525,372
                                            um²                um²                um²
worst data slew, top                        2.31 ns            0.918 ns           0.918 ns
lane setup and hold (ns)                    +0.017, +0.084     +0.053, +0.074     +0.138, +0.075
top setup and hold (ns)                     +0.060, +0.040     +0.168, +0.043     +0.170, +0.044
D10 steps, slow and fast                    47, 17             34, 13             0, 0
==========================================  =================  =================  =================
