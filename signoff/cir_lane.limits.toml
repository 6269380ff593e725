# Masthead-CIR lane partition (cir_lane), limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# planned about 16,000 cells; ceiling at twice that
cells = 32000

[timing]

# 133 MHz core clock, setup uncertainty 3%, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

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

# signals on Metal1 to Metal5
[routing]
top_layer = "Metal5"

# 2% per rail at 1.25 x full-load power, of which 0.5% in the lane;
# measured at full-load power, so 0.5 / 1.25
[limits]
ir_drop_pct = 0.4

# outline at RTL freeze: 54% utilization of the routed lane, cells 403,626 um2
# and macros 201,957 um2 over a core of about 1,121,000 um2, about 931 x 1,228 um
# with its edge rows; held within 2%
[[goal]]
figure = "die_area_um2"
min = 1121000
max = 1166000
