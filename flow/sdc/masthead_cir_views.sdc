# Top level, constraints for its timing views

# clocks
# The views carry the block's own delays only. Uncertainty, derates, drivers
# and loads come from the chip's constraints, so none is set here. Scan, test
# and BIST controls stay free, so the one view serves every mode.
create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_sample -period 8.012 [get_ports clk_sample]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
