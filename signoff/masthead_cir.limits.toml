# Masthead-CIR top level (masthead_cir), limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# planned about 11,000 cells of its own; ceiling at twice that
cells = 22000

[timing]

# 133 MHz core clock, setup uncertainty 3%, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

# 124.8 MHz sample clock from the RF front end
[[timing.clock]]
name = "clk_sample"
modes = ["func", "bist"]
period_ns = 8.012
uncertainty_ns = [0.05, 0.241]

# 25 MHz ring clock
[[timing.clock]]
name = "clk_ring"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# samples, 3.6 ns; the front end forwards its clock with the data,
# so the budget counts from the clock pin
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.6]
against = "pin"

# packet-sync strobes and drift steps, 3.8 ns
[[timing.port]]
name = "sync_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.8]

# result link, 3.0 ns, its ready input held to the same budget
[[timing.port]]
name = "res_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# register ring, 14 ns in and out
[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

# signals on Metal1 to Metal5
[routing]
top_layer = "Metal5"

# 2% per rail at 1.25 x full-load power, of which 1.5% at the top;
# measured at full-load power, so 1.5 / 1.25
[limits]
ir_drop_pct = 1.2

# detection of a 508-tap CIR within 1,024 core cycles
[[goal]]
figure = "bench_detect_cycles"
max = 1024

# outline at RTL freeze: four lanes at their 54% outline, the spine, one channel
# of 60 um and the margins, about 2,283 x 2,537 um
[[goal]]
figure = "die_area_um2"
max = 5900000
