Antenna margin in metal, the spine's insertion rule and the top's survivors
===========================================================================

Release 1.3 and the first build of release 1.3.1 (a97953c) left two of the project's own checks
open. The strict antenna probe found one net of the spine at a ratio of 200.35 against 200, and
``insertion-top`` put the spine's latest core register 0.313 ns (1.3) and 0.317 ns (1.3.1) below
the lanes' latest, against the plan's 0 to 0.3 ns. This record gives the cause of each, the
metal-only fix of the first, which is now part of release 1.3.1 (99e1d4d), three attempts at the
second, none of which is in a release, the top's mutation survivors, and the release runs of
both releases from empty build folders.

The antenna net
---------------

The probe's two markers sit on the gates of ``_12265_/A0`` (``sg13g2_mux2_1``), on net
``_00926_``, a detector bus from ``u_spine.u_detector.noise[13]`` 457 um down the spine on
Metal4. Its ratios through Metal4 add up to the limit and a little more, and no diffusion joins
the gate below Metal5::

    [#m1_ratio] float: 0.954022988506
    [#m2_ratio] float: 7.74933687003
    [#m3_ratio] float: 1.38351016799
    [#m4_ratio] float: 190.267241379
    [#sum_m1_m4] float: 200.354111406
    [#has_diode] float: 0

OpenROAD's verbose report of the same pin gives the same Metal2 to Metal4 figures, a cumulative
ratio of 199.40 on Metal4 against a required 200, and no violation. The difference is the
gate's own Metal1 inside the cell (0.95), which OpenROAD leaves out. The base flow repairs with
a 30% margin on the global route (``flow/common/route.tcl``), but after detailed routing it
repairs only what ``check_antennas`` flags, which takes no margin. On release 1.3.1's top, 48
nets end between 70% and 100% of their limit, seven of them within 5% and four within 2.5%.
The lane's closest gate is at 88.9%.

The lasting fix is a margin on the detailed routes in the base flow, which needs a new base. In
release 1.3.1 the metal-only stage instead gives a spare diode, before it routes, to each net
with a gate within 5% of its limit, and stops after routing if any net is still that close
(*Masthead-CIR specification*, Metal-only ECO).

The spine's insertion rule
--------------------------

The plan keeps the spine's latest core register 0 to 0.3 ns below the lanes' latest. Since
release 1.3 the lanes' latest register is a spare flop. Each spare flop hangs on a
``sg13g2_buf_4`` of its own (``drive_spare_clocks``), below a tree whose last ``sg13g2_buf_8``
stages drive wires of up to 380 um to the scattered clusters. In release 1.3.1's lane with
sign-off's parasitics the spare flops arrive at 2.258 to 2.458 ns and the latest functional
register at 2.238 ns. The spine, at 0.317 ns below the spare flop, is 0.097 ns below the latest
functional register. Three attempts followed, each judged at the clock tree stage.

1. Spine later. With ``SPINE_CLOCK_CUT`` at 2 in place of 3, on release 1.3.1's placed top at
   six threads, the spine's latest register moved from 0.347 to 0.248 ns below the lanes' latest
   at the clock tree stage (placement parasitics). That is about level with the lanes' latest
   functional register. The global route's setup then read -0.23 ns on the lanes' ``rst_core_n``
   pins, against -0.04 ns with the cut of 3, so the spine would trade its rule against the
   functional registers and its timing for the check's margin.
2. Spare clocks in metal. On release 1.3.1's lane, moving the far spare flops' buffers to the
   neighbouring ``sg13g2_buf_8`` or one stage up the spare tree made the latest spare flop later
   in every case with placement parasitics (2.313 ns to 2.364 to 2.381 ns), since the wires to
   the far clusters stay and the driver's load grows.
3. Spare clocks in the lane's clock tree stage. Without the spare flops' own buffers
   (``SPARE_CLOCK_REACH`` of 10,000 um) the latest spare flop came at 2.140 ns against 2.171 ns
   for the latest functional register, but the spare flops' clock slew reached 151 ps against
   the 150 ps limit. With the spare clock gate on the lane's free clock
   (``SPARE_CLOCK_PARENT = clk_core``), the placement changed and the spare flops stayed 0.13 ns
   after the functional registers (2.355 against 2.224 ns).

The third attempt's first variant is the nearest to a fix, and it needs a new base with a
stronger driver for the far clusters. ``insertion-top`` stays listed with its figure.

The top's mutation survivors
----------------------------

Release 1.3.1's draw over the fixed RTL catches 23 of 30 mutants at the top, where release 1.3's
caught 25. Each survivor was read against the RTL that sign-off mutated and run in a scratch
testbench beside the unmutated RTL, comparing every port twice a core cycle over 4 and 12 ms of
random frames, restarts, resets of each clock and BIST runs (28 runs, four for each survivor).
The same bench showed caught mutants differing at the ports within 17 to 205 us and no
difference without a mutant. No survivor changed a port.

====  ====================================  ============================================  ==============
id    place                                 change and why no port sees it                kind
====  ====================================  ============================================  ==============
5     ``spine/cir_rotator.sv:89``           one more lane 3 write into a cancelled        masked by the
                                            buffer, which symbol 0 or BIST rewrites       next reload
                                            before it is read
14    ``lane/cir_lane_read.sv:29``          lane 0's detector read request stuck on, so   power only
                                            its macros are read more often
15    ``common/cir_sync.sv:11``             one FIFO synchronizer bit without its reset,  equivalent
                                            while ``full`` stays 0 in reset
17    ``common/cir_clock_gate.sv:15``       lane 3's tree gate without its reset term,    equivalent
                                            which its own valid flops make redundant
21    ``lane/cir_lane_correlator.sv:45``    lane 0's tree enable stuck on                 power only
22    ``common/cir_reset_hold.sv:13``       the latch's feedback stuck at 1, which is     timing only
                                            release 1.3's gate again
28    ``spine/cir_rotator.sv:63``           the rotator's live tag stuck on               power only
====  ====================================  ============================================  ==============

Five are release 1.3's survivors (its 27 is 28 here). Mutant 15 was in release 1.3's draw too,
where the tool proved it equivalent in 13.7 s and drew another; on release 1.3.1 that proof stops
undecided at 26 s of CPU, and the cause was not found. Mutant 22 is the ECO's own cell, which
only the timed ring reset run can tell from the old gate. No test of the bench can lift this
draw above 23 of 30. The RTL's own assertions catch 14 (``cir_lane.sv`` stops on the macro
access rule), but mutants run without them. The testbench is locked for this release, so it
stays as it is.

Release runs
------------

Both releases were made again with ``make -j2 signoff NUM_CORES=8`` on clean clones beside the
locked limits, each with an empty build folder of its own, side by side on the machine.

The run of 1a4ea5c (release 1.3) rebuilt both levels byte for byte as the runs of 08fdafe and
0ecfe7b did, from synthesis to the final databases and netlists, in 252 minutes, an hour of them
at a lower priority than the other run. Its lane's whole run ended SIGNOFF PASS (29 passed) and
its top's SIGNOFF OPEN on the mutation bar alone (30 passed, 25 of 30 caught), and every own
check passed but ``insertion-top`` (0.313 ns). ``make release`` then passed the lane (30 passed)
and failed the top on the mutation bar alone (31 passed), in 23 minutes. The strict probe and the timed ring reset run
were not made again on it, since its databases are those of release 1.3's first record, where
they found the one net at 200.35 and D10's rise in 34 and 13 steps.

The run of 99e1d4d (release 1.3.1) built the same base byte for byte and then the metal-only
stages, in 201 minutes. The lane's stage found no net within the antenna margin and gave the
database of release 1.3.1's first build. The top's stage took the latch's two spares and seven
diodes::

    [INFO FLW-0133] start: 7 nets within 5% of their antenna limit take a spare diode
    [INFO FLW-0125] 9 spares taken, 18 nets to route again

No net came within the margin after routing. The lane's whole run ended SIGNOFF PASS (30
passed), the top's SIGNOFF OPEN on the mutation bar alone (31 passed, 23 of 30 caught), and
every own check passed but ``insertion-top`` (0.315 ns). ``signoff run --release`` by hand in the
same checkout, as ``make release`` runs it, passed the lane (31 passed) and failed the top on the
mutation bar alone (32 passed). ``make ring-reset-timing`` passed at both corners, 541 steps
each, with no rise of the lanes' ring reset while the synchronized one was low, and D6 margins
of 10,082 and 8,527 ps as before. The strict probe on the top's GDS::

    strict antenna probe of /work/r23/build/masthead_cir_eco/final/6_final.gds (limit 200)
    0 markers
    ANTENNA STRICT PASS

==========================  =================  =================  =================
figure                      release 1.3        1.3.1, first       1.3.1
==========================  =================  =================  =================
commit                      1a4ea5c            a97953c            99e1d4d
top setup, hold (ns)        +0.168, +0.043     +0.170, +0.044     +0.170, +0.044
lane setup, hold (ns)       +0.053, +0.074     +0.138, +0.075     +0.138, +0.075
top spares in use           0                  2                  9
strict antenna probe        200.35             200.35             no marker
spine below lanes' latest   0.313 ns           0.317 ns           0.315 ns
top mutants caught          25 of 30           23 of 30           23 of 30
block full load (mW)        150.90             150.89             150.89
==========================  =================  =================  =================
