# Masthead-CIR

Masthead-CIR accumulates the channel impulse response of an HRP UWB preamble and finds its
leading edge, for the receiver of an industrial locating anchor. Four lane partitions
(`cir_lane`, hardened, each with four 64x64 SRAMs) correlate the four sample phases against a
length-127 ternary code and accumulate a 508-tap CIR in two buffers. The spine between them
requantizes the samples, steers every correlation to its lane and tap through a drift rotator,
finds the noise floor, the peak and the first path to 1/256 sample, and sends a 128-bit record.
The block is built in IHP SG13G2 at 133 MHz.

Release 1.4.2 is commit 8151881, from which the figures below come. It is release 1.4's
design, whose spine sees a sample reset only at its own clock edges: the core side takes
`rst_sample_n` through a plain two-flop synchronizer, so the FIFO read side clears, the pops
stop and a frame that is still taking groups is abandoned in one core cycle, the second or
third after the pin falls. A core reset does not clear the status snapshot, so a status load
that meets it completes with the old snapshot, and a snapshot whose capture met it is never
loaded (*Masthead-CIR interface*, Resets). `make reset-crossings` lists every register that a
reset's assertion reaches.

The lane is release 1.3.1's: its RTL is unchanged, and make builds release 1.3's lane and its
metal-only stage again. The top is built from the RTL on that lane, and its ECO stage and
metal-only stage now mend what release 1.4's new top layout had made worse
(`runs/2026-12-28-top-figures.rst`). The ECO stage gives a lane clock pin that arrives late
behind extra delay buffers a buffer fed from higher up its own chain, and moves a clock leaf's
driver to the centre of the registers left on it, so the spine's latest core register is again
within the plan's band below the lanes' latest. The metal-only stage counts a lane's own wires
from its pin to its gates into the antenna ratio of the top's net, from a table written on the
routed lane, so the net that the strict probe found gets its spare diode. The timed ring reset
run's bad input steps where the netlist commits the update, and fails as it must. The lane is
signed off, and the top ends SIGNOFF OPEN on its mutation bar alone. In release 1.4.2 the ECO
stage also takes the spine's clock leaf drivers from `sg13g2_buf_16` to `sg13g2_buf_8` where
their registers' clocks allow it, which brings detection power within its target
(`runs/2026-12-28-detection-power.rst`), and times its routed result again for hold.
**The block is not signed off** (see Closed and open).

![routed top level of release 1.4.2](runs/masthead_cir_routed.png)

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
Rehearsals on clean clones with an empty HOME passed for each release, the last of ae48e6b in
32 minutes, beside other runs; the commits after it change documents, records and the top's ECO
stage, which CI does not run. No rehearsal of release 1.4.2 was made. An
earlier rehearsal of 2574f17 failed the planted fault, which a97953c fixed
(`runs/2026-12-26-metal-eco.rst`).

`make signoff` rebuilds both levels to GDS, each ending in its scripted ECO stage on the routed
database (`make lane-eco`, `make top-eco`) and then in the metal-only stage of release 1.3.1
(`make lane-eco-metal`, `make top-eco-metal`, with the fixed RTL's synthesis
`make top-eco-synth`). It writes the hand-off views of the released levels (`make handoff`:
GDS, LEF, Liberty at three corners each written in a session of its own, netlist, SPEF at each
corner and the SDC of every mode, in `build/handoff/`), makes the whole `signoff run` of the
lane and of the top, and the power runs of both levels on the idle and detection workloads,
then runs the project's own checks (`make checks signoff-checks`) and fails unless every verdict
is PASS, OPEN or PARTIAL and every own check passes (`scripts/verdicts.py`). Each sign-off run
is a target on its report and is made again only when its inputs change. Every long stage
depends on a stamp that holds the hash of its sources' content (`scripts/stamp.sh`), so a new
checkout with its build folder restored redoes only the stages whose sources changed. Note that
`make -n` writes those stamps too. The whole runs write their figures to `runs/signoff.csv`
(`--record`).

Release 1.4.1's build started from an empty build folder on this machine, with 8 threads a run:
`make lane-views`, then `make -j2 top-scan lane-eco-views lane-eco-gds`, then
`make -j2 top-route lane-pin-antenna` and `make -j2 signoff`, all on cf12a0d's flow. Release
1.4.2's figures come from that folder, in which `make -j2 signoff` on 8151881's flow made the
top's ECO stage and everything after it again (the lane and the top's base are unchanged). The
lane's whole run is SIGNOFF PASS (30 passed), the top's SIGNOFF OPEN on the mutation bar alone
(31 passed, 24 of 30 mutants caught), and every own check passed (`VERDICTS PASS`, exit 0). No
release run of cf12a0d or 8151881 on a clean clone has been made, so the byte-for-byte
repetition that the releases up to 1.3.1 showed from empty build folders
(`runs/2026-12-27-antenna-margin.rst`) is not shown for releases 1.4.1 and 1.4.2.

