# Masthead-CIR

Masthead-CIR accumulates the channel impulse response of an HRP UWB preamble and finds its
leading edge, for the receiver of an industrial locating anchor. Four lane partitions
(`cir_lane`, hardened, each with four 64x64 SRAMs) correlate the four sample phases against a
length-127 ternary code and accumulate a 508-tap CIR in two buffers. The spine between them
requantizes the samples, steers every correlation to its lane and tap through a drift rotator,
finds the noise floor, the peak and the first path to 1/256 sample, and sends a 128-bit record.
The block is built in IHP SG13G2 at 133 MHz. Release 1.1 is commit c55e8f6: release 1.0
(89b525f) with the spine's ring control fixed for design review D5 and D6 by a functional ECO on
the routed top, the lane unchanged. The lane partition is signed off: its whole `signoff run`
and `signoff run --release` end SIGNOFF PASS. **The block is not signed off**, because the top
misses its mutation bar by one mutant (see Closed and open). Its whole run ends SIGNOFF OPEN on
that bar alone, so `make release` fails at the top, as it did for release 1.0.

![routed top level after its ECO, release run of 89b525f; release 1.1 adds 26 cells in the spine](runs/masthead_cir_routed.png)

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
The top's RTL is release 1.0's with the ECO's patch applied (`make eco-rtl`, below), and CI
takes it so. A rehearsal on a clean clone of c55e8f6 with an empty HOME passed in 21 minutes,
beside the release run, and one of 7e4b5bd in 17 minutes. The later commits change the
documents only.

`make signoff` rebuilds both levels to GDS, each ending in its scripted ECO stage on the routed
database (`make lane-eco`, `make top-eco`), then the top's functional ECO of release 1.1 on
that database (`make top-eco-final`, below), writes the hand-off views (`make handoff`: GDS, LEF,
Liberty at three corners each written in a session of its own, netlist, SPEF at each corner and
the SDC of every mode, in `build/handoff/`), makes the whole `signoff run` of the lane and of
the top, and the power runs of both levels on the idle and detection workloads, then runs the
project's own checks (`make checks signoff-checks`) and fails unless every verdict is PASS,
OPEN or PARTIAL (`scripts/verdicts.py`), so it passes with open items. Each sign-off run is a
target on its report and is made again only when its inputs change. Every long stage depends on
a stamp that holds the hash of its sources' content (`scripts/stamp.sh`), so a new checkout
with its build folder restored redoes only the stages whose sources changed, while an empty
build folder still builds everything. The whole runs write their
figures to `runs/signoff.csv` (`--record`). On a clean clone of 89b525f with an empty build
folder, `make -j2 signoff NUM_CORES=8` took 2 h 34 min and exited with 0
(`runs/2026-12-25-release.rst`). That run is the release run of release 1.0. The same command on
a clean clone of 87f7d45 took 2 h 35 min, exited with 0 and gave the same figures, with the lane
at SIGNOFF PASS (`runs/2026-12-25-lane-signoff.rst`). On a clean clone of c55e8f6 with the build
folder of that run restored, it redid only the ECO and what follows it, took 58 minutes and
exited with 0 (`runs/2026-12-25-ring-copy-eco.rst`). That run is the release run of release
1.1.

`make release` runs `signoff run --release` at both levels on what `make signoff` left, each
into a folder of its own, and fails unless both verdicts are PASS. After the release run of
release 1.1 it gave the lane PASS (30 passed) and the top FAIL on its mutation bar alone (32
passed), and so failed as it must, in 24 minutes (`runs/2026-12-25-ring-copy-eco.rst`).

The bench, the gate-level runs and the mutants simulate the SRAMs with the project's own model
(`tb/sram/`), written from the macro's datasheet, in which a plusarg plants a stuck-at,
transition or coupling fault in a named macro. The `bist` run plants four and expects exactly
those macros to fail. `make sram-model` holds the model to the kit's model in lockstep under
Verilator and Icarus, shows that the gate-level runs' random start fills reach its array and
that a march finds each kind of fault, and fails on a difference planted in the project's model
alone (`tests/sram_model/README.rst`).

