# Masthead-CIR top level
include = "signoff/masthead_cir.limits.toml"
design = "design.json"
patience = 4

# The routed lane's views (CI's early run places the top on the placed lane's
# abstract instead), and the power check's run, which -D workload=test=idle
# or test=detection replaces for the project's power ratios.
[vars]
lane_views = "build/cir_lane/views"
workload = "test=workload"

[files]
synth = "build/masthead_cir/synth/1_synth.v"
odb = "build/masthead_cir/final/6_final.odb"
gds = "build/masthead_cir/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/masthead_cir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/masthead_cir_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/masthead_cir_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "cir_lane"
lef = "$lane_views/cir_lane.lef"
gds = "build/cir_lane/final/6_final.gds"
lib = { slow = "$lane_views/cir_lane_slow.lib", typical = "$lane_views/cir_lane_typ.lib", fast = "$lane_views/cir_lane_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sample_n", "rst_ring_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, released through two-flop synchronizers in each domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# review R7: a corrupted macro must fail BIST as seen through the ring readback
[[fault]]
patch = "tests/faults/bist_macro_data.patch"
fails = "bench:run/test=bist"

# scan ports: quiet in func and bist, where the lanes' views keep their scan
# arcs, and the tester's 14 ns in shift
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

# every port: the kit's buf_4 drives it and 20 fF loads it; in shift the
# functional ports are held by the tester and timed at least at the result
# link's budget
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[power]
workload = "$workload"
