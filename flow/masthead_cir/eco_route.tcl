# Functional ECO, routing: the changed nets routed again, antennas, fill and the final database
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
source $::env(PROJECT_ROOT)/flow/masthead_cir/eco_common.tcl
set work $::env(BUILD_DIR)/work
set reports $::env(BUILD_DIR)/reports
load_stage placed
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# nets whose pins changed since the base
set base_pins [dict create]
set stream [open $work/base_pins.tsv]
foreach line [split [read $stream] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name pins
  dict set base_pins $name $pins
}
close $stream
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [plain_name [$net getName]]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} { lappend changed $net }
}
set stream [open $reports/eco_nets.rpt w]
foreach net $changed { puts $stream [plain_name [$net getName]] }
close $stream
utl::info FLW 230 "[llength $changed] nets with changed pins"

# global route of the changed nets
# The changed nets lose their wires, and a plain global route then routes
# exactly the nets without wires, in a few seconds, and writes their guides.
# An incremental global route (-start_incremental, the wires destroyed and
# each changed net's pins connected again, -end_incremental) left every guide
# as it was, and none on the new nets: it sees only edits made while it
# runs, and these were made by the earlier stages, each a run of its own.
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/eco_congestion.rpt -verbose
set unguided [lmap net $changed { if {[llength [$net getGuides]] || [$net getITermCount] < 2} continue; $net getName }]
if {[llength $unguided]} { utl::error FLW 232 "changed nets without a global route: [lrange $unguided 0 9]" }

# fill and detailed route
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
set route_args [list -output_drc $reports/eco_route_drc.rpt \
  -or_seed $::env(ROUTE_SEED) -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args

# antenna rounds
# Each round frees the rows, adds diodes where the rerouted wires need them,
# fills again and routes the touched nets.
set round 0
while {[check_antennas] && $round < 3} {
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
  incr round
}
utl::teeFileBegin $reports/eco_antennas.rpt
check_antennas -verbose
utl::teeFileEnd

# checks
if {![design_is_routed -verbose]} {
  save_stage route_failed
  utl::error FLW 231 "nets are left unrouted"
}
check_placement -verbose
check_supplies

# final database, DEF for the GDS merge, netlist
file mkdir $::env(BUILD_DIR)/final
write_db $::env(BUILD_DIR)/final/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/final/6_final.v
