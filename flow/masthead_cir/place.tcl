# Top placement: spine logic, scan chains, repair, legalization and timing
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
load_stage pdn
read_constraints

# port buffers
# Every port that switches gets its own buffer beside the pin, which then
# drives the long wire through the channel or margin.
buffer_ports -inputs -outputs

# global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -keep_resize_below_overflow 0

# spine scan chains
# The lanes' chains are complete inside the lanes and pass the top port to port.
stitch_scan_chains $::env(SCAN_CHAIN_CLOCKS) $::env(SCAN_MAX_LENGTH) $::env(SCAN_FIRST_CHAIN) $::env(SCAN_FIRST_STAGES)

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# legalization
# Legalizing the repaired netlist moves cells in the packed spine, so timing
# is repaired once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement

# rebuffer chains
# The buffers of every run of at least $shortest rebuffer cells, each driving
# the next alone
proc rebuffer_chains {shortest} {
  set block [ord::get_db_block]
  set next [dict create]
  set fed {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads [lmap term [[[$inst findITerm X] getNet] getITerms] { if {[$term isOutputSignal]} continue; set term }]
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    if {![string match rebuffer* [$load getName]]} continue
    dict set next [$inst getName] [$load getName]
    lappend fed [$load getName]
  }
  set names {}
  foreach head [dict keys $next] {
    if {$head in $fed} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
    if {[llength $chain] >= $shortest} { lappend names {*}$chain }
  }
  return $names
}

# repair_timing strings 30 to 40 single-fanout rebuffer cells in a row on some
# result-record paths and then gives up on them near -0.9 ns. We remove the
# chains and repair those paths once more.
estimate_parasitics -placement
set chained [rebuffer_chains 4]
utl::info FLW 54 "[llength $chained] buffers in rebuffer chains removed"
if {[llength $chained]} {
  # An empty list would make remove_buffers strip every buffer.
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  detailed_placement
}
set chained [rebuffer_chains 4]
if {[llength $chained]} { utl::warn FLW 55 "repair left [llength $chained] buffers in rebuffer chains, such as [lrange $chained 0 4]" }

# legality and supplies
check_placement -verbose
global_connect

# checks
estimate_parasitics -placement
check_constrained
check_macros {R0 MY MX R180}
check_supplies

# reports at the slow corner, with the derates and uncertainty of the SDC
file mkdir $::env(BUILD_DIR)/reports
utl::teeFileBegin $::env(BUILD_DIR)/reports/place.rpt
report_tns
report_wns
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_design_area
utl::teeFileEnd

save_stage placed

# picture of the placed block
save_image -width 800 $::env(BUILD_DIR)/placed.png
