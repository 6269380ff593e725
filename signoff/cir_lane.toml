# Masthead-CIR lane partition
include = "signoff/cir_lane.limits.toml"
design = "designs/cir_lane.json"
# No patience: its mutation proofs end in time except the lost reset of u_code.code, which
# patience = 4 left undecided too (the mutants check then took 842 s on four threads).

# The power check's run. The idle and detection runs are given with
# -D workload=test=idle or test=detection, for the project's power ratios.
[vars]
workload = "test=workload"

# Release 1.3.1: the metal-only ECO of release 1.3's routed lane
[files]
synth = "build/cir_lane/synth/1_synth.v"
odb = "build/cir_lane_eco/final/6_final.odb"
gds = "build/cir_lane_eco/final/6_final.gds"

# Release 1.3's routed lane, which make rebuilds from rtl/ and the flow
[frozen]
start = "build/cir_lane/final/6_final.odb"
keep = ["base_layers", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["flow/sdc/cir_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cir_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/cir_lane_bist.sdc"]

# The project's own model of the macro, written from its datasheet, with cell faults that
# a plusarg plants for the BIST run. Without one it is fault-free and matches the kit's model
# (make sram-model).
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
reason = "the spine releases both resets from its own two-flop synchronizers, so at the lane's pins they are already synchronous to their clocks; the bound is the SDC's set_max_delay"

# The strobe's synchronizer sits in the spine, outside this level, so the
# structure can only be checked at the top.
[[crossing]]
scheme = "other"
from = ["u_code.segment"]
to = ["u_code.pending"]
reason = "the pending code copies the ring segment through a gate that the spine's copy strobe opens, two core cycles after the spine has synchronized the update, while the ring stands still"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Lane port budgets, derived in the specification (Levels, lane port budgets):
# every core interface is registered on both sides, and the spine gets 4.0 ns
# of the 7.292 ns left after uncertainty.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# the block's ring budget on the ring clock
[[timing.port]]
name = "ring_in"
input_ns = [0.0, 14.0]

[[timing.port]]
name = "ring_shift"
input_ns = [0.0, 14.0]

[[timing.port]]
name = "ring_out"
output_ns = [0.0, 14.0]

# scan shift: the tester's 12 ns at the block pins and up to 4 ns of wire
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[power]
workload = "$workload"

# the phase that each power run measures, as the run prints it
from_ns = "power_from_ns"
to_ns = "power_to_ns"
