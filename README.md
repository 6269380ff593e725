# Masthead-CIR

Masthead-CIR accumulates the channel impulse response of an HRP UWB preamble and finds its
leading edge, for the receiver of an industrial locating anchor. Four lane partitions
(`cir_lane`, hardened, each with four 64x64 SRAMs) correlate the four sample phases against a
length-127 ternary code and accumulate a 508-tap CIR in two buffers. The spine between them
requantizes the samples, steers every correlation to its lane and tap through a drift rotator,
finds the noise floor, the peak and the first path to 1/256 sample, and sends a 128-bit record.
The block is built in IHP SG13G2 at 133 MHz.

Release 1.2.2 is commit 12d9ae2. It is release 1.2 (a3f4a4c, the ring copy check in the RTL
and the lane's clock trees built from smaller buffers, which took the block's full-load power
from 173.64 to 151.50 mW of standard cells) with the lane's SRAMs clocked as early as the plan
has them and the top's long clock leaves split without an extra buffer stage (release 1.2.1,
9fe3923), and now three delay-buffer stages taken off every clock path to a spine register and
antenna areas on the pins of the hand-off LEF. Its full-load standard-cell power is 150.09 mW.
The lane partition is signed off: its whole `signoff run` and `signoff run --release` end
SIGNOFF PASS. **The block is not signed off**: the top misses its mutation bar by one mutant, as
before. Every other target, the project's own checks among them, is met (see Closed and open).

Release 1.3, in progress on main, adds spare cells to both levels for metal-only fixes after
tapeout, decap sized from each level's switched charge, and a 1.0 ns transition limit on every
data net (*Masthead-CIR specification*, Spare cells, decap and design rules, reviewed as design
review S1 to S8). Its flow is on main, but no release run of it has passed yet: the last one, of
a1b5cec, failed the lane's clock slew at a spare flop (165.77 ps against 150), which e1717f5
fixes (`runs/2026-12-26-spares-decap.rst`). The figures below are
therefore still release 1.2.2's.

