Release run of 89b525f
======================

This is the first ``make signoff`` made in one piece. It ran on a fresh clone of 89b525f with an
empty build folder, as ``make -j2 signoff NUM_CORES=8``, so that the flow of one level and a
sign-off run of the other could go side by side at 8 threads each. It started at 02:45 and
ended at 05:19 (2 h 34 min) with exit status 0. This commit is release 1.0. The block is not
signed off, because both levels end SIGNOFF OPEN.

Make from an empty build folder
-------------------------------

The first attempt, on 594066e, stopped at once::

    make: *** No rule to make target 'build/cir_lane/final/6_final.odb', needed by 'build/signoff/cir_lane/report.json'.  Stop.

The sign-off runs' prerequisites named the databases by relative paths, while the flow's rules
are written on absolute ones. With the databases already in place make never needed the rules,
which is why every earlier build got through. 89b525f names the prerequisites by the
flow's own paths. It also lets the top's whole run and its power runs start only after the lane's
whole run, whose report they read, and it adds ``--record`` to both whole runs.

Stages
------

Every stage gave the same figures as the rebuilds of 02b8e1d (lane) and bc6fcfd (top) in the
runs table. The lane's synthesized netlist has the same 16,966 cells, and ``runs/signoff.csv``,
which both whole runs rewrote with ``--record``, is byte-identical to the committed one.

=========  ==============  ========  ========  ======  ===========  ============================
level      stage           WNS (ns)  TNS (ns)  hold    area (um²)   ended at, note
=========  ==============  ========  ========  ======  ===========  ============================
cir_lane   placed          0.00      0.00              561,464      02:47
cir_lane   clock tree      0.00      0.00      +0.08   604,062      02:48
cir_lane   global route    -0.08     -0.08     +0.08   607,584      02:51, no overflow
cir_lane   detailed route  -0.03     -0.03     -0.04   607,584      02:59, no marker
cir_lane   ECO             0.00      0.00      +0.05   607,834      03:03, views at 03:04
top        placed          0.00      0.00              4,992,977    03:13
top        clock tree      0.00      0.00      -0.00   5,075,844    03:14
top        global route    -0.08     -0.08     +0.04   5,086,707    03:17, no overflow
top        detailed route  0.00      0.00      -0.01   5,087,300    04:28, no marker
top        ECO             0.00      0.00      +0.03   5,087,467    04:42, views at 04:42
=========  ==============  ========  ========  ======  ===========  ============================

The flow's figures take nominal extraction after detailed routing and cap WNS at zero. The
sign-off figures follow.

Verdicts
--------

::

    SIGNOFF OPEN cir_lane (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN masthead_cir (not signed off): 28 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt, record

    OPEN  mutants      1 of 2 items passed, 1184 s      (lane: 25 of 30 caught, control 15 of 20)
    OPEN  mutants      1 of 2 items passed, 1231 s      (top: 24 of 30 caught, control 16 of 20)
    OPEN  levels       0 of 1 items passed, 0 s
            fail cir_lane: build/signoff/cir_lane/report.json says OPEN

The ``lock`` check was not applicable in the clone, because there was no locked copy of the
limits beside it to compare with. In the project's own checkout both levels'
``signoff run --only lock`` passed on the same limit files (2 of 2 items each), and CI runs the
same check. This is why each level counts one passing check fewer than its earlier recorded
run. ``signoff run --release`` was not run, because items are open at both levels.

==============================  =====================  =====================
figure                          cir_lane               masthead_cir
==============================  =====================  =====================
setup, every mode, slow         +0.080 ns              +0.148 ns
hold, every mode, fast          +0.055 ns              +0.039 ns
clock slew, typical             103.1 ps               128.5 ps
power at full load, typical     40.41 mW               185.71 mW
static IR drop, VDD and VSS     0.058%, 0.056%         0.862%, 0.887%
DRC markers, router markers     0, 0                   0, 0
mutants, all and control        25 of 30, 15 of 20     24 of 30, 16 of 20
whole run                       03:04 to 03:24         04:45 to 05:04
==============================  =====================  =====================

The top's DRC deck took 16 minutes here, against 80 minutes in the earlier top runs, and the
top's detailed route 71 minutes.

Own checks
----------

``make checks signoff-checks`` and ``scripts/verdicts.py``, called by the same make, all passed::

    SCAN SHIFT PASS                 (lane, then the top with every lane's chains)
    RESET X PASS
    BIST NETLIST PASS
    INSERTION PASS                  lane clk_core 2.214 ns, SRAM clocks 0.585 to 0.615 ns early, 97.4% gated
    INSERTION PASS                  top clk_core 3.675 ns (spine), 3.502 to 3.600 ns (lanes), clk_sample 2.164 ns
    UTILIZATION PASS                lane 54.019%
    UTILIZATION PASS                channels 59.64 um, spine 360.60 um
    FLAT TIMING PASS                setup +0.080 ns, hold +0.039 ns in func and bist; shift +1.275 ns, +0.039 ns
    POWER RATIOS PASS               idle 11.189%, detection 29.175%
    IR SPLIT PASS                   VDD 1.1502%, VSS 1.1784% at 1.25 times full load
    VERDICTS PASS                   both levels OPEN, the four power runs PARTIAL

After the make, ``make ir-map IR_MAP_LANE_COMMIT=89b525f IR_MAP_TOP_COMMIT=89b525f`` and
``make power-table`` ran on the same runs and passed. They redrew the four drop maps in
``runs/`` and gave the README's power table unchanged. The frame-limit run
(``make frame-limit``, 4,097 symbols) passed on 89b525f in the project's checkout, where the RTL
and testbench are the same. The routed pictures ``cir_lane_routed.png`` and
``masthead_cir_routed.png`` were drawn again from the release run's databases.

Antenna probe of the GDS
------------------------

Sign-off's antenna check reads the database, and the kit's antenna deck passes nets that only a
higher metal joins to a driver. So the kit's deck was also run with its diode credit removed, on
the release run's GDS of each level (KLayout, rules ``Ant.a`` to ``Ant.i``). The lane gave no
marker in 4 min 45 s. The top gave one net, at two gates of the spine flop
``u_spine.u_detector.fit_after[0]`` near (968.5, 1805.6) um, with a cumulative ratio of 200.44
from Metal3 upward against 200. It is not repaired, and the README lists it as open. This is
a probe with a changed copy of the kit's deck, and no project check was written on it.

What was not run
----------------

* ``signoff run --release``, since both levels have open items.
* The fixes proposed for design review D5 and D6, which are not in the RTL.
