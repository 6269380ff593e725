Mutation check with the commit sweep
====================================

We ran both draws again on the RTL with one accumulate adder per macro and the detector's
registered threshold compare, and looked for a port test for every survivor. The survivors
were those of *Mutation check at both levels after the release stages*. One of them has an
effect at the ports that the interface fixes. With bit 2 of the frame control's drain count
inverted, the count runs through 15 values instead of 11. The buffer swap then comes four
cycles late, and the commit of a waiting update comes late with it.

The commit sweep
----------------

The ``bist`` run now ends with a sweep. An update with ``bist_start`` set comes during a
two-symbol frame F1 on zero samples, and a second ``sync_detect`` follows F1's after a chosen
number of core cycles. A strobe before F1 has taken its last group restarts F1 (one record,
``abandoned``). A strobe after the last group and up to the commit starts F2 behind F1, and the
commit waits for F2 (two records). After the commit, the BIST request refuses F2 (one record,
``lost`` 1). The interface says that the commit waits while a frame accumulates, up to its last
write. The specification's pipeline puts the last write 12 edges after the take, so exactly 13
offsets must start F2 behind F1. The probes are 2,076 core cycles apart, which is 1,948 groups
to within 8 ps, so every probe meets the FIFO crossing at the same phase. A bisection finds the
first offset that does not restart F1, and then offsets 12 and 13 past it are probed. The
records are checked whole, with the group count among the 15 candidates, and the status
counts of the sweep are read back through the ring.

On the RTL the sweep gives offsets 405 to 417 behind F1 and refuses F2 at 418. With the
drain count mutant (number 96) it fails:

.. code-block:: text

   [1422330.420 ns] commit probe at 417 core cycles: F2 behind F1
   [1437937.788 ns] commit probe at 418 core cycles: F2 behind F1
   BENCH FAIL at 1437937.788 ns: a sync_detect 13 cycles after F1's last group came before the commit

Results
-------

The frame control and the detector changed between our first run and the later ones (the
record's shift is now limited in the frame control). The top's "before" figures below are
therefore from the old bench on the same RTL as the "after" figures. On that RTL the check sets
aside the FIFO synchronizer's lost reset, which survived on the earlier RTL, and its
replacement, a tree adder bit, is caught by ``detection``. That moves the top from 23 to 24 over
all modules with either bench, and the new test itself adds one in control logic. The lane's
"before" figures are from the earlier RTL, whose lane files were the same.

=====  =====================  ==========  ==================  ===============
level  all, before            all, after  control, before     control, after
=====  =====================  ==========  ==================  ===============
top    24 of 30 (bar 26)      24 of 30    15 of 20 (bar 14)   16 of 20
lane   25 of 30 (bar 26)      25 of 30    15 of 20 (bar 14)   15 of 20
=====  =====================  ==========  ==================  ===============

Commands, 4 threads each:

.. code-block:: text

   signoff run signoff/masthead_cir.toml --only mutants -j 4     1,119 s before, 1,109 s after
   signoff run signoff/cir_lane.toml --only mutants -j 4         962 s before, 923 s after
   signoff run signoff/masthead_cir.toml --only lock,design,bench -j 4

The last passes all 17 bench items in 51 s, including the build. The twelve runs take 31.8 s
of simulation together (27.0 s before), of the 40 s allowed. The ``bist`` run now simulates
1.48 ms. Coverage, gate-level simulation and the fault check were not run with this bench.

Survivors
---------

A lost reset below is a register whose clock runs while its reset is low and whose input is
cleared then, so the 200 ns reset always clears it.

Top (``masthead_cir``):

=====================================================  ==========================================
survivor                                               why no port test reaches it
=====================================================  ==========================================
``cir_rotator.sv:89``, kill constant bit 3             the killed slots become lane 3 writes into
                                                       the cancelled buffer within eight cycles.
                                                       The restarted frame, or the next frame in
                                                       that buffer, loads every tap in symbol 0
                                                       before it is read, and position 507 has
                                                       its own written flag
``cir_bist_control.sv:56``, march direction            the order finds only coupling faults,
                                                       which the macro models do not have
``cir_lane_read.sv:29``, lane 0 read request stuck on  extra reads of the last detector address,
                                                       whose data nothing takes
``cir_clock_gate.sv:15``, lane 3 tree gate shut in     the valid bits clear asynchronously, and
reset                                                  the tree's data registers are refilled
                                                       before a valid bit reaches them
``cir_lane_correlator.sv:45``, lane 0 tree enable      the extra cycles recompute sums that no
stuck on                                               valid bit carries
``cir_rotator.sv:63``, rotator gate stuck open         slots with no accumulate bit shift
                                                       through, and only data beside a low valid
                                                       changes
``cir_lane_accumulate.sv:69`` (control), busy stuck    a clock gate open longer
``cir_lane_read.sv:67`` (control), read valid stuck    the read register keeps its word a cycle
off                                                    longer; the spine uses ``rd_data_valid``
                                                       only in an assertion
``cir_lane_accumulate.sv:79`` (control), lost reset    lost reset
``cir_lane_bist.sv:67`` (control), compare enable out  the clear and the last compare wait for
of busy                                                the lane clock, and no compare fails on
                                                       the fault-free macro models
=====================================================  ==========================================

Lane (``cir_lane``, mutants in ``u_lane0``):

=====================================================  ==========================================
survivor                                               why no port test reaches it
=====================================================  ==========================================
``cir_lane_read.sv:29``, ``request_valid`` lost reset  lost reset
``cir_lane_code.sv:91``, ``code`` lost reset           lost reset; the first frame after each
                                                       core reset in ``resets`` shows the zero
                                                       code
``cir_clock_gate.sv:17``, ring shift gate's test       shows only with ``scan_en`` or
enable stuck at 0                                      ``test_mode`` high. The documents say only
                                                       that every gate then opens, not what the
                                                       ring does, so the bench holds both low
``cir_lane.sv:218``, macro 3 enable stuck on           the macro model acts only on ``A_WEN`` or
                                                       ``A_REN``
``cir_lane_bist.sv:42``, BIST macro enable stuck off   lane 0's macros miss the march, and every
                                                       frame loads all of lane 0's taps before
                                                       they are read
``cir_lane_correlator.sv:45`` (control), tree enable   as at the top
stuck on
``cir_lane.sv:218`` (control), macro 2 enable stuck    as macro 3
on
``cir_lane_delay_line.sv:25`` (control),               lost reset
``newest_valid`` lost reset
``cir_lane.sv:219`` (control), macro clock enable      every macro gate open, power only
stuck on
``cir_lane_bist.sv:42`` (control), clear inverted      the fail flags clear in almost every
                                                       cycle, which only a failing compare shows
=====================================================  ==========================================

Both bars over all modules stay open. The BIST survivors would show with a faulty macro, as
the planted fault of review R7 does, but the mutation check runs the fault-free models.