![routed top level of release 1.2.2, from its release run](runs/masthead_cir_routed.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`, `integration.rst`,
`design_review.rst`), the RTL in `rtl/`, the reference model in `model/`, the testbench in
`tb/` with its cases in `tests/cases/`, constraints and flow in `flow/`, the sign-off
configuration and open items in `signoff/`, the project's own checks in `scripts/`, and the
run records in `runs/`.

## Test command

    make ci

It runs the model's unit test, the check of the project's SRAM model against the kit's
(`make sram-model`, below), `signoff run --only lock,design,bench` at both levels, the ring
reset checker bound into the bench (`make ring-checks`), the coverage check, the planted macro
fault of review R7, the mutation check, the lane from synthesis through placement with the
floorplan and scan check, and the top placed on an abstract of the placed lane, with
`signoff run --early` on both placed levels. `.ci/run` installs what it needs and calls it.
Rehearsals on clean clones with an empty HOME passed: b55dfbc in 23 minutes and 9fe3923 in 18
minutes, each beside a release run, da0c258 in 18 minutes, and 144ccaf in 19 minutes beside
release 1.2.2's extra runs, and 55e103e, the first commit with the spare cells, decap and the
transition limit, in 26 minutes beside a release run, and 9d57a21, with the spine's spare
clock and the lane's spare clock buffers, in 20 minutes beside another. The commits after
9d57a21 change documents only.

`make signoff` rebuilds both levels to GDS, each ending in its scripted ECO stage on the routed
database (`make lane-eco`, `make top-eco`), writes the hand-off views (`make handoff`: GDS, LEF,
Liberty at three corners each written in a session of its own, netlist, SPEF at each corner and
the SDC of every mode, in `build/handoff/`), makes the whole `signoff run` of the lane and of
the top, and the power runs of both levels on the idle and detection workloads, then runs the
project's own checks (`make checks signoff-checks`) and fails unless every verdict is PASS,
OPEN or PARTIAL and every own check passes (`scripts/verdicts.py`). Each sign-off run is a
target on its report and is made again only when its inputs change. Every long stage depends
on a stamp that holds the hash of its sources' content (`scripts/stamp.sh`), so a new checkout
with its build folder restored redoes only the stages whose sources changed. Note that
`make -n` writes those stamps too. The whole runs write their figures to `runs/signoff.csv`
(`--record`).

The release run of release 1.2.2 is `make -j2 signoff NUM_CORES=8` on a clean clone of 12d9ae2
beside the locked limits, with an empty build folder: 1 h 52 min, exit 0, every sign-off verdict
PASS or OPEN and every own check passing (`runs/2026-12-26-spine-cut.rst`). `make release`
then ran `signoff run --release` at both levels, each into a folder of its own, in 32 min: the
lane PASS (30 passed) and the top FAIL on its mutation bar alone (31 passed), so it failed,
exit 2, as it must. `make antenna-strict` (12 min) and `make ring-reset-timing` (29 min) on the
same build passed.

The flow repeats: synthesis drops the source paths from the netlist (`SYNTH_REPEATABLE_BUILD`),
so two checkouts in different folders give byte-identical netlists of both levels. The release
candidates 8e4c99a and a3f4a4c, each built from an empty build folder in a folder of its own at
8 threads, gave byte-identical lane databases from synthesis to the final lane and a
byte-identical routed top (their top ECOs differ by design). So did 46c576d and 9fe3923, whose
lane is also byte-identical to a trial lane built from release 1.2's placement, and the lane of
12d9ae2 is byte-identical to 9fe3923's.

Releases 1.2.1 (9fe3923), 1.2 (a3f4a4c) and 1.1 (c55e8f6) stay buildable from their commits. For
release 1.1, `git checkout c55e8f6` and `make signoff` build release 1.0's base from its RTL
and then the functional ECO of its top (`make top-eco-final` there).

The bench, the gate-level runs and the mutants simulate the SRAMs with the project's own model
(`tb/sram/`), written from the macro's datasheet, in which a plusarg plants a stuck-at,
transition or coupling fault in a named macro. The `bist` run plants four and expects exactly
those macros to fail. `make sram-model` holds the model to the kit's model in lockstep under
Verilator and Icarus, shows that the gate-level runs' random start fills reach its array and
that a march finds each kind of fault, and fails on a difference planted in the project's model
alone (`tests/sram_model/README.rst`).

`make spares-lane` and `make spares-top` measure each level's spares from its routed database
(their share of the cell area, the farthest register from a cluster, the mix, the ties and the
spare clock) and write the spare maps into the hand-off folders, and `make spares-bad-input`
shows the check failing on a lane with its spares taken out. `make spares-used-bad-input` takes
spares of a lane copy into use as a metal-only ECO would and holds them to the ECO's list of
used spares (`SPARES_USED_LIST`). Both checks are part of `make signoff-checks`.
`make decap-capacitance` measures the decap cells' capacitance and leakage in ngspice with the
kit's models, the figures that the levels' decap settings carry.

`make ring-reset-timing` steps a ring reset across a ring update in the final netlist with SDF
from sign-off's parasitics at the slow and fast corners (about 25 minutes on eight processes),
and `make antenna-strict` runs the kit's antenna deck without diode credit on the top's GDS.
Neither is part of `make signoff`. `make bist-netlist` runs the bench's BIST run on the top's
final netlist with the lane's final netlist in every lane. `make frame-limit` runs the bench's
4,097-symbol frame outside CI. `make ir-map`, `make power-table` and `make power-breakdown`
draw the static drop maps, tabulate the three workloads' power and split each level's power by
unit and kind, from the sign-off runs.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with NumPy.

## RTL freeze

The RTL was frozen at commit 1e1a40c. Since then each change names its reason: the core release
stage in each level (flat timing, -0.996 ns at the lanes' root-gate enables), the copy strobe
from the spine and the lanes' ring reset hold (review finding D1 of the reset architecture's own
review), and registers after the spine's wide selects and compares (the top's sign-off paths of
4284911). They are in f7b3d57 and 3fee130. Three more follow from the whole runs of fb6bcb9 and
b3b1e8c (`runs/2026-12-24-one-adder-per-macro.rst`): one accumulate adder per macro in place of
one per bank behind a buffer select (the lane's read-modify-write misses, -0.324 ns), a
registered threshold compare in the detector (the top's last miss, -0.424 ns), and the record's
shift limited where it is loaded (the top's global route, -0.04 ns). The hold on the lanes' ring
reset is now one register (bc6fcfd, design review D4), and the lane's macro access assertions
wait for the core reset (aff1ece, a gate-level failure from a random start).

The ring copy check (design review D5 and D6, shown by the timed ring reset run failing on
release 1.0) was release 1.1's functional ECO on the routed top. From release 1.2 it is in the
spine's RTL (a095c3e), and the top is built from it. The power change of release 1.2 and the
clock and antenna fixes of releases 1.2.1 and 1.2.2 change no RTL.

## Targets and results

Each figure names the run that made it. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and uncertainty, hold at the fast corner. The figures come from the release run of
release 1.2.2, `make -j2 signoff NUM_CORES=8` on a clean clone of 12d9ae2 with an empty build
folder (`runs/2026-12-26-spine-cut.rst`). There the lane's whole run ends SIGNOFF PASS
with 29 passed, and the top's SIGNOFF OPEN with 30 passed and only the mutation bar open.
"Own" means the project's own check, run by that `make signoff` on its databases and runs unless
the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| bench, 12 runs on the RTL | pass, 40 s each | pass | sign-off `bench`, both runs |
| ring reset checker bound into the bench | pass | pass (`resets` and `ring`); fails on a design without the copy check or with a late hold | own `ring-checks` (CI) |
| detection, buffer swap to `res_valid` | 1,024 cycles | 230 | bench `FIGURE detect_cycles`, both runs |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.63% and 99.31% | sign-off `coverage`, both runs |
| mutants, all modules | 26 of 30 | lane 27, top 25 (open) | sign-off `mutants`, both runs |
| mutants, control logic | 14 of 20 | lane 16, top 17 | same runs |
| gate-level bench, synthesized and final netlists | pass | pass at both levels | sign-off `gatesim`, both runs |
| equivalence, final netlist against synthesis | pass | pass at both levels | sign-off `equiv`, both runs |
| ring reset across a ring update, timed netlist, slow and fast | whole image | pass, 541 steps of 50 ps at each corner, no image cleared or mixed; the lanes' ring reset rose while the synchronized one was low in 47 (slow) and 17 (fast) steps (D10); D6 margin 10,371 and 8,648 ps | own `ring-reset-timing`, after the release run |
| cells at synthesis | lane about 16,000 | lane 16,966 and 4 SRAMs; top 16,902 of its own | sign-off `size`, both runs |
| lane die area (RTL freeze goal) | 1,121,000 to 1,166,000 um² | 1,122,860 um² (931.2 x 1,205.82 um) | sign-off `goals` |
| block die area (RTL freeze goal) | at most 5,900,000 um² | 5,689,236 um² (2,283 x 2,492 um) | sign-off `goals` |
| full-load power of the top run, SRAMs and lanes included | at most 168.4 mW | 162.21 mW | sign-off `goals`, top run |
| setup, all modes | 0 ns | lane +0.017 ns, top +0.060 ns | both runs |
| hold, all modes | 0 ns | lane +0.084 ns, top +0.040 ns | both runs |
| flat timing across the hierarchy | 0 ns | setup +0.017 ns, hold +0.042 ns in every mode, pass | own `flat-timing` |
| clock slew | 150 ps | lane 91.8 ps, top 77.1 ps | sign-off `clocks`, both runs |
| slew, capacitance, port buffers | kit limits | met at both levels | sign-off `electrical`, both runs |
| port budgets, constraints, crossings | pass | pass at both levels | sign-off `sdc`, `crossings`, both runs |
| core insertion inside a lane | 2.7 ns | 2.306 ns | own `insertion-lane`, sign-off's parasitics of the lane |
| SRAM clocks before the lane registers | 0.7 ns within 0.2 (plan) | 0.644 to 0.657 ns | same check |
| core insertion from the block pin | 5.1 ns | 3.775 ns (spine), 3.650 to 3.972 ns (through the lanes) | own `insertion-top`, sign-off's parasitics of the routed top |
| spine's latest core register against the lanes' latest | 0 to 0.3 ns below (plan) | 0.197 ns below | same check |
| sample insertion | 2.7 ns | 2.221 ns | same check |
| flops behind clock gates | 90% | lane 97.4%, spine 93.3%, block 96.3% | own `insertion-*` |
| lane utilization, routed, no fill | 54% within 1 | 53.61% | own `utilization-lane` |
| plain channels between lanes | at most 60 um | 59.64 um | own `utilization-top` |
| static IR drop at full load | lane 0.4%, top 1.2% | lane VDD 0.061%, VSS 0.049%; top VDD 0.717%, VSS 0.725% (lanes' current counted) | sign-off `ir`, both runs |
| IR drop of both levels at 1.25 times full load | 2% per rail | VDD 0.972%, VSS 0.967% | own `ir-split` |
| idle and detection standard-cell power against full load | 15% and 35% | idle 12.35%, detection 33.40% | own `power-ratios` |
| scan shift through every chain, and the test-mode exit order | pass | pass on the lane's and the top's final netlists | own `scan-shift-*` |
| no control output unknown after reset | pass | pass (Icarus, four-state) | own `reset-x` |
| memory BIST from the ring, all 16 macros, on the final netlists | pass | pass | own `bist-netlist` |
| SRAM model against the kit's, its start fill and faults | pass | pass, 18 checks | own `sram-model` (CI) |
| DRC, LVS, antennas, routing | clean | clean at both levels | both runs |
| antennas in the GDS, kit deck without diode credit | ratio 200 | no marker | own `antenna-strict` on the release run's GDS |

Power at the typical corner, from sign-off's power check on each workload of the bench (each lane
counted with its own run on the same workload; `runs/power_table.rst`, by `make power-table`):

| workload | top cells (mW) | 4 lanes' cells (mW) | all cells (mW) | release 1.1 (mW) | 16 SRAMs (mW) | against full load |
|---|---|---|---|---|---|---|
| full load (`workload`) | 22.79 | 127.30 | 150.09 | 173.64 | 12.12 | 100% |
| idle (`idle`) | 13.07 | 5.46 | 18.53 | 19.47 | 0.00 | 12.35% |
| detection (`detection`) | 33.57 | 16.55 | 50.12 | 50.69 | 3.46 | 33.40% |

The target of release 1.2 was a full load of at most 156.3 mW, a tenth below release 1.1's,
with idle and detection no higher than release 1.1's (release 1.2 itself: 151.50, 19.34 and
50.53 mW). A lane went from 37.38 to 31.82 mW, its clock tree from 12.48 to 7.00 mW. In release
1.2.1 the top lost 148 clock buffers with the new leaf split, and its cells drew 0.63 mW less
at full load. In release 1.2.2, with 14 of the spine's delay buffers cut and 115 fewer hold
buffers at the clock tree stage, the top's cells draw 0.71 mW less at full load, 0.40 mW less
in idle and 0.51 mW less in detection, which is now 0.57 mW under its target. The SRAM figures rest
on the kit's SRAM Liberty at the typical corner and are estimates.

## Closed and open

**The block is not signed off.** The lane partition is: in the release run of release 1.2.2
its whole run ends SIGNOFF PASS (29 passed) and so does `signoff run --release` (30 passed).
The top's whole run ends SIGNOFF OPEN on its mutation bar alone, with timing in every mode, DRC,
LVS, antennas, crossings, power and `levels` passing. Every own check passes, so `make signoff`
ends with exit 0, while `make release` fails at the top for the mutation bar. Release 1.2.1 is
commit 9fe3923, release 1.2 commit a3f4a4c, release 1.1 commit c55e8f6 and release 1.0 commit
89b525f.

Closed in release 1.2.2 (`runs/2026-12-26-spine-cut.rst`): the spine's latest core register
0.197 ns below the lanes' latest, as the plan has it, by three delay-buffer stages taken off
every clock path to a spine register; the strict antenna probe with no marker, since the
hand-off LEF gives each signal pin its gate and diffusion areas and the top's antenna repair
sees the gates behind the lane pins; the review of both changes (design review P10 to P12).
With these, every target of release 1.2's list is met except the top's mutation bar.

Closed in release 1.2.1 (`runs/2026-12-26-clock-fixes.rst`): the lane's SRAMs are clocked
0.644 to 0.657 ns before the registers, within the plan's 0.7 ns and 0.2; the top's split clock
leaves keep the depth that the tree builder balanced; the top's ECO covers a hold miss with a
delay cell sized to it; `insertion-top` asserts the plan's rule for the spine against the
lanes, with two bad inputs; the review of these fixes (design review P5 to P9).

Closed in release 1.2 (`runs/2026-12-26-power-recovery.rst`): the full-load power, 151.50 mW
against at most 156.3 mW, with idle and detection below release 1.1's and within their ratios;
the power breakdown by unit and kind (`make power-breakdown`) and its three largest consumers;
the review of the change (design review P1 to P4); the ring copy check in the RTL and a top
built from RTL, with no `[frozen]` table and the functional ECO's stages gone from the flow;
a `make signoff` of the release commit from an empty build folder; synthesis that repeats from
one folder to another; the top ECO's buffer after slow gates that have no larger size.

Closed before: everything listed for releases 1.0 and 1.1 in their run records
(`runs/2026-12-25-release.rst`, `runs/2026-12-25-ring-copy-eco.rst`), among them the
specification with the review findings R1 to R11, C1 to C5 and D1 to D11, both levels routed
clean, the hand-off views and the static drop maps.

Open (the first stands in `signoff/pending` with its figure, the rest in `runs/` and `doc/`):

- Release 1.3 (spare cells, decap and the transition limit) has no passing release run yet.
  Its plan is reviewed (design review S1 to S8), a trial lane on its flow passed every layout,
  timing, power, DRC and LVS check, and the trial top passed timing and `electrical` after the
  ECO fix. The release run of a1b5cec failed the lane's `clocks` check at a spare flop
  (165.77 ps against 150 ps at the typical corner); e1717f5 buffers each far spare flop, and a
  trial lane on it passed `clocks` at 98.9 ps with setup +0.053 ns and hold +0.074 ns, but it
  has not been through a release run. The top of a1b5cec's run passed every check but `levels`
  (the lane's failed run) and its mutation bar, with setup +0.182 ns, hold +0.048 ns and
  163.01 mW in the run's power goal. The
  metal-only ECO stage and release 1.3.1 (a timing change on spares and the fix of D10) are not
  started, and the spare check does not yet count spares in use.

- The top's mutation bar over all modules: 25 of 30 against 26, after three attempts at the
  survivors (scan capture at the ports, planted SRAM faults, more patience for the proofs). The
  five survivors change no port under the specification (`runs/2026-12-25-mutants-faults.rst`).
- The top's thinnest setup path, +0.060 ns, runs inside the detector from
  `g_magnitude[3].u_magnitude.magnitude[15]`, whose `sg13g2_sdfrbpq_1` drives 245 fF at a
  1.55 ns slew. Sign-off's electrical check passes it.
- The lane's read-modify-write path meets setup by only 0.017 ns (design review P1). Its
  slowest gates have no larger size, so the lane's ECO cannot help it; a larger repair margin on
  the macros' data inputs was proposed and not built.
- The macros' clock gates hang on the root gate's first buffer, the earliest net the stage
  takes, so the aim of the clock tree stage is 0.10 to 0.15 ns out of reach (FLW-0071, design
  review P9); the routed result is inside the plan's band.
- In a layout the lanes' ring reset can still rise for up to three core cycles while the
  spine's synchronized ring reset is low, when the ring reset falls within the update's cancel
  path (design review D10). The copy check drops the update each time, so no image is lost.
- Sign-off does not read the kit SRAM's layout inside the lane GDS at the top, so the 256 pin
  shapes of `RM_IHPSG13_1P_BLDRV` that lie 1 nm off the 5 nm grid are checked by neither level.
- The macros' clocks are gated off in the idle cycles kept on each side of an `A_BIST_EN`
  change, so the macro itself sees no clock edge in them. The datasheet does not say whether
  the macro needs an idle edge of its own, and the design is unchanged.
- The own timing checks read the flow platform's copy of the kit's cell Liberty (revision
  0.1.3), as sign-off does, and not the kit's own in `$PDK_ROOT` (0.1.4, whose tables differ).
  Reading the kit's would make them disagree with sign-off, so they were left so.