Releases 1.4.1 (cf12a0d), 1.4 (fbb7f31), 1.3.1 (99e1d4d), 1.3 (1a4ea5c), 1.2.2 (12d9ae2), 1.2.1 (9fe3923), 1.2
(a3f4a4c) and 1.1 (c55e8f6) stay buildable from their commits: `git checkout 99e1d4d` and
`make signoff` build release 1.3.1. For release 1.1, `git checkout c55e8f6` and `make signoff`
build release 1.0's base from its RTL and then the functional ECO of its top
(`make top-eco-final` there).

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
from sign-off's parasitics at the slow and fast corners, `make sample-reset-timing` steps a
sample reset across the core cycle that takes a frame's last group and a core reset across the
ring edge that loads a status snapshot in the same way, and `make antenna-strict` runs the kit's
antenna deck without diode credit on the top's GDS. None of them is part of `make signoff`.
`make reset-crossings`, part of `make checks`, lists every register that a reset's assertion
reaches on its data side, and `make clock-reference` gives the reference registers of the
port budgets at the slow and fast corners, which the integration notes give the neighbours. `make bist-netlist` runs the bench's BIST run on the top's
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
spine's RTL (a095c3e), and the top is built from it. The power change of release 1.2, the
clock and antenna fixes of releases 1.2.1 and 1.2.2 and the spares and decap of release 1.3
change no RTL. The hold latch on the lanes' ring reset (design review D10) is release 1.3.1's
metal-only ECO, with its RTL as `eco/lane_ring_hold.patch` on a copy of rtl/, which the top's
design names for the spine and the wrappers. Release 1.4 changes the spine's RTL in rtl/ for
the sample reset's view in the core and the status snapshot (4f28c20). The top is built from
it, and the patch, made again on the new spine, still adds the latch in metal.

## Targets and results

