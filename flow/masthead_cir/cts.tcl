# Top clock trees: the lanes' clock pins with the insertion their views give,
# the spine's registers and gates, then timing repair
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
load_stage placed
read_constraints

# clock trees
# IHP's Liberty limits fanout to 8 on clock nets too. The lanes' views carry
# their own insertion as clock-tree paths, so the tree reaches each lane's pin
# that much before the spine's registers.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets

# spine clock lead
# The builder aims the spine's registers at the lanes' pins plus the insertion
# in the lanes' views, and the spine's own spread then took its latest register
# 0.12 ns past the lanes' latest, where the plan keeps it up to 0.3 ns below.
# Every path to a spine register therefore loses SPINE_CLOCK_CUT delay buffer
# stages below its last branch point shared with a lane, which moves the
# spine's registers together and leaves the lanes alone.
set block [ord::get_db_block]
set ::lane_nets {}
proc reaches_lane {net} {
  if {[dict exists $::lane_nets [$net getName]]} { return [dict get $::lane_nets [$net getName]] }
  set found 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} { set found 1; break }
    set output [clock_output $inst]
    if {$output ne "" && [reaches_lane $output]} { set found 1; break }
  }
  dict set ::lane_nets [$net getName] $found
  return $found
}
proc clock_output {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} { return "" }
  return [$output getNet]
}
proc is_delay_buffer {inst} { string match delaybuf_* [$inst getName] }
proc is_dummy_load {inst} { string match clkload* [$inst getName] }

# fewest delay buffers on any path from an instance down to a register
set ::depths {}
proc delay_depth {inst} {
  if {[dict exists $::depths [$inst getName]]} { return [dict get $::depths [$inst getName]] }
  set output [clock_output $inst]
  set depth 0
  if {$output ne ""} {
    set depth ""
    foreach term [$output getITerms] {
      if {![$term isInputSignal] || [is_dummy_load [$term getInst]]} continue
      set below [delay_depth [$term getInst]]
      if {$depth eq "" || $below < $depth} { set depth $below }
    }
    if {$depth eq ""} { set depth 0 }
  }
  incr depth [is_delay_buffer $inst]
  dict set ::depths [$inst getName] $depth
  return $depth
}

# Walk the part of the tree that reaches a lane. Each spine branch that hangs
# on it owes the whole cut. Where the branch holds fewer delay buffers than
# that on some path, it is moved up the shared chain of delay buffers above
# by the difference, and the rest is cut from its own chains.
set cut $::env(SPINE_CLOCK_CUT)
set branches {}
set lost 0
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] || [is_dummy_load $inst]} continue
    set output [clock_output $inst]
    if {$output eq ""} {
      incr lost
    } elseif {[reaches_lane $output]} {
      lappend queue $output
    } else {
      lappend branches $term
    }
  }
}
set raised 0
set cuts {}
foreach term $branches {
  set inst [$term getInst]
  set owed [expr {min($cut, [delay_depth $inst])}]
  set steps [expr {$cut - $owed}]
  if {$steps > 0} {
    set tap [$term getNet]
    for {set step 0} {$step < $steps} {incr step} {
      set driver [$tap getFirstOutput]
      if {$driver eq "NULL" || ![is_delay_buffer [$driver getInst]]} break
      set tap [[[$driver getInst] findITerm A] getNet]
    }
    if {$step < $steps} {
      utl::error FLW 73 "the spine branch at [$inst getName] has $owed delay buffers below it and [expr {$step}] in the shared chain above, not $cut"
    }
    $term disconnect
    $term connect $tap
    incr raised
  }

  # cut the rest from the branch's own chains, path by path
  set pending [list [list $term $owed]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry load owed
    if {$owed == 0} continue
    set head [$load getInst]
    if {[is_dummy_load $head]} continue
    if {![is_delay_buffer $head]} {
      set output [clock_output $head]
      if {$output eq ""} { utl::error FLW 74 "[$head getName] keeps $owed delay buffers that its path does not hold" }
      foreach next [$output getITerms] { if {[$next isInputSignal]} { lappend pending [list $next $owed] } }
      continue
    }
    set chain [list $head]
    while 1 {
      set loads [lmap next [[clock_output [lindex $chain end]] getITerms] { if {![$next isInputSignal]} continue; set next }]
      if {[llength $loads] != 1 || ![is_delay_buffer [[lindex $loads 0] getInst]]} break
      lappend chain [[lindex $loads 0] getInst]
    }
    set count [expr {min($owed, [llength $chain])}]
    lappend cuts [list $chain $count]
    foreach next [[clock_output [lindex $chain end]] getITerms] {
      if {[$next isInputSignal]} { lappend pending [list $next [expr {$owed - $count}]] }
    }
  }
}
if {$lost} { utl::error FLW 75 "$lost clock sinks hang on the part of the tree shared with the lanes" }

