# Masthead-CIR

Masthead-CIR accumulates the channel impulse response of an HRP UWB preamble and finds its
leading edge, for the receiver of an industrial locating anchor. Four lane partitions
(`cir_lane`, hardened, each with four 64x64 SRAMs) correlate the four sample phases against a
length-127 ternary code and accumulate a 508-tap CIR in two buffers. The spine between them
requantizes the samples, steers every correlation to its lane and tap through a drift rotator,
finds the noise floor, the peak and the first path to 1/256 sample, and sends a 128-bit record.
The block is built in IHP SG13G2 at 133 MHz.

Release 1.3.1 is commit 99e1d4d. It is release 1.3 changed in metal alone, as a block owner
would change it after tapeout. In the lane, the thinnest setup path of release 1.3, the
accumulate adder's read-modify-write, gains 120 ps through like pins swapped on its gates and
its long nets routed at twice the spacing. The top takes the fix of design review D10, a hold
latch on the lanes' ring reset made of two spare cells, and the timed ring reset run now counts
no step in which the lanes' ring reset rises while the synchronized one is low, where release
1.3 counted 34 and 13 (*Masthead-CIR specification*, Metal-only ECO). The top's seven nets whose
antenna ratio came within 5% of the limit take spare diodes, among them the net that the strict
antenna probe found at 200.35 in release 1.3, and the probe finds none in release 1.3.1.
`make signoff` builds release 1.3 from its RTL and then the metal-only stages. The lane is
signed off, and the top ends SIGNOFF OPEN on the mutation bar alone, with `frozen` and `equiv`
against the fixed RTL passing (`runs/2026-12-26-metal-eco.rst`,
`runs/2026-12-27-antenna-margin.rst`). The first build of release 1.3.1, without the diodes, was
commit a97953c.

Release 1.3 is commit 1a4ea5c. It rebuilds both levels from RTL with spare cells for such
changes, decap sized from each level's switched charge, and a 1.0 ns transition limit on every
data net (*Masthead-CIR specification*, Spare cells, decap and design rules, reviewed as design
review S1 to S8). Its lane is signed off, and its top ends SIGNOFF OPEN on the mutation bar
alone, as in release 1.2.2. Of the project's own checks, `insertion-top` fails in both releases:
the spine's latest core register sits 0.313 ns (1.3) and 0.315 ns (1.3.1) below the lanes'
latest, against the plan's 0 to 0.3 ns, because the lanes' latest register is now a spare flop
that sees no functional clock. Three attempts at it are recorded. The strict antenna probe finds one net at a
ratio of 200.35 against 200 in release 1.3 (`runs/2026-12-26-spares-decap.rst`). Release 1.2.2
is commit 12d9ae2. **The block is not signed off** (see Closed and open).

![routed top level of release 1.3.1, from its release run](runs/masthead_cir_routed.png)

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
Rehearsals on clean clones with an empty HOME passed for each release, the last of e2dd959 in
26 minutes; the commit after it changes this README only. An
earlier rehearsal of 2574f17 failed the planted fault, which a97953c fixed
(`runs/2026-12-26-metal-eco.rst`).

