# Masthead-CIR

Masthead-CIR accumulates the channel impulse response of an HRP UWB preamble and finds its
leading edge, for the receiver of an industrial locating anchor. Four lane partitions
(`cir_lane`, hardened, each with four 64x64 SRAMs) correlate the four sample phases against a
length-127 ternary code and accumulate a 508-tap CIR in two buffers. The spine between them
requantizes the samples, steers every correlation to its lane and tap through a drift rotator,
finds the noise floor, the peak and the first path to 1/256 sample, and sends a 128-bit record.
The block is built in IHP SG13G2 at 133 MHz. **The design is not signed off** (see Closed and
open).

![top level at global route](runs/masthead_cir_global_route.png)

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

`make signoff` rebuilds both levels to GDS, writes the hand-off views (`make handoff`: GDS,
LEF, Liberty at three corners each written in a session of its own, netlist, SPEF and the SDC
of every mode, in `build/handoff/`), runs the whole `signoff run` of the lane and then of the
top, and the project's own checks (`make checks signoff-checks`). It takes hours and has not yet
run end to end, because the top does not yet route to completion (Closed and open).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with NumPy.

## RTL freeze

The RTL is frozen as of commit 1e1a40c, its last change (an assertion of the accumulate unit's
cross-buffer rule). The first pass to GDS and whole sign-off runs called for two RTL changes
before it: clock gates open during their domain's reset (fcd1be3) and the frame length limit
above 4,096 symbols (4651104). From there on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

## Targets and results

Each figure names the run that made it. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and uncertainty, hold at the fast corner. "Sign-off" means `signoff run` of that level;
"own" means the project's own check (`make checks signoff-checks`).

