# Masthead-CIR

Masthead-CIR accumulates the channel impulse response of an HRP UWB preamble and finds its
leading edge, for the receiver of an industrial locating anchor. Four lane partitions
(`cir_lane`, hardened, each with four 64x64 SRAMs) correlate the four sample phases against a
length-127 ternary code and accumulate a 508-tap CIR in two buffers. The spine between them
requantizes the samples, steers every correlation to its lane and tap through a drift rotator,
finds the noise floor, the peak and the first path to 1/256 sample, and sends a 128-bit record.
The block is built in IHP SG13G2 at 133 MHz. **The design is not signed off** (see Closed and
open).

![routed top level after its ECO, 1111ba3](runs/masthead_cir_routed.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`, `integration.rst`,
`design_review.rst`), the RTL in `rtl/`, the reference model in `model/`, the testbench in
`tb/` with its cases in `tests/cases/`, constraints and flow in `flow/`, the sign-off
configuration and open items in `signoff/`, the project's own checks in `scripts/`, and the
run records in `runs/`.

## Test command

    make ci

It runs the model's unit test, `signoff run --only lock,design,bench` at both levels, the
coverage check, the planted macro fault of review R7, the mutation check, the lane from
synthesis through placement with the floorplan and scan check, and the top placed on an
abstract of the placed lane, with `signoff run --early` on both placed levels. `.ci/run`
installs what it needs and calls it. A rehearsal on a clean clone of b16d411 with an empty
HOME passed in 22 minutes (the later commit changes only this README).

`make signoff` rebuilds both levels to GDS, each ending in its scripted ECO stage on the routed
database (`make lane-eco`, `make top-eco`), writes the hand-off views (`make handoff`: GDS, LEF,
Liberty at three corners each written in a session of its own, netlist, SPEF at each corner and
the SDC of every mode, in `build/handoff/`), makes the whole `signoff run` of the lane and of
the top, and the power runs of both levels on the idle and detection workloads, then runs the
project's own checks (`make checks signoff-checks`) and fails unless every verdict is PASS,
OPEN or PARTIAL (`scripts/verdicts.py`). Each sign-off run is a target on its report and is
made again only when its inputs change. It takes hours and has not been run in one piece on the current commit: both levels were rebuilt
stage by stage with the same targets, and each level's whole `signoff run --record` was made on
its last layout (lane fb6bcb9, top b3b1e8c). `make bist-netlist` runs the bench's BIST run on the top's
final netlist with the lane's final netlist in every lane (about 5 minutes). `make frame-limit`
runs the bench's 4,097-symbol frame outside CI (about 2.5 minutes, passing on 100f3d7). `make ir-map` and `make power-table` draw the static drop maps
and tabulate the three workloads' power from the sign-off runs.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with NumPy.

## RTL freeze

The RTL was frozen at commit 1e1a40c. Since then each change names its reason: the core release
stage in each level (flat timing, -0.996 ns at the lanes' root-gate enables), the copy strobe
from the spine and the lanes' ring reset hold (review finding D1 of the reset architecture's own
review), and registers after the spine's wide selects and compares (the top's sign-off paths of
4284911). They are in f7b3d57 and 3fee130.

## Targets and results

Each figure names the run that made it. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and uncertainty, hold at the fast corner. "Sign-off" means the whole `signoff run --record`
of that level: the lane's on fb6bcb9 (SIGNOFF OPEN, 26 passed) and the top's on b3b1e8c (SIGNOFF
OPEN, 26 passed), each on the level's final database of the flow at that commit. "Own" means the
project's own check, run on those databases and runs.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench, 12 runs on the RTL | pass, 40 s | pass (top 27.0 s of simulation) | sign-off `bench`, both runs |
| detection, buffer swap to `res_valid` | 1,024 cycles | 227 | bench `FIGURE detect_cycles`, b3b1e8c |
| frame of 4,097 symbols, limit above 4,096 | ends at 4,096 | pass | `make frame-limit`, 100f3d7 |
| coverage, lines and branches | 90% | pass at both levels (lane 100% and 95.8%) | sign-off `coverage`, both runs |
| mutants, all modules | 26 of 30 | lane 25, top 23 (open) | sign-off `mutants`, both runs; `runs/2026-12-24-mutants-ports.rst` |
| mutants, control logic | 14 of 20 | lane 15, top 15 | same runs |
| gate-level bench, synthesized and final netlists | pass | pass at both levels (the top's with the lanes as RTL) | sign-off `gatesim`, both runs |
| cells at synthesis | lane about 16,000 | lane 16,318 and 4 SRAMs; top 16,908 of its own | sign-off `size`, both runs |
| lane die area (RTL freeze goal) | 1,121,000 to 1,166,000 um² | 1,143,979 um² (931.2 x 1,228.5 um) | sign-off `goals`, fb6bcb9 |
| block die area (RTL freeze goal) | at most 5,900,000 um² | 5,791,971 um² (2,283 x 2,537 um) | sign-off `goals`, b3b1e8c |
| lane setup, all modes | 0 ns | -0.324 ns in func and bist, 48 adder endpoints (open) | lane sign-off, fb6bcb9 |
| top setup, all modes | 0 ns | -0.424 ns in func and bist, 1 of 7,168 endpoints (open) | top sign-off, b3b1e8c |
| hold, all modes | 0 ns | lane +0.035 ns, top +0.029 ns | both runs |
| flat timing across the hierarchy | 0 ns | setup -0.424 ns (the levels' own misses, none across a boundary), hold +0.030 ns (open) | own `flat-timing`, both runs |
| clock slew | 150 ps | lane met; top 173.94 ps at the typical corner on 2 pins (open) | sign-off `clocks`, both runs |
| slew, capacitance, port buffers | kit limits | lane one macro pin at 69.37 fF (64); top 2 slew pins at 2.52 ns (2.507), 2 capacitance pins (340.6 fF against 300), 4 unbuffered scan outputs (open) | sign-off `electrical`, both runs |
| port budgets, constraints, crossings | pass | pass at both levels | sign-off `sdc`, `crossings`, both runs |
| core insertion inside a lane | 2.7 ns | 2.310 ns | own `insertion-lane`, sign-off's parasitics of fb6bcb9 |
| SRAM clocks before the lane registers | 0.7 ns (plan) | 0.59 to 0.60 ns | same check |
| core insertion from the block pin | 5.1 ns | 3.854 ns (spine), 3.762 ns (through the lanes) | own `insertion-top`, sign-off's parasitics of the routed top |
| sample insertion | 2.7 ns | 2.361 ns | same check |
| flops behind clock gates | 90% | lane 97.4%, spine 93.4%, block 96.4% | own `insertion-*` |
| lane utilization, routed, no fill | 54% within 1 | 53.97% | own `utilization-lane`, fb6bcb9 |
| plain channels between lanes | at most 60 um | 59.64 um | own `utilization-top`, b3b1e8c |
| static IR drop at full load | lane 0.4%, top 1.2% | lane VDD 0.074%, VSS 0.047%; top VDD 0.851%, VSS 0.959% (lanes' current counted) | sign-off `ir`, both runs |
| IR drop of both levels at 1.25 times full load | 2% per rail | VDD 1.156%, VSS 1.257% | own `ir-split`, both runs |
| idle and detection standard-cell power against full load | 15% and 35% | idle 11.45%, detection 30.02% | own `power-ratios`, both runs and their idle and detection power runs |
| scan shift through every chain, and the test-mode exit order | pass | pass on the lane's and the top's final netlists | own `scan-shift-*` |
| no control output unknown after reset | pass | pass (Icarus, four-state) | own `reset-x` |
| memory BIST from the ring, all 16 macros, on the final netlists of the top and the lane | pass | pass (12 records, 10 status snapshots; one random start, seed 1) | own `bist-netlist` on the databases of b3b1e8c and fb6bcb9 |
| DRC, LVS, antennas, routing | clean | clean at both levels | both runs |

Power at the typical corner, from sign-off's power check on each workload of the bench (each lane
counted with its own run on the same workload; table by `make power-table`):

| workload | top cells (mW) | 4 lanes' cells (mW) | all cells (mW) | 16 SRAMs (mW) | cells against full load |
|---|---|---|---|---|---|
| full load (`workload`) | 24.33 | 149.10 | 173.43 | 13.03 | 100% |
| idle (`idle`) | 14.17 | 5.69 | 19.86 | 0.00 | 11.45% |
| detection (`detection`) | 34.39 | 17.68 | 52.07 | 4.95 | 30.02% |

The top's own power run counts each lane at the power of the lane's full-load run (186.46 mW
in all at full load); the table above counts each lane with its own run on the same workload.

## Closed and open

**The design is not signed off.** No level has a SIGNOFF PASS. The lane's whole run (fb6bcb9)
and the top's (b3b1e8c) both end SIGNOFF OPEN, with every miss in `signoff/pending`, and
`make signoff` would fail on the own flat-timing check. Release 1.0 is therefore not made: no
commit is named as a release, and `signoff run --release` was not run.

Closed: the specification and interface with the review findings R1 to R11, the later cases C1
to C5 and the reset architecture's own review D1 to D3 designed in and tested (D3 by the scan
shift simulation's test-mode exit); the full RTL, with the changes named under RTL freeze; the
bit-exact model; the twelve-run testbench with its power windows and the port tests of the
mutation records; the lane at its 54% outline with its views, one corner a session; the top
rebuilt on that lane and on the current RTL, with the sample capture boxed at the west channel
mouth and prefix adders (`runs/2026-12-24-top-rebuild.rst`), routed with no overflow and no
DRC marker; at the top DRC, LVS, crossings, port budgets and IR drop with the lanes' current
counted; insertion, gating share, channels, utilization, power ratios, the IR split and the
BIST run on the final netlists of the whole block (own checks, passing); the hand-off views of both levels (`make handoff`); the static drop maps of
both levels (`runs/ir_map.rst`); the frame-limit run.

Open, each with its figure in `signoff/pending` and in `runs/`:

- Top setup -0.424 ns on one endpoint, `u_spine.u_detector.first_position[1]`, through a
  `sg13g2_nand4_1` that drives 0.07 pF of wire; the library has no stronger NAND4, the resizer
  crashes on the routed top, and an ECO pass that raised the drive of the path's other cells
  made it 0.16 ns worse. The fix belongs before routing (the gate's placement or the fit's
  compare), which needs another top build.
- Lane setup -0.324 ns on 48 read-modify-write adder endpoints, and one macro output at
  69.37 fF against 64 (`runs/2026-12-24-lane-rebuild.rst`). Global-route repair strings
  rebuffer chains into the adders, and the resizer crashes on the routed lane. Next: global-route
  repair without buffering moves and the adders' last stages sized before routing; the lane and
  then the top would be rebuilt.
- Top clock slew 173.94 ps against 150 ps at the typical corner on two rotator clock pins, and
  electrical: two pins at 2.52 ns of slew against 2.507, two register outputs at 340.6 and
  305.1 fF against 300, and four spine scan outputs without a port buffer (their chains are
  stitched after the port buffers are placed).
- Flat timing fails only by the levels' own misses above (-0.424 ns top, -0.32 ns lane paths);
  no path across a lane boundary misses.
- Mutation bars over all modules: lane 25 of 30, top 23 of 30, against 26. Every survivor was
  worked through, and none changes a port (`runs/2026-12-24-mutants-ports.rst`).
- The top's `levels` check stays open while the lane is OPEN.
- Weakness found by reasoning, not yet analysed to the end: the lanes' ring reset is
  `ring_rst_n_synced || lane_copy_pending`, and `lane_copy_pending` is the OR of two core
  registers of which one falls as the other rises (`lane_ring_copy[0]` and `copy_echo`). A
  static hazard on that OR while the ring reset is asserted could pulse the lanes' ring reset
  during a copy strobe, which the copy hold of review finding D1 is there to prevent. One
  register covering both cycles would remove it; the RTL was not changed.
- Sign-off no longer reads the kit SRAM's layout inside the lane GDS at the top (DRC passed with
  the lanes as black boxes), so the 256 pin shapes of `RM_IHPSG13_1P_BLDRV` that lie 1 nm off
  the 5 nm grid, found in the earlier top run, are checked by neither level.
