Mutation check of the top-level bench
=====================================

``signoff run signoff/masthead_cir.toml --only mutants`` draws 30 mutants over all modules and 20
in control logic. The first draw, on the ten runs that the bench then had, caught 20 of 30
(bar 26) and 13 of 20 (bar 14).

The survivors that a better test could catch got one. An ``overrun`` run drives the sample clock
at 6.0 ns, out of specification, so the FIFO overruns and the record's ``overrun`` bit and the
ring status are checked. An ``edge`` run puts the first path at positions 475 and 507 (a fit
across 507 and 0), drives the requantizer to both limits, and meets every offset mod 4 with every
symbol length at a boundary. The ``resets`` run gained a sample reset during a frame and one after
a frame's last group, and the ``bist`` run a request behind a waiting buffer.

The survivors
-------------

We then worked each survivor of the twelve-run bench through the RTL. None of them changes a
port of the block:

* ``cir_rotator.sv:84``, bit 3 of the kill constant in one stage. A cancel sets lane 3's
  accumulate bit in that stage, so a stale correlation is written into lane 3 of the abandoned
  buffer after the strobe. The restarted frame stores every position alone in symbol 0, and
  position 507 by its own written flag, so it is overwritten before any read. The
  ``backtoback`` case now works exactly this example (an abandon in symbol 2 with correlations
  in flight, then a retard at the end of the restarted frame's symbol 0), and its records
  match the model with the mutant on.
* ``cir_bist_control.sv:56``, element 3 of the march runs up instead of down. The kit's SRAM
  model has no coupling faults, so every read still matches.
* ``cir_lane_read.sv:29``, ``cir_lane_correlator.sv:45`` and ``cir_rotator.sv:58`` (and
  ``cir_lane_accumulate.sv:70`` in the control draw), enables stuck on. They clock registers
  whose inputs do not change, or read a macro whose data nothing takes.
* ``cir_frame_control.sv:365``, ``split_accumulate_q[0]`` flips in every cycle without a split.
  Its only reader is the held pass exactly two cycles after the split, when the bit has flipped
  back, so this mutant is equivalent. Its proof did not finish in the time it is given.
* ``cir_clock_gate.sv:15``, new in this draw since the gates open while their reset is low: the
  lane 3 tree gate no longer does. The flops behind it have an asynchronous reset, which acts
  whenever the reset falls, and the mutant runs start every flop at one, so every reset falls.
  It replaced a FIFO gate enable stuck at 0, which the bench caught, and so the count fell
  from 24 to 23.

Pin monitors
------------

The *Masthead-CIR specification* (Clock gating and insertion, Power) keeps every gate outside
the sample FIFO closed in idle and gives a macro a clock only in cycles that access it, and
*Masthead-CIR interface* (Memory BIST) fixes the march order. We wrote monitors for these
rules, bound into the kit's ``sg13g2_slgcp_1`` and ``RM_IHPSG13_1P_64x64_c2_bm_bist`` cells, with
one more rule: no write of an abandoned frame later than the third core edge after the one
that samples the abandoning ``sync_detect`` (the last legal writes came at exactly that edge).
With them the mutants check caught the kill in ``backtoback``, the march direction in ``bist``
and the three enables and the control draw's accumulate enable in ``idle``. The check failed
only on the pending row that it no longer needed:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 667 s
           fail pending/all: nothing fails under the pending row masthead_cir:mutants:all: remove the row
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The design check refuses them, because the bench may not reach inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 2 places where the bench reaches inside the design:
           tb/masthead_cir_tb.sv:162 bind sg13g2_slgcp_1,
           tb/masthead_cir_tb.sv:164 bind RM_IHPSG13_1P_64x64_c2_bm_bist

A hierarchical reference (``dut.u_spine``) fails in the same way, and the flat netlist that the
mutants are simulated on has no such hierarchy. The monitors are therefore not in the bench,
and the all-modules bar stays open in ``signoff/pending``.

Port tests
----------

What the bench gained instead checks ports only and catches no mutant of this draw. Each new
check was seen to fail on a copy of the RTL with its rule removed:

=============================================================  ===========================  ============
test                                                           rule removed in the copy     failing run
=============================================================  ===========================  ============
``backtoback``: the abandoned frame has a path on position     restart clears the 507 flag  backtoback
507, and ``noise_mag`` (tap 126) shows 507 of the restarted
frame
``limits`` (played by ``edge``): ``noise_log2`` 7              7 reads as 6                 edge
``limits``: ``search_len`` 511, first path found while the     limit of 507                 edge
search still reads
``limits``: ``mag_shift`` 12                                   12 reads as 8                edge
``bist``: 20 ``sync_detect`` refused during one march          ``lost`` saturates at 15     bist
=============================================================  ===========================  ============

The ``ring`` run now also plays the ``ringsweep`` case, which no run played before.

Results
-------

=========================================================  =========  ============
bench                                                      all (30)   control (20)
=========================================================  =========  ============
ten runs                                                   20         13
twelve runs                                                24         15
twelve runs with the pin monitors, gates open in reset     28         16
(design check fails)
twelve runs, gates open in reset, port tests added         23         15
=========================================================  =========  ============

The control bar passes. The bench runs took 19 s and, on a busier machine, 28 s of the 40 s
allowed under ``--only bench``. The monitors were never run on a netlist, so it is not known
whether the netlists keep the instance names that they match.
