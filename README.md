# Masthead-CIR

Masthead-CIR accumulates the channel impulse response of an HRP UWB preamble and finds its
leading edge, for the receiver of an industrial locating anchor. Four lane partitions
(`cir_lane`, hardened, each with four 64x64 SRAMs) correlate the four sample phases against a
length-127 ternary code and accumulate a 508-tap CIR in two buffers. The spine between them
requantizes the samples, steers every correlation to its lane and tap through a drift rotator,
finds the noise floor, the peak and the first path to 1/256 sample, and sends a 128-bit record.
The block is built in IHP SG13G2 at 133 MHz. **The design is not signed off** (see Closed and
open).

![routed top level of 4284911, on the earlier lane](runs/masthead_cir_routed.png)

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
installs what it needs and calls it.

`make signoff` rebuilds both levels to GDS, each ending in its scripted ECO stage on the routed
database (`make lane-eco`, `make top-eco`), writes the hand-off views (`make handoff`: GDS, LEF,
Liberty at three corners each written in a session of its own, netlist, SPEF at each corner and
the SDC of every mode, in `build/handoff/`), makes the whole `signoff run` of the lane and of
the top, and the power runs of both levels on the idle and detection workloads, then runs the
project's own checks (`make checks signoff-checks`) and fails unless every verdict is PASS,
OPEN or PARTIAL (`scripts/verdicts.py`). Each sign-off run is a target on its report and is
made again only when its inputs change. It takes hours and has not been run in one piece on
the current commit: the lane was rebuilt stage by stage on it, and the top was not rebuilt (see
Closed and open). `make frame-limit` runs the bench's 4,097-symbol frame outside CI (about 2.5
minutes, passing on 100f3d7). `make ir-map` and `make power-table` draw the static drop maps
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
derates and uncertainty, hold at the fast corner. "Sign-off" means `signoff run` of that level;
"own" means the project's own check. The lane figures are of its rebuild at the 54% outline
(second whole sign-off run, 25f8024, SIGNOFF OPEN with slack, electrical and mutants open);
the top figures are of its last build, 4284911, on the
earlier lane and RTL, and are kept until the top is rebuilt.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench, 12 runs on the RTL | pass, 40 s | pass | sign-off `bench`, 25f8024 (lane run), CI rehearsal cbbb8ee |
| detection, buffer swap to `res_valid` | 1,024 cycles | 227 | bench `FIGURE detect_cycles`, 25f8024 |
| frame of 4,097 symbols, limit above 4,096 | ends at 4,096 | pass | `make frame-limit`, 100f3d7 |
| coverage, lines and branches | 90% | lane 100% and 95.8%; top pass | lane sign-off `coverage`, 25f8024; top: CI rehearsal cbbb8ee |
| mutants, all modules | 26 of 30 | lane 24 (open); top 24 (open) | lane sign-off 25f8024; top `--only mutants`, see `runs/2026-12-24-mutants.rst` |
| mutants, control logic | 14 of 20 | lane met; top 15 | same runs |
| lane cells at synthesis | about 16,000 (ceiling 32,000) | 16,318, 4 SRAMs | sign-off `size`, 25f8024 |
| lane die area (RTL freeze goal) | 1,121,000 to 1,166,000 um² | 1,143,979 um² (931.2 x 1,228.5 um) | sign-off `goals`, 25f8024 |
| lane setup, all modes | 0 ns | -0.324 ns in func and bist, 48 adder endpoints (open); shift met | lane sign-off, 25f8024 |
| lane hold, all modes | 0 ns | +0.035 ns | same run |
| lane power, full-load run | | 40.53 mW | same run |
| top setup, all modes | 0 ns | -0.70 ns in func and bist, 81 endpoints (open); shift met | top sign-off, 4284911 |
| top hold, all modes | 0 ns | +0.034 ns | top sign-off, 4284911 |
| core insertion inside a lane | 2.7 ns | 2.310 ns (was 2.716) | own `insertion-lane` with sign-off's parasitics of the lane's second run, 25f8024 |
| SRAM clocks before the lane registers | 0.7 ns (plan) | 0.59 to 0.60 ns | same check |
| lane utilization, routed, no fill | 54% within 1 | 53.97% | own `utilization-lane`, 25f8024 |
| core insertion from the block pin | 5.1 ns | 3.857 ns on the earlier lane | own `insertion-top`, 4284911 |
| sample insertion | 2.7 ns | 1.947 ns | same run |
| flops behind clock gates | 90% | lane 97.4% (25f8024); spine 94.3%, block 96.6% (4284911) | own `insertion-*` |
| plain channels between lanes | at most 60 um | 59.64 um | own `utilization-top`, 4284911; the new floorplan keeps it |
| top DRC, LVS | clean | fail on the earlier top: 12 tap via arrays missing; 16,384 off-grid markers (see open) | top sign-off, 4284911 |
| top electrical (slew, capacitance) | kit limits | 30 pins over slew, 24 over capacitance (open) | top sign-off, 4284911 |
| static IR drop at full load | lane 0.4%, top 1.2% | lane VDD 0.074%, VSS 0.047%; top 0.163% (estimate: no lane current) | sign-off `ir`, 25f8024 and 4284911 |
| idle and detection standard-cell power against full load | 15% and 35% | idle 10.35%, detection 27.91% | own `power-ratios` and `power-table`, 4284911 |
| scan shift through every chain | pass | pass on the earlier routed top | own `scan-shift-*`, 4284911 |
| no control output unknown after reset | pass | pass (Icarus, four-state) | own `reset-x`, 4284911 |
| flat timing across the hierarchy | 0 ns | -0.996 ns on the earlier top and lane (open; the release stage removes its worst paths by construction, not yet rerun) | own `flat-timing`, 4284911 |
| gate-level bench from random starts | pass | lane pass | sign-off `gatesim`, 25f8024 |
| lane DRC, LVS, antennas, routing | clean | clean | lane sign-off, 25f8024 |