Each figure names the run that made it. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and uncertainty, hold at the fast corner. The figures come from release 1.4.2's build on
this machine (`make -j2 signoff NUM_CORES=8` on 8151881's flow, above), except where the row
names another run. "Own" means the project's own check, run by that `make signoff` unless the
row says otherwise.

| target | limit | release 1.4.2 (8151881) | run |
|---|---|---|---|
| bench, 12 runs on the RTL | pass, 40 s each | pass | sign-off `bench`, both levels |
| ring reset checker bound into the bench | pass | pass | own `ring-checks` (CI) |
| detection, buffer swap to `res_valid` | 1,024 cycles | 230 in the workload; 325 at most, for a search of the whole window | bench `FIGURE detect_cycles`; the detector's schedule (*Masthead-CIR specification*, Detection) |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.63% and 99.31% | sign-off `coverage` |
| mutants, all modules | 26 of 30 | lane 27, top 24 (open) | sign-off `mutants` |
| mutants, control logic | 14 of 20 | lane 16, top 17 | same runs |
| gate-level bench, synthesized and final netlists | pass | pass | sign-off `gatesim` |
| equivalence, final netlist against synthesis | pass | pass, the top against the fixed RTL's synthesis | sign-off `equiv` |
| frozen base layers, pins and outline against the base | unchanged | 0 changes at both levels | sign-off `frozen` |
| reset assertions reaching other domains' registers | none unreviewed | none at either level (4,536 reviewed at the top, 571 in the lane); the spine of 2ae8782 fails with 218 | own `reset-crossings` |
| ring reset across a ring update, timed netlist, slow and fast | whole image | pass, 541 steps at each corner, no rise of the lanes' ring reset while the synchronized one was low; D6 margin 11,061 and 8,881 ps (the first run timed out beside other runs and was run again alone) | own `ring-reset-timing`, run after the build |
| sample reset across a frame's last group, core reset across a status load, timed netlist | record or abandon; whole snapshot | pass at both corners: 981 steps each, every frame completed or abandoned as E_s decides, no mixed snapshot in 1,152 steps; both bad inputs fail | own `sample-reset-timing`, run after the build |
| ring reset bad input, lane 2 keeping its old bits | fails | fails in 4 of 4 steps (slow corner) | own `ring-reset-timing-bad-input`, run after the build |
| cells at synthesis | lane about 16,000 | lane 16,966 and 4 SRAMs; top 16,942 of its own | sign-off `size` |
| lane die area (RTL freeze goal) | 1,121,000 to 1,166,000 um² | 1,122,860 um² (931.2 x 1,205.82 um) | sign-off `goals` |
| block die area (RTL freeze goal) | at most 5,900,000 um² | 5,689,236 um² (2,283 x 2,492 um) | sign-off `goals` |
| full-load power of the top run, SRAMs and lanes included | at most 168.4 mW | 162.66 mW | sign-off `goals`, top run |
| setup, all modes | 0 ns | lane +0.138 ns, top +0.081 ns (release 1.4.1 +0.155 ns, design review E12) | both runs |
| hold, all modes | 0 ns | lane +0.075 ns, top +0.016 ns (fast corner; release 1.4.1 +0.001 ns) | both runs |
| flat timing across the hierarchy, every mode, setup at slow and hold at slow and fast | 0 ns | setup +0.080 ns, hold +0.195 ns (slow) and +0.016 ns (fast), pass | own `flat-timing` |
| clock slew | 150 ps | lane 98.8 ps, top 92.8 ps | sign-off `clocks` |
| data transition at every corner | 1.0 ns | top 0.944 ns worst | sign-off `electrical` |
| slew, capacitance, port buffers | kit limits | met at both levels | sign-off `electrical` |
| port budgets, constraints, crossings | pass | pass at both levels | sign-off `sdc`, `crossings` |
| core insertion inside a lane | 2.7 ns | 2.458 ns (a spare flop) | own `insertion-lane` |
| SRAM clocks before the lane registers | 0.7 ns within 0.2 (plan) | 0.637 to 0.641 ns | same check |
| core insertion from the block pin | 5.1 ns | 3.687 ns (spine), 3.770 to 3.842 ns (through the lanes) | own `insertion-top` |
| spine's latest core register against the lanes' latest | 0 to 0.3 ns below (plan) | 0.154 ns below (`u_fifo.count[1]`) | same check |
| sample insertion | 2.7 ns | 2.493 ns (release 1.4.1 2.240 ns, design review E12) | same check |
| flops behind clock gates | 90% | spine 93.3%, block 96.4% | own `insertion-*` |
| lane utilization, routed, no fill or decap, spares counted | 54% within 1 | 54.48% | own `utilization-lane` |
| plain channels between lanes | at most 60 um | 59.64 um | own `utilization-top` |
| spare cells in use | on the ECO's list | top 7 (the latch's two cells and five diodes), lane none | own `spares-*` |
| static IR drop at full load | lane 0.4%, top 1.2% | lane 0.068%; top 0.723% (lanes' current counted) | sign-off `ir` |
| IR drop of both levels at 1.25 times full load | 2% per rail | VDD 0.989%, VSS 0.939% | own `ir-split` |
| idle and detection standard-cell power against full load | 15% and 35% | idle 12.24%, detection 32.09% | own `power-ratios` |
| scan shift through every chain, and the test-mode exit order | pass | pass on both final netlists | own `scan-shift-*` |
| no control output unknown after reset | pass | pass (Icarus, four-state) | own `reset-x` |
| memory BIST from the ring, all 16 macros, on the final netlists | pass | pass | own `bist-netlist` |
| DRC, LVS, antennas, routing | clean | clean at both levels | both runs |
| antennas in the GDS, kit deck without diode credit | ratio 200 | 0 markers | own `antenna-strict`, run after the build |

Power at the typical corner, from sign-off's power check on each workload of the bench (each lane
counted with its own run on the same workload; `runs/power_table.rst`, by `make power-table` on
release 1.4.2's runs):

| workload | top cells (mW) | 4 lanes' cells (mW) | all cells (mW) | release 1.4.1 (mW) | 16 SRAMs (mW) | against full load |
|---|---|---|---|---|---|---|
| full load (`workload`) | 22.80 | 127.73 | 150.53 | 151.86 | 12.12 | 100% |
| idle (`idle`) | 12.87 | 5.56 | 18.43 | 19.38 | 0.00 | 12.24% |
| detection (`detection`) | 31.77 | 16.54 | 48.31 | 51.54 | 3.46 | 32.09% |

The targets of release 1.3 hold the power of release 1.2: a full load of at most 156.3 mW and
idle and detection no higher than 19.47 and 50.69 mW. Release 1.4.2 holds all three. The lanes
are unchanged, and the top's own cells draw 0.95 to 3.23 mW less than release 1.4.1's, all of
it in the smaller clock leaves. The SRAM figures rest on the kit's SRAM Liberty at the typical
corner and are estimates.

## Closed and open

**The block is not signed off.** The lane partition is: in release 1.4.2's build its whole run
ends SIGNOFF PASS (30 passed), as in releases 1.3 to 1.4.1, and release 1.3.1's
`signoff run --release` passed as well (not run since). The top's whole run ends SIGNOFF OPEN
on its mutation bar alone, with timing in every mode, DRC, LVS, antennas, crossings, power,
`levels`, `frozen` and `equiv` against the fixed RTL passing. `make signoff` passes every own
check, and `make release` would fail at the top for the mutation bar (not run for release
1.4.2). Release 1.4.2 is commit 8151881, release 1.4.1 commit cf12a0d, release 1.4 commit fbb7f31, release 1.3.1 commit
99e1d4d and release 1.3 commit 1a4ea5c; release 1.2.2 is commit 12d9ae2, release 1.2.1 commit
9fe3923, release 1.2 commit a3f4a4c, release 1.1 commit c55e8f6 and release 1.0 commit 89b525f.

Closed in release 1.4.2 (`runs/2026-12-28-detection-power.rst`): detection power, 48.31 mW
against at most 50.69 mW, with idle at 18.43 mW and full load at 150.53 mW, by the top's ECO
stage taking 580 of the spine's 803 clock leaf drivers from `sg13g2_buf_16` to `sg13g2_buf_8`
(FLW-0179); the top's hold of +0.001 ns (design review E10), by a second hold round of the same
stage on its own extraction of the routed result, which found one scan input at -0.054 ns and
gave it and four others a delay cell (FLW-0187), so the top's hold is +0.016 ns; the review of
both (design review E12 to E14).

Closed in release 1.4.1 (`runs/2026-12-28-top-figures.rst`): `insertion-top`, with the four
lanes' clock pins at 1.307 to 1.372 ns and the spine's latest core register 0.156 ns below the
lanes' latest, by the top's ECO stage taking lane 2's pin up its own chain of delay buffers and
moving a clock leaf's driver to the registers left on it; the strict antenna probe with no
marker, by the metal-only stage counting the lane's own wires behind a lane pin
(`make lane-pin-antenna`, `make level-antenna-bad-input`), which gave the flagged net a spare
diode; the timed ring reset run's bad input, whose steps now lie where the netlist commits the
update, so that it fails on the released netlist in 4 of 4 steps; the review of the ECO step and
the antenna count (design review E1 to E7). The cause of the detection power's rise was found in
the top's clock tree, and a fix by smaller delay buffers was tried and taken out (design review
E8 and E9); detection stays open below.

