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
# Every path to a spine register therefore loses SPINE_CLOCK_CUT of the delay
# buffers that the builder put below its last branch point shared with a
# lane, which moves the spine's registers together and leaves the lanes alone.
set block [ord::get_db_block]
set ::lane_nets {}
proc reaches_lane {net} {
  if {[dict exists $::lane_nets [$net getName]]} { return [dict get $::lane_nets [$net getName]] }
  set found 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} { set found 1; break }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {[reaches_lane [$output getNet]]} { set found 1; break }
  }
  dict set ::lane_nets [$net getName] $found
  return $found
}
proc single_load {net} {
  set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
  expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}
}

# Each queue entry is a clock net and the cut still owed on the paths below
# it. A chain of delay buffers owes nothing while a lane hangs below it.
set cut $::env(SPINE_CLOCK_CUT)
set cuts {}
set owing 0
set queue [list [list [[$block findBTerm clk_core] getNet] $cut]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net owed
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set output [$inst getFirstOutput]
    if {[[$inst getMaster] isBlock]} continue
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      if {$owed > 0} { incr owing }
      continue
    }
    if {![string match delaybuf_* [$inst getName]]} {
      lappend queue [list [$output getNet] $owed]
      continue
    }
    set chain [list $inst]
    while 1 {
      set next [single_load [[[lindex $chain end] getFirstOutput] getNet]]
      if {$next eq "" || ![string match delaybuf_* [$next getName]]} break
      lappend chain $next
    }
    set end [[[lindex $chain end] getFirstOutput] getNet]
    if {$owed == $cut && [reaches_lane $end]} {
      lappend queue [list $end $owed]
      continue
    }
    set count [expr {min($owed, [llength $chain])}]
    if {$count > 0} { lappend cuts [list $chain $count] }
    if {$owed > $count} { lappend queue [list $end [expr {$owed - $count}]] }
  }
}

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
  set input [[[lindex $chain $first] findITerm A] getNet]
  set output [[[lindex $chain [expr {$first + $count - 1}]] getFirstOutput] getNet]
  foreach term [$output getITerms] {
    if {![$term isInputSignal]} continue
    $term disconnect
    $term connect $input
  }
  foreach buffer [lrange $chain $first [expr {$first + $count - 1}]] {
    set net [[$buffer getFirstOutput] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
  incr removed $count
}
utl::info FLW 72 "spine clock paths lose $cut delay buffers each, $removed in [llength $cuts] chains"
if {$owing} { utl::warn FLW 73 "$owing spine clock sinks keep some of the $cut delay buffers, for want of them on their paths" }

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
