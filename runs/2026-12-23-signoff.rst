Whole sign-off runs of the lane
===============================

``signoff run signoff/cir_lane.toml -j 4`` ran twice on the routed lane, each in about 30
minutes, most of it in the mutation check. The second run wrote the lane's row of
``runs/signoff.csv`` (``--record``).

First run
---------

The first run took the lane routed with the flow's nominal parasitics (run record *Lane clock
tree and routing*). It passed 24 checks (DRC, LVS, routing, antennas, grid, IR, equivalence,
gate-level simulation from random starts, coverage among them) and failed five::

    FAIL  crossings    3 of 5 items passed
        fail unlisted/func: 255 crossings with no [[crossing]] entry: ring_update (clk_ring) to
        u_code.u_update_sync.stage1 (clk_core), u_code.segment[9] (clk_ring) to u_code.pending[9]
    FAIL  electrical   24 of 28 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_sram_a_even.u_macro/A_DIN[29] 0.6001 ns
        fail port_buffers: 55 ports meet logic with no buffer or pad between
    FAIL  slack        46 of 54 items passed
        fail recovery/func/slow_1p08V_125C: -0.41242 ns, rst_core_n to u_bist.g_flag[0]...
        fail setup/func/slow_1p08V_125C: -0.99 ns, u_accumulate.request_load to u_sram_a_odd_gate
        fail output_setup/func/slow_1p08V_125C: -0.31025 ns, u_bist.bist_fail[0] to bist_fail[0]
    FAIL  mutants      0 of 2 items passed
    ERROR record       runs/signoff.csv has no row for cir_lane

The crossings were the ring segment's two crossings, which the configuration now lists (a
synchronizer for ``ring_update`` and a qualified copy of the segment into the pending code).
The timing misses had one cause in common: sign-off takes the extraction rules' capacitance
times 1.12 at the slow corner, and the flow had repaired against the nominal figure. The gate
enable path also wandered 7 ns between the column, the odd strip and the north zone, because
the gates' enable logic was held in no zone. The flow now scales its wire capacitance per
corner as sign-off does, holds each SRAM gate's enable cone with its pair, buffers every port,
removes repair's chains of rebuffer cells, and declares the cross-buffer macro paths false
(with an assertion of the rule in the accumulate unit).

Second run
----------

::

    FAIL  slack        52 of 54 items passed
        fail setup/func/slow_1p08V_125C: -0.70252 ns, u_read.request_buffer$_DFF_P_/Q to
        u_sram_b_even_gate.u_cell/GATE; 22 of 5561 endpoints miss, by 3.084 ns in all
        fail setup/bist/slow_1p08V_125C: (the same)
    FAIL  mutants      all 24 of 30 (bar 26), control 13 of 20 (bar 14)
    SIGNOFF FAIL cir_lane (not signed off): 26 passed; failed: mutants, slack

The four SRAM gate enables remain. The launching registers sit on the ungated branch, which the
tree delays by 18 buffers to 2.53 ns to match the gated branches, while each SRAM gate is
clocked at about 1.2 ns so that its macro clocks early. The enable path itself still carries
about 25 buffers from the read and accumulate units in the column to the gate in its strip. The
same-macro read-modify-write path is the next worst at -0.18 ns. Hold passes at +0.026 ns.

=====================================  ==================  ==================
figure                                 first run           second run
=====================================  ==================  ==================
checks passed / failed                 24 / 5              26 / 2
setup, slow corner                     -0.99 ns            -0.70 ns
hold, fast corner                      +0.031 ns           +0.026 ns
standard-cell area                     400,523 um²         403,626 um²
utilization                            60.25%              60.56%
power, workload run                    29.88 mW            30.14 mW
of which SRAMs                         1.15 mW             1.15 mW
static drop                            0.165%              0.079% (limit 0.4%)
DRC, LVS, antennas, routing            pass                pass
gate-level simulation                  pass                pass
coverage, lines / branches             100% / 97.6%        100% / 97.7%
mutants, all / control                 24 / 13             24 / 13
=====================================  ==================  ==================

The lane's mutation survivors are of the kinds that the top's draw left (runs record
*Mutation check of the top-level bench*): lost resets of registers that are written before
they are read, enables stuck on that only add clock edges or unused reads, the BIST compare
enable stuck off, which fault-free SRAM models cannot show, and a scan-mode gate input. One
arm of the correlator's chip decode (``2'b01``) is never taken by any case's code.