Closed in release 1.4 (`runs/2026-12-27-sample-reset.rst`): the sample reset's view in the core
at a core edge, so that a frame ends with its record or with `abandoned` and its buffer free,
whatever the reset meets; the status snapshot, which a core reset no longer changes while the
ring may load it, both reviewed as design review V1 to V4; `make reset-crossings`, which fails on the old spine with 218 findings and
passes on both final netlists; the interface's Resets table with the edge at which the core acts
on a sample reset; flat timing with hold at the slow corner in every mode and without the false
paths between the lanes' buffers, which matched no path; the detection time's worst case from
the detector's schedule (325 cycles), commits between chained frames, the neighbours' clock
reference at each corner and the interface's smaller gaps; the top's ECO stage cutting a long
clock leaf, giving a far output port a repeater and taking the points of sign-off's DRC like
router markers; the metal-only stage's latch finding the synchronized ring reset whatever
synthesis makes of its test mux.

Closed in release 1.3.1 by its second build, 99e1d4d (`runs/2026-12-27-antenna-margin.rst`):
the strict antenna probe with no marker, since the metal-only stage gives a spare diode to every
net with a gate within 5% of its antenna limit (seven in the top, none in the lane), reviewed as
design review A1 to A6 with all six fixed; both releases made again from empty build folders,
with release 1.3's databases byte for byte those of its first record; `make power-breakdown`
running again with spares, decap and crossing cells, the decap's and spares' leakage in its
tables; the
top's seven mutation survivors worked through, none of which changes a port.

