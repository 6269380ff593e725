# Top level, constraints for placement and repair
# The functional clocks with scan_en and test_mode left free, so that shift
# and test paths are repaired with the functional ones.

# clocks
create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_sample -period 8.012 [get_ports clk_sample]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.226 [get_clocks clk_core]
set_clock_uncertainty -setup 0.241 [get_clocks clk_sample]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan port budget
set scan_budget 3.0

# sample budget from the forwarded clock pin
set sample_from_pin 1

source [file join [file dirname [info script]] masthead_cir_interface.sdc]

# test controls
# scan_en and test_mode are static in each mode and change only between shift
# and capture, so we bound them like asynchronous inputs.
# Named at the clock's source, so the bound runs from the pin itself.
set_input_delay -clock clk_core 0.0 [get_ports {scan_en test_mode}]
set_max_delay 7.518 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# no hold check on the static test controls
set_false_path -hold -from [get_ports {scan_en test_mode}]
