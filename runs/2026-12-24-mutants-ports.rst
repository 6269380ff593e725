Mutation check at both levels after the release stages
======================================================

The top's draw had not been run on the RTL with the core release stages and the spine's ring
updates (f7b3d57 and 3fee130). On that RTL two new mutants survive there, a lost reset in a
FIFO pointer synchronizer and bit 21 of the detector's peak, and the top catches 22 of 30 over
all modules, not the 24 of the earlier record. The lane's figures before are those of its whole
run (7c5881f), 24 of 30. We answered every survivor with a port test where one can reach it,
and worked the others through the RTL and the macro model.

New port tests
--------------

Chip 64 of the code is -1 in codes X, Y and Z alike, so no case ever weighted lane 0's chip 64
by +1, and the tree arm for +1 at that chip survived in the lane's draw. The three codes
agree in sign at 34 of the 127 chips. The ``drift`` case now uses code X with every chip
negated, which gives each of those chips its other weight and leaves the run's purpose as it
was. Its stimulus and records were generated again; the other cases are unchanged.

The detector's peak needs bit 21 only above 2,097,152, and the largest peak of any case was
about 1.41 million (``framelimit``, outside sign-off). The new ``fullscale`` case is one frame
of 1,700 symbols through a single noiseless path that drives every requantizer of phase 0 to
7 and -8. Each symbol adds about 1,309 to the peak, so the record's ``peak_mag`` at
``mag_shift`` 8 is 8,692 (a peak of 2,225,152). The stimulus is one symbol period that the
bench repeats, as for ``framelimit``, and the ``edge`` run plays it after ``limits``. The
generator checks that every candidate's peak sets bit 21.

Each test was seen to fail on a copy of the RTL with the fault it targets:

=============================================  ===========================================  =======
test                                           fault in the copy                            run
=============================================  ===========================================  =======
``drift`` with code X negated                  lane 0, I tree, chip 64 weighted 0 for +1    drift
``fullscale``: 1,700 symbols at full scale     bit 21 of the detector's peak held at 0      edge
=============================================  ===========================================  =======

.. code-block:: text

   BENCH FAIL at 66053.148 ns: record 0 of case drift matches none of candidates 0 to 14
     got      ... peak 1388 first_path_mag 710 noise 34 symbols 16 ...
     nearest  ... peak 1388 first_path_mag 712 noise 34 symbols 16 ...
   BENCH FAIL at 2184640.584 ns: record 0 of case fullscale matches none of candidates 0 to 14
     got      group_count 196 first_path 327+0/256 peak_position 328 peak 500 ...
     nearest  group_count 196 first_path 327+0/256 peak_position 328 peak 8692 ...

Results
-------

===========  =====================  ============  =====================  ============
level        all, before            all, after    control, before        control, after
===========  =====================  ============  =====================  ============
top          22 of 30 (bar 26)      23 of 30      15 of 20 (bar 14)      15 of 20
lane         24 of 30 (bar 26)      25 of 30      15 of 20 (bar 14)      15 of 20
===========  =====================  ============  =====================  ============

``signoff run signoff/cir_lane.toml --only mutants`` took 1,042 s and
``signoff run signoff/masthead_cir.toml --only mutants`` 1,350 s, both on 3 cores. The lane's
tree arm was caught by ``drift`` and the top's peak bit by ``edge``. Every other verdict is the
same as before, and both bars over all modules stay open. The bench passes all twelve runs at
both levels. The top's ``--only bench`` run took 27.0 s of simulation of the 40 s allowed
(22.0 s before ``fullscale``), ``edge`` 6.1 s of it, and the lane's 32.3 s while a mutation run
held three cores. ``--only coverage,faults`` on the top passed.

Survivors
---------

A lost reset below is a register whose clock runs during its reset, either ungated or behind
a gate that opens while its reset is low, and whose input is cleared then. It takes the
cleared value at the first edge of a reset, and the specification's 200 ns always holds at
least 26 core edges and 24 sample edges. Two of them were tried on copies of the RTL. With the
lane's active code unreset, the ``resets`` run passes, and its first frame after each core
reset still shows the zero record. With the gate of that code also shut in reset, the same
run fails on that frame, so the test does read the reset value. With the top's read-pointer
synchronizer bit 4 unreset, ``resets`` and ``overrun`` pass.

