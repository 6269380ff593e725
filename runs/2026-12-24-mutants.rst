Mutation check of the top-level bench after the core release stage
==================================================================

The core reset now leaves every core register at the third ``clk_core`` edge after the pin
rises, one edge later than before. The bench's first-cycle test still raised ``sync_detect``
at the third edge, so the ``resets`` and ``overrun`` runs failed with no record after a core
reset. The test now holds the strobe high at the second, third and fourth edges. Only the
fourth may start a frame, and a frame started earlier would be restarted by the next strobe,
so its record would show ``abandoned``. On a copy of the RTL without the release stages the
test fails in both runs with ``abandoned 1`` and ``started 2``:

.. code-block:: text

   got      group_count 0 ... symbols 1 lost 0 overrun 0 saturated 0 weak 1 no_sfd 0 abandoned 1
   expected group_count 0 ... symbols 1 lost 0 overrun 0 saturated 0 weak 1 no_sfd 0 abandoned 0
   got      ... started 2 lost 0 abandoned 1
   expected ... started 1 lost 0 abandoned 0

``res_valid`` is now checked low in every cycle up to the fourth edge after a core reset.

Mutants
-------

``signoff run signoff/masthead_cir.toml --only mutants`` on that RTL and bench caught 24 of 30
over all modules (bar 26) and 15 of 20 in control logic (bar 14), in 1,072 s. The draw is the
one of the earlier record, except that a lost reset in the spine's release stage, which the
``detection`` run caught, took the place of the split bit that was equivalent.

We worked each survivor through the RTL again. None of them changes a port of the block:

===================================================  ============================================
survivor                                             why no port test reaches it
===================================================  ============================================
``cir_rotator.sv:84``, kill constant bit 3           the stale lane 3 write lands in the
                                                     cancelled buffer, which the next frame's
                                                     symbol 0 rewrites; position 507 has its
                                                     own written flag
``cir_bist_control.sv:56``, march direction          the macro models have no coupling faults
``cir_lane_read.sv:29``, lane 0 read request stuck   the extra reads take the lowest address
on                                                   priority and nothing takes their data
``cir_clock_gate.sv:15``, lane 3 tree gate shut in   the flops behind it clear by their
reset                                                asynchronous reset, which always falls in
                                                     the bench
``cir_lane_correlator.sv:45``, lane 0 tree enable    the tree clocks data that no valid bit
stuck on                                             carries
``cir_rotator.sv:58``, rotator gate stuck open       the stages shift tags with no accumulate
                                                     bit
``cir_frame_control.sv:394`` (control), drain count  the buffer swap comes four cycles later,
bit 2 inverted                                       which the interface leaves free
``cir_lane_accumulate.sv:70`` (control), busy stuck  a clock gate open longer
``cir_lane_read.sv:67`` (control), read valid stuck  the spine uses ``rd_data_valid`` only in
off                                                  an assertion
``cir_lane_accumulate.sv:80`` (control), lost reset  the gate is open in reset and the register
                                                     takes the cleared request bit
``cir_lane_bist.sv:67`` (control), compare enable    the last compare completes on the zero
out of busy                                          background the next time the lane clock
                                                     runs
===================================================  ============================================

New port tests
--------------

These tests were added for the lane's draw and for the resets that it left untested. Each
was seen to fail on a copy of the RTL with the named fault:

===================================================  ===========================================  =======
test                                                 fault in the copy                            run
===================================================  ===========================================  =======
an update waits for a frame's end, then a ring       the lanes copy an update during the ring     resets
reset with an update inside it; the next frame must  reset
keep the loaded code
a ring reset in mid-shift, shifting on through its   the ring segments released at the pin        resets
release; only shifts from the third ring edge after  (bit 308 differs)
the pin may enter, and the ring is read back
``ring_out`` in every ring cycle with the ring       ``ring_out`` low while the ring stands       idle
standing still, reset included                       still
===================================================  ===========================================  =======

The lane's own draw (``signoff/cir_lane.toml``) was not run with these tests, so its figures
of 24 of 30 and 13 of 20 are still those of the earlier record. The top's figures above were
taken before the spine took over the ring updates and before the spine's added pipeline
registers, and neither draw has been run on that RTL. There the bench passes all twelve runs
in 35.4 s of the 40 s allowed, 22.3 s of it in ``resets``, on a busy machine.
