Mutants: scan capture, planted SRAM faults and proof time
=========================================================

Release 1.0 (89b525f) missed the mutation bar of 26 of 30 at both levels: the lane caught 25
and the top 24. Every survivor was listed with its reason, and none reached a port with the
checks that the bench had then. We made three attempts at the survivors that a test could
still reach, without touching the RTL, the flow or the draw.

Scan capture at the ports
-------------------------

The specification says that in scan capture (``test_mode`` high, ``scan_en`` low) every clock
gate is open. A lane's ring segment has no hold of its own besides its gate, so in capture it
moves at every ``clk_ring`` edge even with ``ring_shift`` low, while the spine's segment keeps
its bits. The interface specification now states this with what ``ring_out`` shows edge by
edge, and the exit rule (``test_mode`` low, then all three resets). The ``ring`` run ends with
1,024 ring edges of capture checked at ``ring_out``, then the resets and a status read of the
cleared ring. The lane's survivor ``cir_clock_gate.sv:17``, the code segment's shift gate with
its test enable stuck at 0, is now caught (lane mutant 6)::

    build/signoff/.../mutants/bench0/test=ring.sh +verilator+seed+1 +verilator+rand+reset+1 +test=ring +period_ns=7.518 +signoff_mutant=6
    BENCH FAIL at 1678522.500 ns: scan capture: ring_out differs from the ring at 345 of 1024 ring edges, first 1 after edge 1, where ring bit 1 is 0

Planted SRAM faults
-------------------

The BIST survivors showed only with a faulty memory, and the kit's model has none. The project
now has its own model of ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (``tb/sram/``), written from the
macro's datasheet, which both configurations give as the macro's model. A plusarg plants a
stuck-at, transition or idempotent coupling fault in a named macro, and without one the model
is fault-free. ``make sram-model`` (in CI) runs it in lockstep with the kit's model over random
and design-shaped traffic on every pin that the design drives, in Verilator and in Icarus from
X, and it fails as it must when a stuck-at cell is planted in the project's model alone. The
same target shows that the gate-level runs' start fills reach the model's array, and that a
march C- finds each kind of fault.

The ``bist`` run now plants four faults, all in bits 63:48, which functional writes mask and
functional reads never use, so no frame or record changes. Every status read after a march
expects exactly these macros failed (``bist_fail`` 8241) and every other macro passing.

=======  ======  ========  =================================  ========================================
fault    lane    macro     kind                               read that finds it
=======  ======  ========  =================================  ========================================
0        0       A even    bit 60 of word 5 stuck at 1        element 1, r0 of word 5
1        1       B even    word 0 falling sets word 63, bit   element 5, r0 of word 63, the march's
                           50                                 last read
2        2       A odd     word 40 falling sets word 20, bit  element 3 (down), r0 of word 20
                           55
3        3       B odd     bit 49 of word 33 cannot rise      element 2, r1 of word 33
=======  ======  ========  =================================  ========================================

Three survivors and one control mutant are caught by it. The lane's BIST macro enable stuck at
0 leaves every compare out (lane mutant 27); the march direction with element 3's test inverted
misses fault 2 (top mutant 11); and lane 1's compare enable dropped from its busy term loses
the last compare of the march, which alone sees fault 1 (top control mutant 107)::

    .../bench0/test=bist,sram_fault0=...sh +verilator+seed+1 +verilator+rand+reset+1 +test=bist +sram_fault0=... +signoff_mutant=27
    BENCH FAIL at 181642.500 ns: status after BIST alone
      got      bist_fail 0000 done 1 busy 0 ...
      expected bist_fail 8241 done 1 busy 0 ...

    ... +signoff_mutant=11 (top)
      got      bist_fail 8041 done 1 busy 0 ...

    ... +signoff_mutant=107 (top)
      got      bist_fail 8201 done 1 busy 0 ...

The data fault of review R7 (``tests/faults/bist_macro_data.patch``) had drifted by two lines
and corrupted macro B even. Its hunk now lands on macro B odd, as its first line says, and the
``bist`` run still fails with it.

Proof time
----------

A survivor is replaced when a proof shows it changes no output, or set aside when it changes only
a RAM's idle pins or unused reads. At the top, the proofs of survivors 5, 14, 17, 21 and 27 end
with empty logs: each ABC run is stopped at 26 s of CPU (``prlimit --cpu=26`` in its command
line). With ``patience = 16`` in place of 4 the command lines still read 26 s, and the same five
survived. The lane's proofs read 11 s, and ``patience = 4`` changed nothing there either. The
configurations keep 4 and none, with this stated beside the setting.

The before and after figures come from whole sign-off runs on eight threads (``-j 8``), on the
same databases: the release run of 89b525f and the runs of 66f67ef. The patience runs were
``--only mutants`` on four threads.

=============  =================================  ====================  ===================
level          run                                all modules (bar 26)  control (bar 14)
=============  =================================  ====================  ===================
cir_lane       release run, 89b525f, 8 threads    25 of 30              15 of 20
cir_lane       patience 4, 4 threads              25 of 30              15 of 20
cir_lane       whole run, 66f67ef, 8 threads      27 of 30              16 of 20
masthead_cir   release run, 89b525f, 8 threads    24 of 30              16 of 20
masthead_cir   patience 16, 4 threads             24 of 30              16 of 20
masthead_cir   whole run, 66f67ef, 8 threads      25 of 30              17 of 20
=============  =================================  ====================  ===================

The mutants check took 1,149 s (lane) and 1,247 s (top) in the whole runs, and 842 s (lane)
and 1,054 s (top) in the patience runs.

Survivors of the draw over all modules, before and after (S survived, C caught, A set aside
by the tool's rule):

======  =====  ===============================================================  ======  =====
level   no.    change                                                           before  after
======  =====  ===============================================================  ======  =====
lane    3      ``u_read.request_valid`` never reset                             S       S
lane    5      ``u_code.code`` never reset                                      S       S
lane    6      code segment's shift gate, test enable stuck at 0                S       C
lane    7      macro 3's read term stuck at 1 in its macro enable               S       S
lane    27     ``u_bist.macro_enable`` stuck at 0                               S       C
lane    29     ``u_bist.macro_write_enable`` never reset                        A       A
top     5      rotator constant, bit 3 of ``stage_accumulate`` on a kill        S       S
top     11     march direction, ``element == 3'd3`` inverted                    S       C
top     14     ``u_lane0.u_read.request_valid`` stuck at 1                      S       S
top     17     ``u_lane3`` tree gate, ``~rst_n`` stuck at 0                     S       S
top     21     ``u_lane0`` tree enable, ``|level_valid`` stuck at 1             S       S
top     27     rotator ``tag_live`` stuck at 1                                  S       S
======  =====  ===============================================================  ======  =====

What is left
------------

The lane passes its bar. Its survivors are the lost resets of ``u_read.request_valid`` and
``u_code.code``, whose clocks run through the reset with a cleared input, and macro 3's enable
stuck on, which only adds idle macro accesses.

The top stays one short. Its five survivors are the rotator constant that lets lane 3 write
into a cancelled buffer that symbol 0 reloads, lane 0's detector read request stuck on (extra
macro reads that nothing uses), lane 3's tree gate shut during reset over flops that clear
asynchronously, and two enables stuck on that only cost power. All five are the ones whose
proofs stop at 26 s, and no port shows any of them. The top's row stays in ``signoff/pending``
with 25 of 30.
