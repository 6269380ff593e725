Lane rebuilt at the 54% outline
===============================

The lane was rebuilt from synthesis on the RTL with the core release stage and the copy strobe
(f7b3d57), in the outline that RTL freeze set for 54% utilization, 931.2 x 1,228.5 um. The
flow is that of a365a30. Every stage ran on 8 threads in the project's build folder.

Strips and enables
------------------

``pair_cells`` in ``flow/cir_lane/stack.tcl`` skipped every macro pin that was not of type
SIGNAL before it looked for the clock pins, and the database types ``A_CLK`` and
``A_BIST_CLK`` as CLOCK, so the SRAM gates' enable logic was never held in the strips. With
the clock branch first, the strips hold 1,154 and 1,168 cells (1,150 and 1,164 before), and no
SRAM gate enable is among the failing paths at any stage of this run. In the frozen lane those
enables were the worst paths at sign-off (-0.70 ns).

Rebuffer chains in the adders
-----------------------------

The first placement read -0.15 ns on the accumulate adders, and the path showed fourteen
``sg13g2_buf_1`` in a row between two XNOR gates of one adder::

    u_accumulate.write_data[95:72]\ALU_24_0_24_0_24_unused_CO_X_KOGGE_STONE/rebuffer9376/X (sg13g2_buf_1)
    ... 12 more ...
    u_accumulate.write_data[95:72]\ALU_24_0_24_0_24_unused_CO_X_KOGGE_STONE/rebuffer9363/X (sg13g2_buf_1)

The flow already removes such chains, but it matched names that begin with ``rebuffer``, and
inside a wrapped adder the resizer prefixes the adder's instance name. The first corrected run
removed the 26 chain buffers with ``remove_buffers``, which does not find a name with a slash
and then strips every buffer: the placement read WNS -23.02 ns and TNS -48,378 ns, and the
design area fell from 554,132 to 518,526 um². The chains are now removed through the database
(each buffer's loads move to its input net). Placement then read 0.00 ns with 26 buffers
removed.

Clock tree
----------

With ``CTS_BUF_DISTANCE`` at 100 um, the latest register's path went through nine buffers in
its unit gate's subtree, two for each level of the tree, about 0.12 ns each, while 100 um of
wire after a ``sg13g2_buf_16`` costs a few picoseconds. Two scratch runs of the clock tree
stage on the same placement, at 250 and 400 um, gave:

===============  ===============  ==================  ===================  ========
buffer distance  latest register  registers' mean     SRAM clocks early    WNS (ns)
===============  ===============  ==================  ===================  ========
100 um           2.538 ns         2.448 ns            0.56 to 0.62 ns      0.00
250 um           2.107 ns         2.036 ns            0.63 to 0.65 ns      0.00
400 um           2.107 ns         2.032 ns            0.63 to 0.65 ns      -0.03
===============  ===============  ==================  ===================  ========

The figures are the own insertion check on placement estimates with the slow corner's late
derate. The flow takes 250 um, and the lane's tree stage then read 2.154 ns.

Routing and the ECO
-------------------

Global routing overflowed nowhere, but its repair strung rebuffer chains into the adders
again (32 buffers) and read -0.61 ns. After detailed routing, the flow's extraction at
sign-off's corners read -0.38 ns (TNS -8.21 ns), hold +0.03 ns, on read-modify-write paths.

The lane's ECO stage (``flow/cir_lane/eco.tcl``) was tried three times on the routed lane:

#. ``repair_timing`` with sizing, pin swaps and buffering crashed at its first move::

       Signal 11 received
        2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
        3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)

#. The chain buffers removed first, then sizing and pin swaps only: the first resize crashed::

        2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
        4# odb::dbInst::swapMaster(odb::dbMaster*)

#. The chain buffers removed and the four nets that they joined routed again, with no
   resizer: WNS -0.32 ns, TNS -6.80 ns, hold +0.03 ns, no antenna violation, design area
   607,268 um² (53.97% of the core with the macros).

