# Masthead-CIR

Masthead-CIR accumulates the channel impulse response of an HRP UWB preamble and finds its
leading edge, for the receiver of an industrial locating anchor. Four lane partitions
(`cir_lane`, hardened, each with four 64x64 SRAMs) correlate the four sample phases against a
length-127 ternary code and accumulate a 508-tap CIR in two buffers. The spine between them
requantizes the samples, steers every correlation to its lane and tap through a drift rotator,
finds the noise floor, the peak and the first path to 1/256 sample, and sends a 128-bit record.
The block is built in IHP SG13G2 at 133 MHz. Release 1.0 is commit 89b525f. Since then the lane
partition is signed off: its whole `signoff run` and `signoff run --release` end SIGNOFF PASS on
commit 66f67ef with the databases of release 1.0, and again on 87f7d45 rebuilt from an empty
build folder by `make signoff` and `make release`. **The block is not signed off**, because the
top misses its mutation bar by one mutant (see Closed and open), and no new release is named.

![routed top level after its ECO, release run of 89b525f](runs/masthead_cir_routed.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`, `integration.rst`,
`design_review.rst`), the RTL in `rtl/`, the reference model in `model/`, the testbench in
`tb/` with its cases in `tests/cases/`, constraints and flow in `flow/`, the sign-off
configuration and open items in `signoff/`, the project's own checks in `scripts/`, and the
run records in `runs/`.

## Test command

    make ci

It runs the model's unit test, the check of the project's SRAM model against the kit's
(`make sram-model`, below), `signoff run --only lock,design,bench` at both levels, the coverage
check, the planted macro fault of review R7, the mutation check, the lane from synthesis through placement with the floorplan and scan check, and the top placed on an
abstract of the placed lane, with `signoff run --early` on both placed levels. `.ci/run`
installs what it needs and calls it. A rehearsal on a clean clone of 87f7d45 with an empty HOME
passed in 34 minutes, on a machine busy with a whole `make signoff` beside it (23 minutes for
66f67ef). The later commits change the documents and `runs/` only.

`make signoff` rebuilds both levels to GDS, each ending in its scripted ECO stage on the routed
database (`make lane-eco`, `make top-eco`), writes the hand-off views (`make handoff`: GDS, LEF,
Liberty at three corners each written in a session of its own, netlist, SPEF at each corner and
the SDC of every mode, in `build/handoff/`), makes the whole `signoff run` of the lane and of
the top, and the power runs of both levels on the idle and detection workloads, then runs the
project's own checks (`make checks signoff-checks`) and fails unless every verdict is PASS,
OPEN or PARTIAL (`scripts/verdicts.py`), so it passes with open items. Each sign-off run is a
target on its report and is made again only when its inputs change. The whole runs write their
figures to `runs/signoff.csv` (`--record`). On a clean clone of 89b525f with an empty build
folder, `make -j2 signoff NUM_CORES=8` took 2 h 34 min and exited with 0
(`runs/2026-12-25-release.rst`). That run is the release run of release 1.0. The same command on
a clean clone of 87f7d45 took 2 h 35 min, exited with 0 and gave the same figures, with the lane
at SIGNOFF PASS (`runs/2026-12-25-lane-signoff.rst`).

`make release` runs `signoff run --release` at both levels on what `make signoff` left, each
into a folder of its own, and fails unless both verdicts are PASS. After that `make signoff` of
87f7d45 it gave the lane PASS and the top FAIL on its mutation bar, and so failed
(`runs/2026-12-25-lane-signoff.rst`).

The bench, the gate-level runs and the mutants simulate the SRAMs with the project's own model
(`tb/sram/`), written from the macro's datasheet, in which a plusarg plants a stuck-at,
transition or coupling fault in a named macro. The `bist` run plants four and expects exactly
those macros to fail. `make sram-model` holds the model to the kit's model in lockstep under
Verilator and Icarus, shows that the gate-level runs' random start fills reach its array and
that a march finds each kind of fault, and fails on a difference planted in the project's model
alone (`tests/sram_model/README.rst`).

`make bist-netlist` runs the bench's BIST run on the top's final netlist with the lane's final
netlist in every lane (about 5 minutes). `make frame-limit` runs the bench's 4,097-symbol frame
outside CI (about 2.5 minutes, passing on 66f67ef). `make ir-map` and `make power-table` draw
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

## Targets and results

Each figure names the run that made it. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and uncertainty, hold at the fast corner. The layout figures come from the release run
of 89b525f (`runs/2026-12-25-release.rst`). The whole sign-off runs of 66f67ef on the same
databases (`runs/2026-12-25-lane-signoff.rst`) gave every one of them again, and the bench,
gate-level and mutation figures below are theirs. There the lane's run ends SIGNOFF PASS with
29 passed, and the top's SIGNOFF OPEN with 30 passed and only the mutation bar open. "Own"
means the project's own check, run by make on those databases and runs: `bist-netlist` and
`frame-limit`, which run the bench, were made again on 66f67ef, and the others stand from the
release run.

| target | limit | measured | run |
|---|---|---|---|
| bench, 12 runs on the RTL | pass, 40 s | pass (lane 34.0 s, top 31.9 s of simulation) | sign-off `bench`, whole runs of 66f67ef |
| detection, buffer swap to `res_valid` | 1,024 cycles | 230 | bench `FIGURE detect_cycles`, both runs |
| frame of 4,097 symbols, limit above 4,096 | ends at 4,096 | pass | `make frame-limit` on 66f67ef |
| coverage, lines and branches | 90% | pass at both levels | sign-off `coverage`, both runs |
| mutants, all modules | 26 of 30 | lane 27, top 25 (open) | sign-off `mutants`, whole runs of 66f67ef; `runs/2026-12-25-mutants-faults.rst` |
| mutants, control logic | 14 of 20 | lane 16, top 17 | same runs |
| gate-level bench, synthesized and final netlists | pass | pass at both levels (the top's with the lanes as RTL), with the project's SRAM model and its planted faults | sign-off `gatesim`, whole runs of 66f67ef |
| cells at synthesis | lane about 16,000 | lane 16,966 and 4 SRAMs; top 16,923 of its own | sign-off `size`, both runs |
| lane die area (RTL freeze goal) | 1,121,000 to 1,166,000 um² | 1,143,979 um² (931.2 x 1,228.5 um) | sign-off `goals` |
| block die area (RTL freeze goal) | at most 5,900,000 um² | 5,791,971 um² (2,283 x 2,537 um) | sign-off `goals` |
| setup, all modes | 0 ns | lane +0.080 ns, top +0.148 ns | both runs |
| hold, all modes | 0 ns | lane +0.055 ns, top +0.039 ns | both runs |
| flat timing across the hierarchy | 0 ns | setup +0.080 ns, hold +0.039 ns in every mode, pass | own `flat-timing`, both runs |
| clock slew | 150 ps | lane 103.1 ps, top 128.5 ps | sign-off `clocks`, both runs |
| slew, capacitance, port buffers | kit limits | met at both levels | sign-off `electrical`, both runs |
| port budgets, constraints, crossings | pass | pass at both levels | sign-off `sdc`, `crossings`, both runs |
| core insertion inside a lane | 2.7 ns | 2.214 ns | own `insertion-lane`, sign-off's parasitics of the lane |
| SRAM clocks before the lane registers | 0.7 ns (plan) | 0.585 to 0.615 ns | same check |
| core insertion from the block pin | 5.1 ns | 3.675 ns (spine), 3.502 to 3.600 ns (through the lanes); the plan keeps the spine below the lanes | own `insertion-top`, sign-off's parasitics of the routed top |
| sample insertion | 2.7 ns | 2.164 ns | same check |
| flops behind clock gates | 90% | lane 97.4%, spine 93.4%, block 96.4% | own `insertion-*` |
| lane utilization, routed, no fill | 54% within 1 | 54.02% | own `utilization-lane` |
| plain channels between lanes | at most 60 um | 59.64 um | own `utilization-top` |
| static IR drop at full load | lane 0.4%, top 1.2% | lane VDD 0.058%, VSS 0.056%; top VDD 0.862%, VSS 0.887% (lanes' current counted) | sign-off `ir`, both runs |
| IR drop of both levels at 1.25 times full load | 2% per rail | VDD 1.150%, VSS 1.178% | own `ir-split`, both runs |
| idle and detection standard-cell power against full load | 15% and 35% | idle 11.19%, detection 29.18% | own `power-ratios`, both runs and their idle and detection power runs |
| scan shift through every chain, and the test-mode exit order | pass | pass on the lane's and the top's final netlists | own `scan-shift-*` |
| no control output unknown after reset | pass | pass (Icarus, four-state) | own `reset-x` |
| memory BIST from the ring, all 16 macros, on the final netlists of the top and the lane | pass | pass (25 records, 11 status snapshots; one random start, seed 1; kit's SRAM model, no fault) | own `bist-netlist` on 66f67ef |
| SRAM model against the kit's, its start fill and faults | pass | pass, 18 checks | own `sram-model` (CI) |
| DRC, LVS, antennas, routing | clean | clean at both levels | both runs |
| antennas in the GDS, kit deck without diode credit | ratio 200 | lane none; top one net at 200.44 (open) | probe, `runs/2026-12-25-release.rst` |

Power at the typical corner, from sign-off's power check on each workload of the bench (each lane
counted with its own run on the same workload; table by `make power-table`):

| workload | top cells (mW) | 4 lanes' cells (mW) | all cells (mW) | 16 SRAMs (mW) | cells against full load |
|---|---|---|---|---|---|
| full load (`workload`) | 24.09 | 149.50 | 173.59 | 12.12 | 100% |
| idle (`idle`) | 13.68 | 5.74 | 19.42 | 0.00 | 11.19% |
| detection (`detection`) | 34.71 | 15.93 | 50.65 | 3.46 | 29.18% |

The top's own power run counts each lane at the power of the lane's full-load run (185.71 mW
in all at full load); the table above counts each lane with its own run on the same workload.
The SRAM figures rest on the kit's SRAM Liberty at the typical corner and are estimates.
`runs/power_table.rst`, written by `make power-table`, splits each run's standard-cell power
into internal, switching and leakage power and gives the bench window that each run measured.

## Closed and open

**The block is not signed off.** The lane partition is: on 66f67ef, with the databases of
release 1.0, its whole run ends SIGNOFF PASS (29 passed, `lock` judged against the locked
limits) and so does `signoff run --release`. The top's whole run ends SIGNOFF OPEN on its
mutation bar alone, 25 of 30 against 26, and its `levels` check passes on the lane's PASS. Every
own check passes. Release 1.0 is commit 89b525f, made with the mutation bars open, and it builds
from its own checkout with `make signoff`. No later release is named, because the top is still
open, and `make release` fails at the top.

Closed on 66f67ef (`runs/2026-12-25-mutants-faults.rst`, `runs/2026-12-25-lane-signoff.rst`): the
lane's mutation bar (25 to 27 of 30) with a scan-capture check at `ring_out` and four cell faults
planted in the project's own SRAM model for the `bist` run, which also took the top from 24 to 25;
the top's `levels` check; `make release`.

Closed in the release run: `make signoff` in one piece from a clean checkout, after the fix of
its prerequisites in 89b525f, with the same figures at every stage and in both whole runs as
the earlier rebuilds.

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
  stop at 26 s of CPU whatever the patience (`runs/2026-12-25-mutants-faults.rst`).
- Design review D5 (moderate): a ring reset that falls a few hundred picoseconds before the
  core edge that takes a ring update can let the update through, so a cleared image is copied
  and committed. D6 (minor): the lanes' ring reset hold ends at the edge at which the lanes
  copy. Both have been in the design since the core release stage was added, and neither is
  fixed. The fixes proposed are in `doc/design_review.rst`.
- The spine's latest core-clock register ends 0.075 ns after the lanes' latest (3.675 against
  3.600 ns), where the plan keeps the spine below the lanes. The 5.1 ns limit holds, and flat
  timing passes.
- The kit's antenna deck without its diode credit finds one net of the top's GDS at a ratio of
  200.44 against 200, at the detector flop `u_spine.u_detector.fit_after[0]`. Sign-off's
  antenna check passes, and the net is not repaired.
- Sign-off no longer reads the kit SRAM's layout inside the lane GDS at the top (DRC passed with
  the lanes as black boxes), so the 256 pin shapes of `RM_IHPSG13_1P_BLDRV` that lie 1 nm off
  the 5 nm grid, found in an earlier top run, are checked by neither level.
- The macros' clocks are gated off in the idle cycles that the design keeps on each side of an
  `A_BIST_EN` change, so the macro itself sees no clock edge in them, and its first edge after
  the change already carries a BIST access. The datasheet's rule (no operation one cycle before
  and after the change) is met in core-clock cycles. The datasheet does not say whether the
  macro needs an idle edge of its own, the kit's model takes `A_BIST_EN` as a plain select, and
  the design is unchanged.
