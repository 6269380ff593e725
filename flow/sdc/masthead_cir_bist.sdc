# Top level, memory BIST mode

# clocks
create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_sample -period 8.012 [get_ports clk_sample]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.226 [get_clocks clk_core]
set_clock_uncertainty -setup 0.241 [get_clocks clk_sample]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# scan shift off while the march runs
set_case_analysis 0 [get_ports scan_en]
# test mode off, so the clock gates follow their enables and the reset
# synchronizers drive the flops
set_case_analysis 0 [get_ports test_mode]
# The macros' BIST select pins exist only in the flat netlist of the whole
# block. With the lanes timed by their views the select lies inside the view,
# where the lane's own constraints hold it, and nothing is set here.
set bist_select [get_pins -quiet u_lane*/u_sram_*.u_macro/A_BIST_EN]
if {[llength $bist_select]} {
  # the march drives the macros through their BIST port
  set_case_analysis 1 $bist_select
}

# scan port budget
# The scan pins carry no data in this mode, but the lane views keep their scan
# arcs, so they are timed at the result link's budget.
set scan_budget 3.0

# sample budget from the forwarded clock pin
set sample_from_pin 1

source [file join [file dirname [info script]] masthead_cir_interface.sdc]