=====================  ========  =========  ======  =============
stage                  WNS (ns)  TNS (ns)   hold    area (um²)
=====================  ========  =========  ======  =============
placement              0.00      0.00                554,014
clock tree             -0.03     -0.08      +0.08   600,092
global route           -0.61     -12.64     +0.08   607,493
detailed route         -0.38     -8.21      +0.03   607,504
ECO                    -0.32     -6.80      +0.03   607,268
=====================  ========  =========  ======  =============

The remaining worst path still holds short rebuffer runs (three in a row, under the chain
rule's four) and single-size ``o21ai_1`` and ``xnor2_1`` cells that drive the macro pin with
slews of 0.29 to 0.39 ns. Two fixes follow from it and are not yet made: global-route repair
without buffering moves, so that no chain is strung after placement, and sizing of the adders'
last stages, which the resizer cannot do on the routed lane.

Sign-off
--------

The first whole run (``signoff run signoff/cir_lane.toml``, working tree of 100f3d7) passed 25
checks and ended FAIL. Its slack matched the flow's ECO report to the picosecond::

    OPEN  slack  setup/func/slow_1p08V_125C: -0.32439 ns (at least 0), u_sram_a_even.u_macro/A_DOUT[26]
                 to u_sram_a_even.u_macro/A_DIN[40]; 48 of 5555 endpoints miss, by 6.797 ns in all
    FAIL  drc    rule/NW.b: 1361 of '5.1.NW.b : Min. NWell space or notch (same net) ...'
                 rule/pSD.b: 93 of 'Min. pSD space or notch ...'
    FAIL  electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst
                 u_sram_a_odd.u_macro/A_DOUT[15] 69.37 fF (at most 64)
    FAIL  mutants  all: 24 of 30 caught; pending/control: nothing fails under the pending row

The DRC markers sat at gaps of one and two sites between cells: the final lane held no fill
cell, while the routed lane before the ECO held 46,037. The ECO's second ``filler_placement``,
after its global route, had placed none. The ECO now fills the rows after routing and stops if
no fill cell is placed (0226b83). The capacitance miss is the wiring of one macro output to four
loads, one of them a repair buffer 168 um away in the column, and was already in the routed lane;
it stays open. The control-logic mutants now meet their bar (the bench's new port tests), so
that row went. The record check failed against the frozen lane's figures, as the outline and
RTL moved them, so the second run is made with ``--record``.

The second whole run (``signoff run signoff/cir_lane.toml --record``, working tree of 25f8024)
on the refilled lane ended OPEN, with 26 checks passed and three open on their pending rows::

    OPEN  slack       setup -0.32439 ns in func and bist, 48 of 5555 endpoints
    OPEN  electrical  u_sram_a_odd.u_macro/A_DOUT[15] 69.37 fF (at most 64)
    OPEN  mutants     all: 24 of 30 caught (bar 26); control met
    PASS  drc, lvs, antenna, routing, ir, power, clocks, gatesim, equiv, rtl, crossings, goals
    SIGNOFF OPEN cir_lane (not signed off): 26 passed; open: mutants, slack, electrical

Its figures are in ``runs/signoff.csv``: hold +0.035 ns, power 40.53 mW at full load, cell area
405,310 um², die 1,143,979 um². The project's own checks on it: insertion 2.310 ns against
2.7 ns with this run's slow-corner parasitics and the late derate (2.716 ns on the frozen lane),
the SRAM clocks 0.59 to 0.60 ns before the registers' mean of 2.008 ns, 97.4% of the flops
behind gates, and utilization 53.97%.

=================  ================  =================
figure             frozen lane       rebuilt lane
=================  ================  =================
outline            880 x 1,160 um    931.2 x 1,228.5 um
utilization        60.56%            53.97%
setup (sign-off)   -0.70 ns          -0.324 ns
hold (sign-off)    +0.026 ns         +0.035 ns
insertion          2.716 ns          2.310 ns
power, full load   41.95 mW          40.53 mW
=================  ================  =================

Not run on the rebuilt lane: the top on its views (its clock-tree stage was stopped, see the
runs table), flat timing, and the scan shift and reset simulations of the block.
