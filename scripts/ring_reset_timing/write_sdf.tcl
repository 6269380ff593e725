# One corner's delays of the whole block for the timed ring reset run

read_liberty $::env(CELL_LIBERTY)
read_liberty $::env(SRAM_LIBERTY)
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design masthead_cir

# port drivers and loads as in the interface constraints
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# The clocks only let slews propagate. No derate is set, so the file holds
# this corner's nominal delays.
create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_sample -period 8.012 [get_ports clk_sample]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
foreach lane {0 1 2 3} {
  read_spef -path u_lane$lane $::env(LANE_SPEF)
}
report_parasitic_annotation

# Clear arcs are off by default, and write_sdf then gives them zero delay.
# The run depends on them.
set sta_preset_clear_arcs_enabled 1

write_sdf -divider / -digits 4 $::env(SDF)
puts "SDF WRITTEN $::env(SDF)"

# Clock arrivals at a few registers from the launching edge, which the run
# compares with its own. The block's clock pin carries the drive cell's delay,
# as the SDF's interconnect from the pin does.
foreach pin $::env(ARRIVAL_PINS) {
  sta::redirect_string_begin
  report_checks -from [get_pins $pin] -path_delay $::env(PATH_DELAY) -format full_clock_expanded -digits 4
  set report [sta::redirect_string_end]
  set edge none
  set arrival none
  foreach line [split $report "\n"] {
    if {$edge eq "none" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \(rise edge\)} $line -> edge]} {
      continue
    }
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> time name] && $name eq $pin} {
      set arrival [expr {$time - $edge}]
      break
    }
  }
  puts "ARRIVAL $pin $arrival"
}

# The fall of the synchronized ring reset after rst_ring_n falls, through the
# clear arcs of the synchronizer, not its test mode bypass. RESET_PORT can name
# another reset pin, and RESET_THROUGH more flop outputs that the path must
# pass in order, where a reset crosses several stages with a bypass each.
set reset_port rst_ring_n
if {[info exists ::env(RESET_PORT)]} {
  set reset_port $::env(RESET_PORT)
}
set through [list -through [get_pins $::env(RESET_FLOP_PIN)]]
if {[info exists ::env(RESET_THROUGH)]} {
  foreach pin $::env(RESET_THROUGH) {
    lappend through -through [get_pins $pin]
  }
}
sta::redirect_string_begin
report_checks -unconstrained -path_delay $::env(PATH_DELAY) -from [get_ports $reset_port] \
  {*}$through -fall_through [get_pins $::env(RESET_PIN)] -digits 4
set report [sta::redirect_string_end]
set arrival none
foreach line [split $report "\n"] {
  if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+v\s+(\S+)\s+\(} $line -> time name] && $name eq $::env(RESET_PIN)} {
    set arrival $time
    break
  }
}
puts "RESET_ARRIVAL $::env(RESET_PIN) $arrival"