The top of release 1.1 is an ECO of release 1.0's routed top. `rtl/` keeps release 1.0's RTL,
from which make rebuilds the base, and the ring control's fix is `eco/ring_copy_check.patch`,
which `make eco-rtl` applies to a copy in `build/eco/rtl/`. `make top-eco-final` synthesizes
the fixed RTL with the top's settings, copies the changed registers' cones into the base's
routed database, puts the new flops on a spine scan chain, places them with every other cell
locked, routes the changed nets, repairs antennas, fills and writes the GDS, views, reports
of the changes and of timing before and after, and a picture
(`runs/2026-12-25-ring-copy-eco.rst`). The top's sign-off configuration names the ECO's
database, with `[frozen]` against the base and the fixed RTL's synthesis as `files.synth`.
`make ring-reset-timing` steps a ring reset across a ring update in the final netlist with SDF
from sign-off's parasitics at the slow and fast corners (about 25 minutes on eight processes),
and `make antenna-strict` runs the kit's antenna deck without diode credit on the top's GDS
(about 15 minutes). Neither is part of `make signoff`.

`make bist-netlist` runs the bench's BIST run on the top's final netlist with the lane's final
netlist in every lane (about 5 minutes). `make frame-limit` runs the bench's 4,097-symbol frame
outside CI (about 2.5 minutes, passing on the ECO's RTL at 7ecc5f1). `make ir-map` and `make power-table` draw
the static drop maps and tabulate the three workloads' power from the sign-off runs.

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
wait for the core reset (aff1ece, a gate-level failure from a random start; the synthesized
lane is byte-identical).

After release 1.0 the spine's ring control changed for design review D5 and D6 (07076de): one
register takes a ring update, the ring reset is checked at the lanes' copy edge, and the lanes'
ring reset is held one cycle past their copy. The change is made as an ECO on the routed top,
so `rtl/` stays as release 1.0 had it and the change is the patch in `eco/`. The lane is
unchanged.

## Targets and results

Each figure names the run that made it. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and uncertainty, hold at the fast corner. The figures come from the release run of
release 1.1: `make -j2 signoff NUM_CORES=8` on a clean clone of c55e8f6 beside the locked limits
(`runs/2026-12-25-ring-copy-eco.rst`). There the lane's whole run ends SIGNOFF PASS with 29
passed, and the top's SIGNOFF OPEN with 31 passed and only the mutation bar open. "Own" means
the project's own check, run by that `make signoff` on its databases and runs unless the row
says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| bench, 12 runs on the RTL | pass, 40 s each | pass; the longest, `resets`, 13 s | sign-off `bench`, both runs |
| ring reset checker bound into the bench | pass | pass (`resets` and `ring`); fails on a design without the copy check or with a late hold | own `ring-checks` (CI) |
| detection, buffer swap to `res_valid` | 1,024 cycles | 230 | bench `FIGURE detect_cycles`, both runs |
| frame of 4,097 symbols, limit above 4,096 | ends at 4,096 | pass | own `frame-limit` on 7ecc5f1 |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.63% and 99.31% | sign-off `coverage`, both runs |
| mutants, all modules | 26 of 30 | lane 27, top 25 (open) | sign-off `mutants`, both runs; `runs/2026-12-25-mutants-faults.rst` |
| mutants, control logic | 14 of 20 | lane 16, top 17 | same runs |
| gate-level bench, synthesized and final netlists | pass | pass at both levels (the top's with the lanes as RTL), with the project's SRAM model and its planted faults | sign-off `gatesim`, both runs |
| ECO against its base and the fixed RTL | pass | `frozen` pass (26 cells added, 14 removed, none moved, pins and outline kept), `equiv` pass | sign-off, top run |
| ring reset across a ring update, timed netlist, slow and fast | whole image | pass, 541 steps of 50 ps at each corner; release 1.0 committed cleared or mixed images in 52 (slow) and 18 (fast) of 152 | own `ring-reset-timing`, after the release run |
| cells at synthesis | lane about 16,000 | lane 16,966 and 4 SRAMs; top 16,902 of its own | sign-off `size`, both runs |
| lane die area (RTL freeze goal) | 1,121,000 to 1,166,000 um² | 1,143,979 um² (931.2 x 1,228.5 um) | sign-off `goals` |
| block die area (RTL freeze goal) | at most 5,900,000 um² | 5,791,971 um² (2,283 x 2,537 um) | sign-off `goals` |
| setup, all modes | 0 ns | lane +0.080 ns, top +0.147 ns | both runs |
| hold, all modes | 0 ns | lane +0.055 ns, top +0.039 ns | both runs |
| flat timing across the hierarchy | 0 ns | setup +0.080 ns, hold +0.038 ns in every mode, pass | own `flat-timing` |
| clock slew | 150 ps | lane 103.1 ps, top 128.5 ps | sign-off `clocks`, both runs |
| slew, capacitance, port buffers | kit limits | met at both levels | sign-off `electrical`, both runs |
| port budgets, constraints, crossings | pass | pass at both levels | sign-off `sdc`, `crossings`, both runs |
| core insertion inside a lane | 2.7 ns | 2.214 ns | own `insertion-lane`, sign-off's parasitics of the lane |
| SRAM clocks before the lane registers | 0.7 ns (plan) | 0.585 to 0.615 ns | same check |
| core insertion from the block pin | 5.1 ns | 3.678 ns (spine), 3.503 to 3.600 ns (through the lanes); the plan keeps the spine below the lanes | own `insertion-top`, sign-off's parasitics of the routed top |
| sample insertion | 2.7 ns | 2.163 ns | same check |
| flops behind clock gates | 90% | lane 97.4%, spine 93.3%, block 96.3% | own `insertion-*` |
| lane utilization, routed, no fill | 54% within 1 | 54.02% | own `utilization-lane` |
| plain channels between lanes | at most 60 um | 59.64 um | own `utilization-top` |
| static IR drop at full load | lane 0.4%, top 1.2% | lane VDD 0.058%, VSS 0.056%; top VDD 0.862%, VSS 0.887% (lanes' current counted) | sign-off `ir`, both runs |
| IR drop of both levels at 1.25 times full load | 2% per rail | VDD 1.150%, VSS 1.178% | own `ir-split` |
| idle and detection standard-cell power against full load | 15% and 35% | idle 11.21%, detection 29.19% | own `power-ratios`, both runs and their idle and detection power runs |
| scan shift through every chain, and the test-mode exit order | pass | pass on the lane's and the top's final netlists | own `scan-shift-*` |
| no control output unknown after reset | pass | pass (Icarus, four-state) | own `reset-x` |
| memory BIST from the ring, all 16 macros, on the final netlists of the top and the lane | pass | pass (25 records, 11 status snapshots; one random start, seed 1; kit's SRAM model, no fault) | own `bist-netlist` |
| SRAM model against the kit's, its start fill and faults | pass | pass, 18 checks | own `sram-model` (CI) |
| DRC, LVS, antennas, routing | clean | clean at both levels | both runs |
| antennas in the GDS, kit deck without diode credit | ratio 200 | no marker in the top's GDS, lanes included (release 1.0: one net at 200.44) | own `antenna-strict` on the release run's GDS, 14 minutes |

Power at the typical corner, from sign-off's power check on each workload of the bench (each lane
counted with its own run on the same workload; table by `make power-table`):

| workload | top cells (mW) | 4 lanes' cells (mW) | all cells (mW) | 16 SRAMs (mW) | cells against full load |
|---|---|---|---|---|---|
| full load (`workload`) | 24.13 | 149.50 | 173.64 | 12.12 | 100% |
| idle (`idle`) | 13.73 | 5.74 | 19.47 | 0.00 | 11.21% |
| detection (`detection`) | 34.76 | 15.93 | 50.69 | 3.46 | 29.19% |

The top's own power run counts each lane at the power of the lane's full-load run (185.75 mW
in all at full load); the table above counts each lane with its own run on the same workload.
The SRAM figures rest on the kit's SRAM Liberty at the typical corner and are estimates.
`runs/power_table.rst`, written by `make power-table`, splits each run's standard-cell power
into internal, switching and leakage power and gives the bench window that each run measured.

## Closed and open

**The block is not signed off.** The lane partition is: in the release run of release 1.1
(c55e8f6) its whole run ends SIGNOFF PASS (29 passed, `lock` judged against the locked limits),
and so does `signoff run --release`. Its final netlist, LEF and three Liberty views are
byte-identical to release 1.0's, and its GDS differs only in the records' date fields (SHA-256
of the netlist cff62c268b40c9ca, LEF 47f8e5163e269f8a, Liberty slow 87a33d486f8ed082, typical
a5faf7db8d9123fb, fast 1b47b5572917263d). The top's whole run ends SIGNOFF OPEN on its mutation
bar alone, 25 of 30 against 26, with `frozen`, `equiv`, timing in every mode, DRC, LVS,
antennas, crossings and `levels` passing. Every own check passes. `make release` fails at the
top for that bar alone, as it did for release 1.0. Release 1.0 is commit 89b525f.

Closed in release 1.1 (`runs/2026-12-25-ring-copy-eco.rst`): design review D5 and D6 with the
ring copy check, made as an ECO on release 1.0's routed top and shown by `make ring-reset-timing`
failing on release 1.0's netlist and passing on release 1.1's at both corners; the review of
the fix (D7 to D11); the strict antenna probe's net, whose violation lay on the scan input of
`u_spine.u_detector.fit_after[0]`; the kit's SRAM model taken from `$PDK_ROOT`; the long stages
keyed on their sources' content.

Closed on 66f67ef (`runs/2026-12-25-mutants-faults.rst`, `runs/2026-12-25-lane-signoff.rst`): the
lane's mutation bar (25 to 27 of 30) with a scan-capture check at `ring_out` and four cell faults
planted in the project's own SRAM model for the `bist` run, which also took the top from 24 to 25;
the top's `levels` check; `make release`.

Closed in the release run of release 1.0: `make signoff` in one piece from a clean checkout,
after the fix of its prerequisites in 89b525f, with the same figures at every stage and in both
whole runs as the earlier rebuilds.

Closed since the whole runs of fb6bcb9 and b3b1e8c (`runs/2026-12-24-one-adder-per-macro.rst`):
setup at both levels (lane -0.324 to +0.080 ns, top -0.424 to +0.148 ns), hold with delay
cells from the ECOs, the top's clock slew (rotator leaf split with its dummy load), every
electrical pin at both levels (spine scan outputs buffered, margins at global route, one driver
sized in the ECO), the static hazard on the lanes' ring reset hold (design review D4), and
flat timing (setup +0.080 ns, hold +0.039 ns).

Closed before: the specification and interface with the review findings R1 to R11, the later
cases C1 to C5 and the reset reviews D1 to D3 designed in and tested; the full RTL with the
changes named under RTL freeze; the bit-exact model; the twelve-run testbench with its power
windows, the port tests and the commit sweep of the mutation records; both levels routed with
no overflow and no DRC marker, DRC, LVS, crossings, port budgets and IR drop with the lanes'
current counted; insertion, gating share, channels, utilization, power ratios, the IR split,
scan shift and the BIST run on the final netlists (own checks); the hand-off views of both
levels; the static drop maps (`runs/ir_map.rst`); the frame-limit run.

Open (the first stands in `signoff/pending` with its figure, the rest in `runs/` and `doc/`):

- The top's mutation bar over all modules: 25 of 30 against 26, after three attempts at the
  survivors (scan capture at the ports, planted SRAM faults, more patience for the proofs). The
  five survivors change no port under the specification, and the proofs that would replace them
  stop at 26 s of CPU whatever the patience (`runs/2026-12-25-mutants-faults.rst`). The ECO
  added none: the one mutant drawn in the changed ring control was caught.
- The release run of release 1.1 started from a restored build folder, that of the empty-folder
  `make signoff` of 87f7d45, in which the base (release 1.0's layout, whose sources have not
  changed since) was current by its content stamps. Make rebuilt the fixed RTL's synthesis, the
  ECO, its views and reports, both whole runs, the power runs and every own check. A
  `make signoff` of c55e8f6 from an empty build folder has not been run.
- In a layout the lanes' ring reset can still rise for up to three core cycles while the
  spine's synchronized ring reset is low, when the ring reset falls within the update's cancel
  path before the edge that takes it (design review D10: 49 steps at the slow corner and 18 at
  the fast one in the timed run). The copy check drops the update each time, so no image is
  lost, and in the RTL the cancel is immediate.
- The spine's latest core-clock register ends 0.078 ns after the lanes' latest (3.678 against
  3.600 ns), where the plan keeps the spine below the lanes. The 5.1 ns limit holds, and flat
  timing passes.
- Sign-off no longer reads the kit SRAM's layout inside the lane GDS at the top (DRC passed with
  the lanes as black boxes), so the 256 pin shapes of `RM_IHPSG13_1P_BLDRV` that lie 1 nm off
  the 5 nm grid, found in an earlier top run, are checked by neither level.
- The macros' clocks are gated off in the idle cycles that the design keeps on each side of an
  `A_BIST_EN` change, so the macro itself sees no clock edge in them, and its first edge after
  the change already carries a BIST access. The datasheet's rule (no operation one cycle before
  and after the change) is met in core-clock cycles. The datasheet does not say whether the
  macro needs an idle edge of its own, the kit's model takes `A_BIST_EN` as a plain select, and
  the design is unchanged.