`make signoff` rebuilds both levels to GDS, each ending in its scripted ECO stage on the routed
database (`make lane-eco`, `make top-eco`), which together are release 1.3, and then the
metal-only stages of release 1.3.1 on them (`make lane-eco-metal`, `make top-eco-metal`, with
the fixed RTL's synthesis `make top-eco-synth`). It writes the hand-off views of the released
levels (`make handoff`: GDS, LEF, Liberty at three corners each written in a session of its own,
netlist, SPEF at each corner and the SDC of every mode, in `build/handoff/`), makes the whole
`signoff run` of the lane and of the top, and the power runs of both levels on the idle and
detection workloads, then runs the project's own checks (`make checks signoff-checks`) and fails
unless every verdict is PASS, OPEN or PARTIAL and every own check passes (`scripts/verdicts.py`).
Each sign-off run is a target on its report and is made again only when its inputs change. Every
long stage depends on a stamp that holds the hash of its sources' content (`scripts/stamp.sh`),
so a new checkout with its build folder restored redoes only the stages whose sources changed.
Note that `make -n` writes those stamps too. The whole runs write their figures to
`runs/signoff.csv` (`--record`).

The release run of release 1.3.1 was `make -j2 signoff NUM_CORES=8` on a clean clone of
99e1d4d beside the locked limits, with an empty build folder (201 min, beside the release run of
release 1.3, trials and a CI rehearsal). It built release 1.3 from RTL byte for byte as release
1.3's own runs did, from synthesis to the final databases of both levels, and then the
metal-only stages. Its lane's whole run ended SIGNOFF PASS (30 passed) and its top's SIGNOFF
OPEN on the mutation bar alone (31 passed, 23 of 30 mutants caught), and every own check passed
but `insertion-top` (exit 2). `signoff run --release`, run by hand in that checkout as
`make release` runs it while the own checks ran, passed the lane (31 passed, 32 min) and
failed the top on its mutation bar alone (32 passed, 23 min). `make antenna-strict`, run as its
recipe runs it on the top's GDS, found no marker (26 min). `make ring-reset-timing` (36 min)
passed at both corners, 541 steps each, with no rise of the lanes' ring reset while the
synchronized one was low and no failing step.
The first build of release 1.3.1, a97953c, came from the release run of 0ecfe7b (171 min),
whose top failed the planted fault because its design named the ECO's copy of the lane's RTL,
and whose top was signed off again on a97953c on the same databases
(`runs/2026-12-26-metal-eco.rst`).

The release run of release 1.3 was `make -j2 signoff NUM_CORES=8` on a clean clone of 1a4ea5c
beside the locked limits, with an empty build folder (252 min, beside the release run of
release 1.3.1). Both levels came out byte for byte as in the release runs of 08fdafe and
0ecfe7b, from synthesis to the final databases. Its lane's whole run ended SIGNOFF PASS (29
passed), its top's SIGNOFF OPEN on the mutation bar alone (30 passed, 25 of 30 caught), and
every own check passed but `insertion-top` (exit 2). `make release` (23 min) then passed the
lane (30 passed) and failed the top on its mutation bar alone (31 passed). Release 1.3's first
record came
from a run of 08fdafe that stopped at the top's ECO stage on an output port among the
electrical violators and went on in the same folder on 1a4ea5c
(`runs/2026-12-26-spares-decap.rst`). There `make release` passed the lane and failed the top
on its mutation bar alone, `make antenna-strict` found the one net at 200.35, and
`make ring-reset-timing` passed at both corners and counted D10's rise of the lanes' ring reset
in 34 (slow) and 13 (fast) steps. The clean run gives the same databases, so these stand.

The flow repeats: synthesis drops the source paths from the netlist (`SYNTH_REPEATABLE_BUILD`),
so two checkouts in different folders give byte-identical netlists of both levels. The lanes of
the release runs of 08fdafe and 0ecfe7b, each from an empty build folder in a folder of its own
at 8 threads, are byte-identical from synthesis to the final database and netlist, but for the
global route's database (a few bytes in thread order, with the same routed result), and so is
a trial lane of e1717f5's flow built at six threads from a1b5cec's placement. The tops of the two
runs are byte-identical from synthesis to the final database as well, so release 1.3's
databases were also built in one piece from an empty build folder. The release runs of 1a4ea5c and 99e1d4d gave those databases again,
byte for byte, and the lane's metal-only stage of 99e1d4d the lane of a97953c. The metal-only
stage of the lane gave a byte-identical database at 4 and 8 threads. Earlier releases showed the
same (`runs/2026-12-26-spares-decap.rst`, `runs/2026-12-26-spine-cut.rst`).

Releases 1.3 (1a4ea5c), 1.2.2 (12d9ae2), 1.2.1 (9fe3923), 1.2 (a3f4a4c) and 1.1 (c55e8f6) stay
buildable from their commits: `git checkout 1a4ea5c` and `make signoff` build release 1.3. For
release 1.1, `git checkout c55e8f6` and `make signoff` build
release 1.0's base from its RTL and then the functional ECO of its top (`make top-eco-final`
there).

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
spine's RTL (a095c3e), and the top is built from it. The power change of release 1.2, the
clock and antenna fixes of releases 1.2.1 and 1.2.2 and the spares and decap of release 1.3
change no RTL. The hold latch on the lanes' ring reset (design review D10) is release 1.3.1's
metal-only ECO, with its RTL as `eco/lane_ring_hold.patch` on a copy of rtl/, which the top's
design names for the spine and the wrappers.

## Targets and results

Each figure names the run that made it. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and uncertainty, hold at the fast corner. The figures come from the release runs of
`make -j2 signoff NUM_CORES=8` on clean clones of 1a4ea5c and 99e1d4d with empty build folders
(`runs/2026-12-27-antenna-margin.rst`), except where the row names another run. "Own" means the
project's own check, run by that `make signoff` unless the row says otherwise. "Same" marks a
release 1.3.1 figure equal to release 1.3's.