Top (``masthead_cir``):

=====================================================  ==========================================
survivor                                               why no port test reaches it
=====================================================  ==========================================
``cir_rotator.sv:89``, kill constant bit 3             the killed tags become lane 3 writes into
                                                       the cancelled buffer within eight cycles;
                                                       any later frame in that buffer loads every
                                                       tap in symbol 0 before it is read, and
                                                       position 507 has its own written flag
``cir_bist_control.sv:56``, march direction            the order only finds coupling faults,
                                                       which the macro models do not have
``cir_lane_read.sv:29``, lane 0 read request stuck on  extra reads only: a write or accumulate
                                                       read takes the macro's address first and
                                                       the detector takes read data at its own
                                                       tags
``cir_sync.sv:11``, FIFO read pointer bit 4            lost reset, see above
synchronizer, lost reset
``cir_clock_gate.sv:15``, lane 3 tree gate shut in     the tree's data registers are refilled
reset                                                  from the delay line before a valid bit,
                                                       which clears asynchronously, reaches them
``cir_lane_correlator.sv:45``, lane 0 tree enable      the tree is a pipeline of the delay line,
stuck on                                               so the extra cycles recompute the same sums
``cir_rotator.sv:63``, rotator gate stuck open         tags with no accumulate bit shift through;
                                                       only data beside a low valid changes
``cir_frame_control.sv:396`` (control), drain count    the buffer swap comes four cycles later,
bit 2 inverted                                         and the detector start and the commit move
                                                       with it; the interface ties no port event
                                                       to the last write that closely
``cir_lane_accumulate.sv:70`` (control), busy stuck    a clock gate open longer
``cir_lane_read.sv:67`` (control), read valid stuck    the read register keeps its word one cycle
off                                                    longer; the spine uses ``rd_data_valid``
                                                       only in an assertion
``cir_lane_accumulate.sv:80`` (control), lost reset    lost reset, see above
``cir_lane_bist.sv:67`` (control), compare enable out  the clear and the last compares wait for
of busy                                                the lane clock; no compare fails on the
                                                       fault-free macro models
=====================================================  ==========================================

Lane (``cir_lane``, mutants in ``u_lane0``):

=====================================================  ==========================================
survivor                                               why no port test reaches it
=====================================================  ==========================================
``cir_lane_read.sv:29``, ``request_valid`` lost reset  lost reset, see above
``cir_lane_code.sv:91``, ``code`` lost reset           lost reset, see above
``cir_clock_gate.sv:17``, ring shift gate's test       shows only with ``scan_en`` or
enable stuck at 0                                      ``test_mode`` high, which the bench holds
                                                       low; the rule for such mutants did not
                                                       finish on the lane
``cir_lane.sv:218``, macro 3 enable stuck on           the macro model acts only on ``A_WEN`` or
                                                       ``A_REN``, so only its clock gate changes
``cir_lane_bist.sv:42``, BIST macro enable stuck off   lane 0's macros see no march and its
                                                       compare never runs; no compare fails on
                                                       fault-free models, and every frame loads
                                                       all of lane 0's taps before they are read
``cir_lane_correlator.sv:45`` (control), tree enable   as at the top
stuck on
``cir_lane.sv:218`` (control), macro 2 enable stuck    the model ignores ``A_MEN`` while
on                                                     ``A_BIST_EN`` is high and does nothing on
                                                       it alone otherwise
``cir_lane_delay_line.sv:25`` (control),               lost reset, see above
``newest_valid`` lost reset
``cir_lane.sv:219`` (control), macro clock enable      every macro gate open, power only
stuck on
``cir_lane_bist.sv:42`` (control), clear inverted      the fail flags clear in almost every cycle,
                                                       which only a failing compare could show
=====================================================  ==========================================

The three survivors of the BIST compare and march would show with a faulty macro, as the
planted fault of review R7 does, but the mutation check runs the fault-free models. The
gate-level simulation was not run with these cases.
