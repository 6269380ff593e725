# Masthead-CIR top level
include = "signoff/masthead_cir.limits.toml"
design = "design.json"
# The tools' time-outs at this size. For the mutation proofs of survivors 5, 14, 17, 21 and
# 27, left undecided when they stop, 16 was tried: the mutants check took 1,054 s on four
# threads and each proof still stopped at 26 s of CPU undecided, as at 4, so 4 stays.
patience = 4

# The routed lane's views (CI's early run places the top on the placed lane's
# abstract instead), and the power check's run, which -D workload=test=idle
# or test=detection replaces for the project's power ratios.
[vars]
lane_views = "build/cir_lane_eco/views"
workload = "test=workload"

# The metal-only stage on the top after its ECO stage, compared with the
# synthesis of the fixed RTL
[files]
synth = "build/masthead_cir_eco/synth/1_synth.v"
odb = "build/masthead_cir_eco/final/6_final.odb"
gds = "build/masthead_cir_eco/final/6_final.gds"

# The top after its ECO stage, which make rebuilds from rtl/ and the flow
[frozen]
start = "build/masthead_cir/final/6_final.odb"
keep = ["base_layers", "pins", "outline"]

# Full-load power, a tenth below release 1.1's 173.64 mW of standard cells in
# the block (156.3 mW), with the 16 SRAMs' 12.12 mW that this figure also counts
[[goal]]
figure = "power_mw"
max = 168.4

[[mode]]
name = "func"
sdc = ["flow/sdc/masthead_cir_func.sdc", "flow/masthead_cir/eco_ring_hold.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/masthead_cir_shift.sdc", "flow/masthead_cir/eco_ring_hold.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/masthead_cir_bist.sdc", "flow/masthead_cir/eco_ring_hold.sdc"]

# The project's own model of the macro, written from its datasheet, with cell faults that
# a plusarg plants for the BIST run. Without one it is fault-free and matches the kit's model
# (make sram-model).
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "cir_lane"
lef = "$lane_views/cir_lane.lef"
gds = "build/cir_lane_eco/final/6_final.gds"
lib = { slow = "$lane_views/cir_lane_slow.lib", typical = "$lane_views/cir_lane_typ.lib", fast = "$lane_views/cir_lane_fast.lib" }

# The core sees the sample reset through a plain synchronizer, so that its view asserts at a
# core edge. It comes before the reset entry of the same source, which would otherwise take it.
[[crossing]]
scheme = "synchroniser"
from = ["rst_sample_n"]
to = ["u_spine.u_sample_seen_sync.stage1"]
modes = ["func", "bist"]
reason = "the sample reset pin, low for at least 200 ns, enters a two-flop cir_sync on the core clock whose output clears the FIFO read side and stops its pops at one core edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sample_n", "rst_ring_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, released through two-flop synchronizers in each domain"

# Only a netlist without scan chains is searched in shift: the final one only
# shifts its chains there.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sample_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test mode every reset synchronizer passes its pin straight to the flops and to the lanes, so the tester controls each reset directly"

# sample FIFO pointers, overrun flag and status ready toggle
# Gray bit 4 equals binary bit 4, so synthesis keeps only the binary flop.
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_fifo.write_gray", "u_spine.u_fifo.write_binary[4]", "u_spine.u_fifo.read_gray", "u_spine.u_fifo.read_binary[4]", "u_spine.u_fifo.overrun_toggle", "u_spine.u_ring.ready_toggle"]
reason = "registered Gray pointers and one-bit toggles, each changing at most one bit per source cycle, enter two-flop cir_sync synchronizers in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_fifo.g_entry[*].stored"]
to = ["u_spine.u_fifo.read_i", "u_spine.u_fifo.read_q"]
reason = "an entry is written on the sample edge that advances the write pointer and is read only after that pointer has passed its synchronizer, and it is not rewritten until the read pointer has crossed back"