# Within a chain the cut takes the run of buffers whose neighbours stand
# closest, so that the wire that replaces them is short.
set removed 0
foreach entry $cuts {
  lassign $entry chain count
  set first 0
  if {$count < [llength $chain]} {
    set best ""
    for {set index 0} {$index + $count < [llength $chain]} {incr index} {
      set driver [[[[lindex $chain $index] findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] x1 y1
      lassign [[lindex $chain [expr {$index + $count}]] getLocation] x2 y2
      set span [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
      if {$best eq "" || $span < $best} {
        set best $span
        set first $index
      }
    }
  }
  set run [lrange $chain $first [expr {$first + $count - 1}]]
  set input [[[lindex $run 0] findITerm A] getNet]
  set output [clock_output [lindex $run end]]
  foreach term [$output getITerms] {
    if {![$term isInputSignal]} continue
    $term disconnect
    $term connect $input
  }
  set nets [lmap buffer $run { clock_output $buffer }]
  foreach buffer $run { odb::dbInst_destroy $buffer }
  foreach net $nets { odb::dbNet_destroy $net }
  incr removed $count
}
utl::info FLW 72 "spine clock paths lose $cut delay buffer stages each: [llength $branches] branches, $raised of them moved up the shared chain, $removed buffers removed"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# long clock leaves
# The builder can hang registers far apart on one leaf (one FIFO entry's
# gated leaf spanned 120 x 933 um, and its clock slew at the typical corner
# read 195 ps against 150). Each leaf wider than CLOCK_LEAF_SPAN is cut in
# two halves along its longer side. Each half gets a buffer like the leaf's
# driver at its centre, and the two take the driver's place on its input
# net, so the registers keep the depth that the builder balanced.
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {![regexp {^sg13g2_buf_} [$master getName]]} continue
  # Registers and the tree's dummy loads only: a rotator input leaf of five
  # registers and one dummy inverter spanned 328 x 352 um and was left whole.
  set registers 0
  set others 0
  foreach term [$net getITerms] {
    if {$term eq $driver} continue
    if {[[$term getMTerm] getName] eq "CLK"} {
      incr registers
    } elseif {![string match clkload* [[$term getInst] getName]]} {
      incr others
    }
  }
  if {$registers < 4 || $others} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $span_limit} { lappend leaves $net }
}
set split 0
set deeper 0
foreach net $leaves {
  set driver [$net getFirstOutput]
  set master [[$driver getInst] getMaster]
  set input [[[$driver getInst] findITerm A] getNet]
  # A parent net at the fanout limit keeps the driver, and the halves then
  # sit one buffer deeper, which the insertion check sees.
  set replace [expr {[llength [$input getITerms]] <= $::env(CTS_CLUSTER_SIZE)}]
  if {!$replace} { incr deeper }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] > [$box dy] ? 0 : 1}]
  set sinks [lmap term [$net getITerms] { if {$term eq $driver} continue; set term }]
  set sinks [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] [expr {$axis + 1}]] - [lindex [$b getAvgXY] [expr {$axis + 1}]]}
  }} $axis] $sinks]
  set half [expr {[llength $sinks] / 2}]
  foreach part [list [lrange $sinks 0 $half-1] [lrange $sinks $half end]] {
    incr split
    set buffer [odb::dbInst_create $block $master clock_leaf_$split]
    set leaf [odb::dbNet_create $block clock_leaf_net_$split]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [expr {$replace ? $input : $net}]
    [$buffer findITerm X] connect $leaf
    set x 0
    set y 0
    foreach term $part {
      lassign [$term getAvgXY] found term_x term_y
      set x [expr {$x + $term_x}]
      set y [expr {$y + $term_y}]
      $term disconnect
      $term connect $leaf
    }
    $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $buffer setPlacementStatus PLACED
  }
  if {$replace} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 44 "[llength $leaves] clock leaves wider than $::env(CLOCK_LEAF_SPAN) um split in two, $deeper of them one buffer deeper"
global_connect
detailed_placement
estimate_parasitics -placement

# constraints on the built tree
# The port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
clear_rebuffer_chains placement
check_placement -verbose
global_connect

# checks
estimate_parasitics -placement
check_constrained
check_macros {R0 MY MX R180}
check_supplies

# reports at both corners
file mkdir $::env(BUILD_DIR)/reports
utl::teeFileBegin $::env(BUILD_DIR)/reports/cts.rpt
report_tns
report_wns
report_worst_slack -min
report_clock_skew
report_clock_latency -include_internal_latency
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -group_path_count 10 -format end
report_design_area
utl::teeFileEnd

save_stage cts
