# Functional ECO, placement: new cells legalized into free sites, every start cell held
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
source $::env(PROJECT_ROOT)/flow/masthead_cir/eco_common.tcl
set work $::env(BUILD_DIR)/work
load_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added [read_list $work/added.txt]

# strict antenna probe
# The kit's deck without diode credit reads 200.44 in release 1.0 at the two
# gates of the scan input of u_spine.u_detector.fit_after[0]. That input's
# net comes from the chain's previous flop 217 um away, and 195.9 of the
# ratio is that Metal3 run. A diode beside the scan input joins the net there
# on the lowest metals, so no layer of it counts against those gates.
set diode_register {u_spine.u_detector.fit_after[0]$_DFFE_PP_}
set register [$block findInst [db_name $diode_register]]
if {$register eq "NULL"} { utl::error FLW 220 "no register $diode_register" }
set gate_input [$register findITerm SCD]
lassign [$gate_input getAvgXY] found x y
if {!$found} { utl::error FLW 221 "no place for the scan input of $diode_register" }
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco_antenna_fit_after]
[$diode findITerm A] connect [$gate_input getNet]
$diode setLocation [expr {$x - [[$diode getMaster] getWidth] / 2}] [lindex [$register getLocation] 1]
$diode setPlacementStatus PLACED
lappend added eco_antenna_fit_after
global_connect

# legalization
# Fill comes out, so the new cells find free sites beside their logic, and
# every start cell is locked meanwhile, so only new cells move.
remove_fillers
set wanted [dict create]
foreach name $added {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { utl::error FLW 222 "no new cell $name" }
  dict set wanted $name [$inst getLocation]
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $wanted [plain_name [$inst getName]]]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement

# timing of the new cells
# Synthesis maps the new cones at the smallest drives, and one of their
# gates drives five loads. A new cell on a path that misses on estimated
# wires takes its next drive strength, round by round, and no start cell
# changes. The resizer cannot serve here: held start cells and nets stop it
# with ODB-0372 as soon as it swaps a new gate's pins.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set db [ord::get_db]
set masters [dict create]
foreach name $added { dict set masters $name [[[$block findInst [db_name $name]] getMaster] getName] }
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set sized 0
  set done {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(SETUP_SLACK_MARGIN) -group_path_count 50 -corner slow] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![dict exists $wanted [plain_name [$inst getName]]] || $inst in $done} continue
      lappend done $inst
      if {![regexp {^(sg13g2_\w+_)(\d+)$} [[$inst getMaster] getName] -> family size]} continue
      set stronger [$db findMaster $family[expr {$size * 2}]]
      if {$stronger eq "NULL" || $stronger eq ""} continue
      $inst swapMaster $stronger
      incr sized
    }
  }
  utl::info FLW 225 "round $round: $sized new cells sized up, worst slack [format %.3f [sta::worst_slack -corner slow -max]] ns on estimated wires"
  if {!$sized} break
}
foreach name [dict keys $masters] {
  set master [[[$block findInst [db_name $name]] getMaster] getName]
  if {$master ne [dict get $masters $name]} { utl::info FLW 226 "$name sized from [dict get $masters $name] to $master" }
}

# scan hold of the new flops
# A new flop's scan input comes from its neighbour on the chain, which may
# sit on another clock leaf. Where the estimated hold slack at the fast
# corner is under the flow's margin, a delay cell goes in front of the new
# flop's own scan input, as the base's ECO stage does for its flops.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set delayed 0
foreach name $added {
  set inst [$block findInst [db_name $name]]
  set term [$inst findITerm SCD]
  if {$term eq "NULL"} continue
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SCD"]
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= $::env(HOLD_SLACK_MARGIN)} continue
  set net [$term getNet]
  set cell [odb::dbInst_create $block $delay_master eco_scan_delay_[incr delayed]]
  set wire [odb::dbNet_create $block eco_scan_delay_${delayed}_net]
  $term disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $wire
  $term connect $wire
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  lappend added [$cell getName]
  dict set wanted [$cell getName] [$cell getLocation]
  utl::info FLW 227 [format "%s/SCD holds %.3f ns on estimated wires, delay cell added" $name $hold]
}

detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

set lines {}
dict for {name location} $wanted {
  lassign $location x y
  set inst [$block findInst [db_name $name]]
  lassign [$inst getLocation] legal_x legal_y
  set distance [expr {double(abs($legal_x - $x) + abs($legal_y - $y)) / $dbu}]
  lappend lines [format "%-48s %-20s %8.2f %8.2f  %5.1f um from its first place" $name [[$inst getMaster] getName] \
    [expr {double($legal_x) / $dbu}] [expr {double($legal_y) / $dbu}] $distance]
  if {$distance > 20} { utl::warn FLW 223 [format "%s legalized %.1f um from its first place" $name $distance] }
}
set stream [open $::env(BUILD_DIR)/reports/eco_place.rpt w]
puts $stream [join $lines \n]
close $stream
utl::info FLW 224 "[llength $held] start cells held, [dict size $wanted] new cells placed"
set stream [open $work/new_cells.txt w]
puts $stream [join $added \n]
close $stream

save_stage placed
