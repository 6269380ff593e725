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