| target | limit | release 1.3 (1a4ea5c) | release 1.3.1 (99e1d4d) | run |
|---|---|---|---|---|
| bench, 12 runs on the RTL | pass, 40 s each | pass | pass | sign-off `bench`, both levels |
| ring reset checker bound into the bench | pass | pass | pass; both bad inputs fail | own `ring-checks` (CI) |
| detection, buffer swap to `res_valid` | 1,024 cycles | 230 | 230 | bench `FIGURE detect_cycles` |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.63% and 99.31% | same | sign-off `coverage` |
| mutants, all modules | 26 of 30 | lane 27, top 25 (open) | lane 27, top 23 (open) | sign-off `mutants` |
| mutants, control logic | 14 of 20 | lane 16, top 17 | lane 16, top 17 | same runs |
| gate-level bench, synthesized and final netlists | pass | pass | pass | sign-off `gatesim` |
| equivalence, final netlist against synthesis | pass | pass | pass, the top against the fixed RTL's synthesis | sign-off `equiv` |
| frozen base layers, pins and outline against release 1.3 | unchanged | | 0 changes at both levels | sign-off `frozen` |
| ring reset across a ring update, timed netlist, slow and fast | whole image | pass, 541 steps at each corner; the lanes' ring reset rose while the synchronized one was low in 34 (slow) and 13 (fast) steps (D10) | pass, 541 steps at each corner, no such rise at either corner; D6 margin 10,082 and 8,527 ps | own `ring-reset-timing`, after the release run (release 1.3: after its first, on the same databases) |
| cells at synthesis | lane about 16,000 | lane 16,966 and 4 SRAMs; top 16,902 of its own | top 16,908 (the fixed RTL) | sign-off `size` |
| lane die area (RTL freeze goal) | 1,121,000 to 1,166,000 um² | 1,122,860 um² (931.2 x 1,205.82 um) | same | sign-off `goals` |
| block die area (RTL freeze goal) | at most 5,900,000 um² | 5,689,236 um² (2,283 x 2,492 um) | same | sign-off `goals` |
| full-load power of the top run, SRAMs and lanes included | at most 168.4 mW | 163.02 mW | 163.02 mW | sign-off `goals`, top run |
| setup, all modes | 0 ns | lane +0.053 ns, top +0.168 ns | lane +0.138 ns, top +0.170 ns | both runs |
| the lane's thinnest path of release 1.3 (`u_sram_a_odd` `A_DIN[45]`) | gain of 50 ps | +0.053 ns | +0.173 ns, a gain of 120 ps | sign-off's setup report of the lane |
| hold, all modes | 0 ns | lane +0.074 ns, top +0.043 ns | lane +0.075 ns, top +0.044 ns | both runs |
| flat timing across the hierarchy | 0 ns | setup +0.053 ns, hold +0.043 ns, pass | setup +0.138 ns, hold +0.044 ns, pass | own `flat-timing` |
| clock slew | 150 ps | lane 98.9 ps, top 76.6 ps | lane 98.8 ps, top 76.6 ps | sign-off `clocks` |
| data transition at every corner | 1.0 ns | top 0.918 ns worst; lane 0.50 ns (macro pins, their own 0.595 ns) | same | sign-off `electrical` |
| slew, capacitance, port buffers | kit limits | met at both levels | met | sign-off `electrical` |
| port budgets, constraints, crossings | pass | pass at both levels | pass | sign-off `sdc`, `crossings` |
| core insertion inside a lane | 2.7 ns | 2.459 ns (a spare flop; 2.238 ns without them) | 2.458 ns | own `insertion-lane` |
| SRAM clocks before the lane registers | 0.7 ns within 0.2 (plan) | 0.638 to 0.642 ns | 0.637 to 0.642 ns | same check |
| core insertion from the block pin | 5.1 ns | 3.560 ns (spine), 3.808 to 3.874 ns (through the lanes) | 3.557 ns, 3.805 to 3.871 ns | own `insertion-top` |
| spine's latest core register against the lanes' latest | 0 to 0.3 ns below (plan) | **0.313 ns below** (0.092 ns without the spare flops) | **0.315 ns below** | same check, open |
| sample insertion | 2.7 ns | 2.042 ns | 2.040 ns | same check |
| flops behind clock gates | 90% | lane 97.4%, spine 93.3%, block 96.4% | same | own `insertion-*` |
| lane utilization, routed, no fill or decap, spares counted | 54% within 1 | 54.48% | 54.48% | own `utilization-lane` |
| plain channels between lanes | at most 60 um | 59.64 um | same | own `utilization-top` |
| spare cells, share of the cell area and farthest register | about 2%, 150 um | lane 2.02%, 127.4 um; top 1.96%, 119.0 um | top 9 in use (the latch's two cells and seven diodes), all on the ECO's list | own `spares-*` |
| static IR drop at full load | lane 0.4%, top 1.2% | lane 0.068%; top 0.723% (lanes' current counted) | same | sign-off `ir` |
| IR drop of both levels at 1.25 times full load | 2% per rail | VDD 0.950%, VSS 0.956% | same | own `ir-split` |
| idle and detection standard-cell power against full load | 15% and 35% | idle 12.25%, detection 33.32% | same | own `power-ratios` |
| scan shift through every chain, and the test-mode exit order | pass | pass on both final netlists | pass | own `scan-shift-*` |
| no control output unknown after reset | pass | pass (Icarus, four-state) | pass | own `reset-x` |
| memory BIST from the ring, all 16 macros, on the final netlists | pass | pass | pass | own `bist-netlist` |
| DRC, LVS, antennas, routing | clean | clean at both levels | clean | both runs |
| antennas in the GDS, kit deck without diode credit | ratio 200 | **one net at 200.35** | no marker | own `antenna-strict` on the release run's GDS (release 1.3: its first) |

Power at the typical corner, from sign-off's power check on each workload of the bench (each lane
counted with its own run on the same workload; `runs/power_table.rst`, by `make power-table` on
release 1.3.1's run; release 1.3's differs by at most 0.004 mW):

| workload | top cells (mW) | 4 lanes' cells (mW) | all cells (mW) | release 1.2.2 (mW) | 16 SRAMs (mW) | against full load |
|---|---|---|---|---|---|---|
| full load (`workload`) | 23.16 | 127.73 | 150.89 | 150.09 | 12.12 | 100% |
| idle (`idle`) | 12.92 | 5.56 | 18.48 | 18.53 | 0.00 | 12.25% |
| detection (`detection`) | 33.74 | 16.54 | 50.28 | 50.12 | 3.46 | 33.32% |

The targets of release 1.3 hold the power of release 1.2: a full load of at most 156.3 mW and
idle and detection no higher than 19.47 and 50.69 mW. The decap leaks 19.6 uW in each lane and
13.3 uW in the spine, and the spares 0.13 uW at each level, in every workload (`make power-breakdown`
on release 1.3.1's runs).
The SRAM figures rest on the kit's SRAM Liberty at the typical corner and are estimates.

## Closed and open

**The block is not signed off.** The lane partition is: in the release runs of releases 1.3 and
1.3.1 its whole run ends SIGNOFF PASS (29 and 30 passed) and so does `signoff run --release`
(30 and 31 passed). The top's whole run ends SIGNOFF OPEN on its mutation bar alone, with
timing in every mode, DRC, LVS, antennas, crossings, power, `levels` and, in release 1.3.1,
`frozen` and `equiv` against the fixed RTL passing. `make signoff` ends with exit 2 in both,
on `insertion-top` alone among the own checks, and `make release` fails at the top for the
mutation bar. Release 1.3 is commit 1a4ea5c and release 1.3.1 commit 99e1d4d; release 1.2.2 is
commit 12d9ae2, release 1.2.1 commit 9fe3923, release 1.2 commit a3f4a4c, release 1.1 commit
c55e8f6 and release 1.0 commit 89b525f.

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

Open (the first two stand in `signoff/pending` with their figures, the rest in `runs/` and
`doc/`):

- The top's mutation bar over all modules: 23 of 30 against 26 in release 1.3.1 and 25 of 30 in
  release 1.3. None of release 1.3.1's seven survivors changes a port in a comparison with the
  unmutated RTL over random frames, resets and BIST runs: five change power or a buffer that is
  reloaded before it is read, one is a FIFO synchronizer bit whose equivalence proof release 1.3
  found and release 1.3.1's run does not, and one is the D10 latch's feedback, which only the
  timed ring reset run can tell apart (`runs/2026-12-27-antenna-margin.rst`). The testbench is
  locked for these releases.
- `insertion-top`: the spine's latest core register 0.313 ns (release 1.3) and 0.315 ns
  (release 1.3.1) below the lanes' latest, against the plan's 0 to 0.3 ns. The lanes' latest
  `clk_core` register is a spare flop on a clock buffer of its own, which sees no clock edge in
  `func` and `bist`, and the spine sits about 0.1 ns below the latest functional register. Three
  attempts at the clock tree stage missed: the spine one delay stage later (level with the
  functional registers, and -0.23 ns at global route), the spare flops' buffers moved in metal
  (later), and the lane's spare tree without its own buffers (151 ps of clock slew against 150)
  or on the free clock (no gain). The variant without own buffers, with a stronger driver for
  the far clusters, is the candidate for a next base.
- Release 1.3's strict antenna probe finds one net at 200.35 against 200. The base flow repairs
  with its 30% margin only on the global route, since `check_antennas` after detailed routing
  takes no margin, so 48 nets of the top end between 70% and 100% of their limit. A margin on the
  detailed routes needs a new base.
- The timed ring reset run shows no rise of the lanes' ring reset in release 1.3.1, but the
  latch leaves a window of about 0.17 ns (slow) where the lanes' reset can carry a runt pulse or
  the latch can go metastable (design review L5); the simulator cannot show it.
- The top's thinnest setup path, now +0.168 ns, and the lane's read-modify-write path, which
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
