Lane signed off, top one mutant short
=====================================

After the new checks of 66f67ef (``runs/2026-12-25-mutants-faults.rst``) we ran both levels'
whole sign-off runs again on the databases of release 1.0. Nothing that builds a layout has
changed since 89b525f (``rtl/``, ``flow/`` and the constraints are equal), so the databases,
views and hand-off files of the release run were copied into the build folder of a clean clone
of 66f67ef, placed beside the project's locked limits so that ``lock`` is judged. The runs were
given directly as ``signoff run``, since make goes by file dates and would have rebuilt both
levels from the fresh checkout.

==============================================  ============  ============================  ==============
run                                             verdict       items                         time
==============================================  ============  ============================  ==============
``signoff run cir_lane --record -j 8``          SIGNOFF PASS  29 passed, 5 N/A              09:37 to 09:56
``signoff run cir_lane --release -j 4``         SIGNOFF PASS  30 passed, 4 N/A              09:58 to 10:26
``signoff run masthead_cir --record -j 8``      SIGNOFF OPEN  30 passed, mutants open       09:58 to 10:20
``signoff run masthead_cir --release -j 8``     SIGNOFF FAIL  31 passed, mutants failed     10:26 to 10:45
==============================================  ============  ============================  ==============

The lane's last lines::

    PASS  mutants      2 of 2 items passed, 1149 s
    PASS  gatesim      24 of 24 items passed, 629 s
    SIGNOFF PASS cir_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the top's::

    PASS  levels       1 of 1 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1247 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN masthead_cir (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, record

Every figure but the mutants' equals the release run's: lane setup +0.080 ns, hold +0.055 ns,
40.41 mW, static drop 0.058%; top setup +0.148 ns, hold +0.039 ns, 185.71 mW, static drop
0.887%, clock slew 128.5 ps. ``runs/signoff.csv``, which both whole runs rewrote, is unchanged.
The bench's twelve runs took 34.0 s (lane) and 31.9 s (top) of simulation against 40 s. The
gate-level runs, now with the project's SRAM model and the four planted faults in the ``bist``
run, pass on the synthesized and final netlists at both levels, so the faults plant in the
lane's flattened netlist too. The top's ``levels`` check passes now that the lane's run says
PASS.

The bench changed, so the project's checks that run it were made again on the same databases:
``make bist-netlist`` (the ``bist`` run with no fault, on the top's final netlist with the lane's
in every lane and the kit's SRAM model) passed, with 25 records and 11 status snapshots, and
``make frame-limit`` passed. The other own checks do not read the bench, and their results from
the release run stand.

A CI rehearsal of 66f67ef on a clean clone with an empty HOME passed in 23 minutes, while both
whole runs were going.

The lane is signed off. The block is not, because the top's mutation bar stays at 25 of 30
against 26, and so no release is named on these runs. At a release nothing may stay open, so
the top's release run fails on that bar alone, and the verdict script of ``make release`` gives::

    cir_lane-release             PASS
    masthead_cir-release         FAIL
    VERDICTS FAIL

make signoff and make release from an empty build folder
--------------------------------------------------------

To show that the committed files rebuild all of this, ``make -j2 signoff NUM_CORES=8`` ran on a
fresh clone of 87f7d45 beside the locked limits, with an empty build folder, from 10:47 to
13:22 (2 h 35 min), and exited with 0. Both levels were rebuilt to GDS, and every layout,
timing, power and mutation figure came out as above: lane SIGNOFF PASS with 29 passed (``lock``
judged), top SIGNOFF OPEN with 30 passed and the mutation bar open at 25 of 30, ``runs/signoff.csv`` unchanged, and every own
check passing (scan shift at both levels, reset X, BIST on the netlists, insertion, utilization,
flat timing, power ratios, IR split). ``make -j2 release NUM_CORES=8`` followed on that build
and gave::

    SIGNOFF PASS cir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL masthead_cir (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt
    cir_lane-release             PASS
    masthead_cir-release         FAIL
    VERDICTS FAIL

from 13:22 to 13:40. Make then stopped with status 2, as it must while the top misses its bar.

A CI rehearsal of 87f7d45 on a clean clone with an empty HOME passed in 34 minutes while this
build was running beside it.
