# Early clocks for the SRAMs, by moving each macro's gate up the built tree

proc clock_arrival_ns {pin_name} {
  # brings arrivals up to date after an edit
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_core slow] * 1e9}]
}

proc move_macro_gate {unit target} {
  set block [ord::get_db_block]
  set gate [$block findInst ${unit}_gate.u_cell]
  set clock_pin [$gate findITerm CLK]
  set below [expr {[clock_arrival_ns $unit.u_macro/A_CLK] - [clock_arrival_ns ${unit}_gate.u_cell/CLK]}]
  set best {}
  set net [$clock_pin getNet]
  # Only nets that a buffer drives are taken. The root gate is a
  # sg13g2_slgcp_1, too weak for the long net to the macro gates.
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    if {![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
    set arrival [clock_arrival_ns [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set error [expr {abs($arrival + $below - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $arrival] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lassign $best error net arrival
  set old [$clock_pin getNet]
  if {$net ne $old} {
    $clock_pin disconnect
    $clock_pin connect $net
    remove_idle_branch $old
  }
  utl::info FLW 70 [format "%s clock gate on %s, macro clock %.2f ns for %.2f" $unit [$net getName] [expr {$arrival + $below}] $target]
  if {$error > 0.1} { utl::warn FLW 71 [format "%s macro clock misses its aim by %.2f ns" $unit $error] }
}

# the buffers that fed only the moved gate, from the gate back up the tree
proc remove_idle_branch {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}
