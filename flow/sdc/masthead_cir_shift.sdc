# Top level, scan shift mode

# clocks
# The tester shifts every chain at 25 MHz on the three clock pins.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode opens every clock gate and hands the resets to the pins
set_case_analysis 1 [get_ports test_mode]

# scan port budget
# The tester's budget at the block pins, out of the 40 ns shift period.
set scan_budget 14.0

# sample budget
# The tester holds the samples in shift, so their budget counts from the mean
# arrival, as for every other port of this mode.
set sample_from_pin 0

source [file join [file dirname [info script]] masthead_cir_interface.sdc]