## Closed and open

**The design is not signed off.** No level has a SIGNOFF PASS: the rebuilt lane's whole run
ends OPEN (25f8024), and the top has not been run whole since 4284911 (FAIL).

Closed: the specification and interface with the review findings R1 to R11, the later cases C1
to C5 and the reset architecture's own review D1 and D2 designed in and tested; the full RTL,
with the changes named under RTL freeze; the bit-exact model; the twelve-run testbench with its
power windows, the ring reset cases of D1 and the frame-limit run; the lane at its 54% outline
(931.2 x 1,228.5 um, within the RTL-freeze goal) with its SRAM gate enables held in the strips,
a clock tree with buffers every 250 um, its routed ECO stage and its views, one corner a
session, with parasitics at sign-off's corners; the flow's routed reports and ECO now read the
same slack as sign-off (-0.324 ns both, lane); the top's floorplan for the new lane (2,283 x
2,537 um, under the 5.9 mm² goal), its supply taps as vias of the block, and the shift-mode
reference of the sample ports (sdc 31 of 31 on the earlier top); static drop maps and the power
table; CI green on a clean clone with an empty HOME (7c5881f, 21 minutes; later commits change
documents only).

Open, each with its figure in `signoff/pending` and in `runs/`:

- Lane setup -0.324 ns on 48 read-modify-write adder endpoints. Global-route repair strings
  rebuffer chains into the adders, and the resizer crashes on the routed lane, so the ECO can
  only remove the chains (`runs/2026-12-24-lane-rebuild.rst`). Next: global-route repair
  without buffering moves, and the adders' last stages sized before routing.
- Lane capacitance on one macro output, u_sram_a_odd's A_DOUT[15] (69.37 fF against 64), whose
  net runs 168 um to a repair buffer in the column. The lane's first whole run (100f3d7) had
  also failed DRC on gaps left when the ECO's fill went missing; the ECO now refills the rows,
  and the second run is DRC clean.
- Mutation bars: lane 24 of 30 (bar 26), top 24 of 30 (bar 26); the survivors and why the
  ports cannot reach them are in `runs/2026-12-24-mutants.rst`.
- The top is not rebuilt on the new lane and RTL. Its clock-tree stage on the new lane's views
  read -14.7 ns on 1,869 endpoints at the first repair iteration and was stopped; not yet
  diagnosed. A global route of the new floorplan with the sample capture boxed at the west
  channel mouth did not converge (5,031 overflow in a short probe, at the channel mouths). All
  top figures in the table are of 4284911: setup -0.70 ns, electrical (30 slew and 24
  capacitance pins), clock slew at the typical corner, DRC and LVS, flat timing -0.996 ns.
- Top DRC: the 16,384 metal1 pin off-grid markers are vertices of 256 pin shapes in the kit
  SRAM's own layout that lie 1 nm off the 5 nm grid, 4,096 in every lane, mirrored or not;
  sign-off checks the kit macros nested in a hardened block, but not at the level that places
  them.
- Review finding D3: the scan shift simulation does not yet end with the test-mode exit order.
- The own checks of the top (insertion from the block pin, channels, flat timing, power ratios,
  IR split, scan shift and reset simulation on the final netlists) await the rebuilt top; the
  lane's insertion (2.310 ns) and utilization (53.97%) pass on the rebuilt lane.