| target | limit | measured | run, commit |
|---|---|---|---|
| bench, 12 runs on the RTL | pass, 40 s | pass, 19 to 34 s | sign-off `bench`, 1e1a40c |
| detection, buffer swap to `res_valid` | 1,024 cycles | 213 | bench `FIGURE detect_cycles`, 1e1a40c |
| coverage, lines and branches | 90% | top 99.6% and 98.4%; lane 100% and 97.7% | sign-off `coverage`, 5cd9af4 and 1e1a40c |
| mutants, all modules | 26 of 30 | top 23, lane 24 (open) | sign-off `mutants`, 5cd9af4 and 1e1a40c |
| mutants, control logic | 14 of 20 | top 15, lane 13 (open) | sign-off `mutants`, 5cd9af4 and 1e1a40c |
| R7 planted macro fault fails BIST | fails | fails `bench:run/test=bist` | `make faults`, CI rehearsal 2862447 |
| lane cells at synthesis | about 16,000 (ceiling 32,000) | 16,225, 2,514 flops, 4 SRAMs | sign-off `size`, 1e1a40c |
| top own cells at synthesis | about 11,000 (ceiling 22,000) | 16,847 (15,555 without buffers), 3,166 flops | ORFS synthesis report, 4651104 |
| lane setup, all modes | 0 ns | -0.70 ns in func and bist (open), shift met | lane sign-off, 1e1a40c |
| lane hold, all modes | 0 ns | +0.026 ns | lane sign-off, 1e1a40c |
| top setup and hold | 0 ns | after the clock tree 0.00 ns and +0.08 ns; at global route -6.67 ns (open); detailed route not finished | flow reports, 2862447 |
| core insertion inside a lane | 2.7 ns | 2.657 ns | own `insertion-lane`, 1e1a40c |
| core insertion from the block pin | 5.1 ns | 3.99 ns (lane pins 1.22 to 1.34 ns, then 2.66 ns inside), estimate | own `insertion-top` on the global-routed top, 2862447 |
| sample insertion | 2.7 ns | 2.22 ns, estimate | own `insertion-top` on the global-routed top, 2862447 |
| SRAM clocks before the lane registers | 0.7 ns (plan) | 0.52 to 0.59 ns | own `insertion-lane`, 1e1a40c |
| flops behind clock gates | 90% | lane 97.3%, spine 94.3% | own `insertion-*` |
| lane utilization, routed, no fill | 54% | 60.56% (open); 54% needs 931 x 1,228 um | own `utilization-lane`, 1e1a40c |
| plain channels between lanes | at most 60 um | 59.64 um | floorplan, 2862447 |
| lane DRC, LVS, antennas, routing | clean | clean | lane sign-off, 1e1a40c |
| top DRC, LVS, antennas, routing | clean | not run: detailed routing not finished | |
| static IR drop at full load | lane 0.4%, top 1.2% | lane 0.079%; top not run | sign-off `ir` |
| lane power, workload run | | 30.1 mW, of which SRAMs 1.15 mW | lane sign-off, 1e1a40c |
| idle and detection power against full load | 15% and 35% | not run | |
| scan shift through every chain | pass | lane pass (8 chains); top pass (all 40 chains, global-routed top with the routed lanes' netlists) | own `scan-shift-*` |
| no control output unknown after reset | pass | pass (Icarus, four-state) | own `reset-x`, 1e1a40c |
| flat timing across the hierarchy | 0 ns | not run | |
| gate-level bench from random starts | pass | lane pass | lane sign-off `gatesim`, 1e1a40c |

## Closed and open

Closed: the specification and interface with the review findings R1 to R11 and the later cases
C1 to C5 designed in; the full RTL (4 lanes, 16 macros, 127 taps, 508-tap CIR, 128-bit record),
frozen; the bit-exact model; the twelve-run testbench with 99.6% line and 98.4% branch coverage;
scan on every flop of both levels (lane 7 chains of 322 to 323 core flops and one of 254 ring
flops, spine 8 chains of 113 to 497), all brought to the south edge and shifted end to end in
simulation; clock trees with the gates in them; the lane routed to a clean GDS (DRC, LVS,
antennas, routing) with its hand-off views written one corner a session; the lane's whole
sign-off run (26 of 28 applicable checks pass); CI with coverage, green on a clean clone with an
empty HOME (commit 2862447, 15 minutes on 8 threads).

Open, each with its figure in `signoff/pending` or in `runs/`:

- Lane setup -0.70 ns in func and bist at the SRAM gates' enables, which lose the 0.6 ns by
  which the gates are clocked early (`runs/2026-12-23-signoff.rst`). An ECO on the routed lane
  is the next step.
- Mutation bars: top 23 of 30 (bar 26), lane 24 of 30 and 13 of 20 (bars 26 and 14). The
  survivors show only at SRAM and clock-gate pins, which the bench may not watch, or are lost
  resets of registers rewritten before use (`runs/2026-12-23-mutants.rst`).
- Lane utilization 60.56% against 54%. Routed, the lane's cells take 403,626 um² against the
  330,000 um² that sized it. An outline of 931 x 1,228 um gives 54%, and with it the block would
  be about 2,283 x 2,536 um.
- The top is not routed. Its 240 um spine overflowed 78,153 times at global route, so the spine
  widened to 360 um (block 2,180 x 2,400 um), which routes globally without overflow. Repair at
  global route then left one rotator net at 0.65 pF (WNS -6.67 ns) after legalization moved
  cells up to 940 um, and detailed routing had come down to 2 violations near the lanes' pins
  when this state was landed. So the top has no GDS, no hand-off views and no whole sign-off run
  yet (`runs/2026-12-24-top-route.rst`).
- Not run yet: the idle and detection power ratios (the sign-off configuration takes the run as
  `-D workload=test=idle`), flat timing across the hierarchy (`make flat-timing`, which needs
  both levels' whole sign-off runs), and the IR split (`make ir-split`).
- The interface's frame length limit above 4,096 symbols was fixed in the RTL after a directed
  run failed; that run (about 10 s) is not among the bench's twelve, whose 40 s budget it would
  crowd.
