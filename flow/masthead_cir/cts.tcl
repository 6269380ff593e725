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
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# long clock leaves
# The builder can hang registers far apart on one leaf (one FIFO entry's
# gated leaf spanned 120 x 933 um, and its clock slew at the typical corner
# read 195 ps against 150). Each leaf wider than CLOCK_LEAF_SPAN is cut in
# two halves along its longer side. Each half gets a buffer like the leaf's
# driver at its centre, and the two take the driver's place on its input
# net, so the registers keep the depth that the builder balanced.
set block [ord::get_db_block]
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