# ring shadow loads and status capture
[[crossing]]
scheme = "synchroniser"
from = ["ring_update"]
to = ["u_spine.u_ring.u_update_sync.stage1"]
reason = "the host's update level, held for at least one ring cycle, enters the spine segment's two-flop synchronizer on the core clock"

# The copy is gated by the synchronized ring_update, but the SDC bounds that pin
# as an asynchronous input and not on clk_ring, so the check cannot take its
# synchronizer as one out of the ring domain.
[[crossing]]
scheme = "other"
from = ["u_spine.u_ring.segment"]
to = ["u_spine.u_ring.pending"]
reason = "the pending configuration copies the ring segment through a gate that the synchronized update opens two core cycles after the strobe, while the host keeps the ring still"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ring.snapshot"]
to = ["u_spine.u_ring.segment"]
reason = "the ring loads the status snapshot only when the synchronized ready toggle changes, and the core takes the snapshot on the same edge that launches the toggle and holds it until the next update"

# The copy check samples the ring domain's released reset on the core clock. It comes
# before the reset entry of the same source, which would otherwise take it.
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ring_reset.stage2"]
to = ["u_spine.u_ring.u_live_sync.stage1"]
reason = "the ring reset level, low for at least 200 ns, enters a two-flop cir_sync on the core clock whose output decides whether an update stands"

# The core sees the ring reset through the ring domain's own synchronizer, so
# that it releases only after the ring segments have left the reset.
[[crossing]]
scheme = "reset"
from = ["u_spine.u_ring_reset.stage2"]
reason = "the ring domain's released reset asserts the core-side two-flop reset synchronizer at once and is released through it on the core clock"

# The lanes' ring flops take rst_ring_n as their asynchronous reset. Its
# release comes from the spine's ring reset synchronizer on clk_ring, since
# the copy hold rises on an update that the core takes while the ring reset
# is high. Synthesis names the hold's flop (copy_hold in the RTL) after the
# output that it drives, lane_copy_pending.
[[crossing]]
scheme = "other"
from = ["u_spine.u_ring.lane_copy_pending"]
to = ["u_lane*.rst_ring_n"]
reason = "the copy hold, one core register, delays the assertion of the lanes' ring reset from the edge that takes an update until one cycle after the lanes' copy; a latch after it lets the lanes' ring reset rise only with the spine's ring reset synchronizer on clk_ring, so the reset is asserted asynchronously and released on clk_ring, and a ring reset that the copy check sees drops the update in every segment"

# The lanes' ring reset passes a latch of two cells (design review D10), cut
# for timing at the a21oi's feedback input by eco_ring_hold.sdc.
[[allow]]
what = "loop"
names = ["lane_rst_ring_n"]
reason = "the hold latch on the lanes' ring reset is an a21oi and an inverter in a loop, so that the reset rises only with the synchronized ring reset"

# Rounding to four bits adds half a step and drops the two lowest bits, so
# the lowest bit of each 6-bit sample never reaches the result.
[[allow]]
what = "unread_input"
names = ["smp_i[0]", "smp_i[6]", "smp_i[12]", "smp_i[18]", "smp_q[0]", "smp_q[6]", "smp_q[12]", "smp_q[18]"]
reason = "rounding a 6-bit sample to 4 bits adds 2 and drops bits 1 and 0, and adding 2 never carries out of bit 0, so bit 0 of each phase cannot change the requantized sample"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# review R7: a corrupted macro must fail BIST as seen through the ring readback. The run's name
# is its plusargs with colons as underscores, cut at 100 characters.
[[fault]]
patch = "tests/faults/bist_macro_data.patch"
fails = "bench:run/test=bist,sram_fault0=0_a_even_sa1_5_60,sram_fault1=1_b_even_cf_fall1_63_50_0,sram_fault2=2_a_odd_cf"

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

# the phase that each power run measures, as the run prints it
from_ns = "power_from_ns"
to_ns = "power_to_ns"