Closed in release 1.3.1 (`runs/2026-12-26-metal-eco.rst`): the metal-only ECO stage
(`flow/common/eco_metal.tcl`), which adds, moves and removes no cell, with sign-off's `[frozen]`
check keeping the base layers, pins and outline of both levels; the lane's thinnest setup path
of release 1.3 gains 120 ps (+0.053 to +0.173 ns) and the lane's setup goes to +0.138 ns,
through five like-pin swaps and double spacing on 12 nets, after load splits with the spares
were shown to cost slack; design review D10 fixed by a hold latch of two spares in the spine,
reviewed (L1 to L5, all fixed, L5's narrow window stated), proved by `equiv` against the fixed
RTL's synthesis, and counted by the timed ring reset run (no such step at either corner, against 34 and 13); the spare check
counting spares in use against the ECO's list; the integration notes' ECO procedure and the
hand-off of the latch's constraint.

Closed in release 1.3 (`runs/2026-12-26-spares-decap.rst`): spare cells at both levels (about
2% of the cell area, every register within 150 um of a cluster, spare flops on the scan chains
behind a clock gate that stays closed in `func` and `bist`), decap sized from each level's
switched charge (900 pF in a lane, 600 pF in the spine) with its droop estimate, the 1.0 ns
transition limit on every data net held by sign-off's electrical check at every corner (the
top's worst slew was 2.31 ns in release 1.2.2), the plan's review (design review S1 to S8), the
power targets of release 1.2 held, the lane's utilization at 54.48%, the hand-off abstract's
pin gate areas through the lanes, and the byte-identical rebuild of both levels.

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

- The top's mutation bar over all modules: 24 of 30 against 26 in releases 1.4 to 1.4.2, 23 of
  30 in release 1.3.1 and 25 of 30 in release 1.3. The six survivors are six of release
  1.3.1's seven, which a comparison with release 1.3.1's unmutated RTL over random frames,
  resets and BIST runs found to change no port: five change power or a buffer that is reloaded
  before it is read, and one is the D10 latch's feedback, which only the timed ring reset run can
  tell apart (`runs/2026-12-27-antenna-margin.rst`). That comparison was not made again on
  release 1.4's RTL. The seventh, a FIFO synchronizer bit without its reset, is proved
  equivalent again. The testbench is locked for these releases.
- The smaller leaf drivers' nets and their parent nets are routed again in the ECO stage, and
  some came back longer, so the step's bound of 0.03 ns on each register's clock holds only on
  the wires from before the stage. On the routed result 1,023 of 3,519 register clocks moved by
  more than that, up to 0.348 ns (design review E12). The top's setup went from +0.155 to
  +0.081 ns and the sample insertion from 2.240 to 2.493 ns (limit 2.7 ns). Two smaller drivers
  were moved by legalization after the check (E13), and about 1 mW more could be saved (E14).
- The leaf driver's move that closes `insertion-top` puts the long wire ahead of the moved
  buffer: `clock_leaf_73`'s input, 570 um from its feed, slews 465 ps at the slow corner, and
  the four other buffers on that net 290 ps (design review E11). Sign-off's clock slew limit
  counts register pins only (92.8 ps worst), so no check reads these.
- The base flow repairs antennas with its 30% margin only on the global route, since
  `check_antennas` after detailed routing takes no margin; the metal-only stage gives spare
  diodes to the nets within 5% of the limit (five in release 1.4.2's top, one of them counted
  with the lane's own wires behind its pin). Release 1.3's strict
  probe found one net at 200.35 against 200. A margin on the detailed routes needs a new base.
- The timed ring reset run shows no rise of the lanes' ring reset, but the
  latch leaves a window of about 0.17 ns (slow) where the lanes' reset can carry a runt pulse or
  the latch can go metastable (design review L5); the simulator cannot show it.
- The top's thinnest setup path, now +0.081 ns, and the lane's read-modify-write path, which
  release 1.3.1's ECO took from +0.053 to +0.173 ns, have no margin fix in the base.
- The macros' clock gates hang on the root gate's first buffer, the earliest net the stage
  takes, so the aim of the clock tree stage is 0.10 to 0.15 ns out of reach (FLW-0071, design
  review P9); the routed result is inside the plan's band.
- Sign-off does not read the kit SRAM's layout inside the lane GDS at the top, so the 256 pin
  shapes of `RM_IHPSG13_1P_BLDRV` that lie 1 nm off the 5 nm grid are checked by neither level.
- The macros' clocks are gated off in the idle cycles kept on each side of an `A_BIST_EN`
  change, so the macro itself sees no clock edge in them. The datasheet does not say whether
  the macro needs an idle edge of its own, and the design is unchanged.
- The own timing checks read the flow platform's copy of the kit's cell Liberty (revision
  0.1.3), as sign-off does, and not the kit's own in `$PDK_ROOT` (0.1.4, whose tables differ).
  Reading the kit's would make them disagree with sign-off, so they were left so.
