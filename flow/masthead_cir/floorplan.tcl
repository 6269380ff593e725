# Top floorplan: outline from the lane abstract, four lanes, spine rows and pins
source $::env(PROJECT_ROOT)/flow/common/stage.tcl

# netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_verilog $::env(BUILD_DIR)/synth/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# synthesis buffers
# ABC's buffers are sized for a netlist without wires; repair after
# placement buffers the nets anew.
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# tie cells, one for each group of loads
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set lib [get_name [get_property [lindex [get_lib_cells [lindex $tie 0]] 0] library]]
  repair_tie_fanout -separation 5 $lib/[lindex $tie 0]/[lindex $tie 1]
}

# outline
# Two lanes a column with the channel between them, the spine between the
# columns, and margins outside. A lane's pins lie on its Metal3 tracks, so the
# north lanes start on a track and the mirrored south lanes end on one; the
# north margin takes what that rounding leaves, up to a whole micron. The
# spine likewise takes the width up to a whole micron.
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_master [$db findMaster cir_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set site [[lindex [$db getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set track [[[ord::get_db_tech] findLayer Metal3] getPitch]
set track [expr {double($track) / $dbu}]

# A mirrored lane's layout is placed at its origin plus its width or height,
# so both must lie on the manufacturing grid, as the origins do.
set grid [[ord::get_db_tech] getManufacturingGrid]
if {[$lane_master getWidth] % $grid || [$lane_master getHeight] % $grid} {
  utl::error FLW 49 [format "lane %.3f x %.3f um is off the %d nm grid" $lane_width $lane_height $grid]
}

proc on_track {y track} { return [expr {ceil($y / $track - 1e-6) * $track}] }

set margin_x $::env(MARGIN_X)
set margin_y $::env(MARGIN_Y)
set south_y [expr {[on_track [expr {$margin_y + $lane_height}] $track] - $lane_height}]
# The channel is the specification's maximum, so it rounds down to whole tracks.
set north_y [expr {$south_y + $lane_height + floor($::env(CHANNEL) / $track + 1e-6) * $track}]
set width [expr {ceil(2 * $margin_x + 2 * $lane_width + $::env(SPINE_WIDTH) - 1e-6)}]
set height [expr {ceil($north_y + $lane_height + $margin_y)}]
set east_x [expr {$width - $margin_x - $lane_width}]
utl::info FLW 50 [format "block %.2f x %.2f um (%.0f um2), lane %.2f x %.2f um" $width $height [expr {$width * $height}] $lane_width $lane_height]

# The core is the whole block less a row at the north and south edges, so the
# lanes lie inside it. Rows are kept only in the spine (below).
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$height - $row_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
apply_settings

# lanes
# Mirrored so that every lane's pin corner (east edge, south end of the
# master) faces the block centre.
foreach {lane x y orientation} [list \
  u_lane0 $margin_x $north_y R0 \
  u_lane1 $east_x $north_y MY \
  u_lane2 $margin_x $south_y MX \
  u_lane3 $east_x $south_y R180] {
  place_macro -macro_name $lane -location [list $x $y] -orientation $orientation
}
check_macros {R0 MY MX R180}

# spine rows
# Cells sit only in the spine. The channels and margins stay plain, for the
# supply trunks and the wires from the pins.
set block [ord::get_db_block]
set halo [expr {$::env(LANE_HALO) * $dbu}]
set spine_low [expr {[[[$block findInst u_lane0] getBBox] xMax] + $halo}]
set spine_high [expr {[[[$block findInst u_lane1] getBBox] xMin] - $halo}]
set site_step [$site getWidth]
set spine_low [expr {(($spine_low + $site_step - 1) / $site_step) * $site_step}]
set sites [expr {($spine_high - $spine_low) / $site_step}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $spine_low $y $orient HORIZONTAL $sites $site_step
}
utl::info FLW 51 [format "spine rows %.2f um wide" [expr {double($sites * $site_step) / $dbu}]]

# pins
# Pins sit on every second track of their layer. The west pins fill the
# middle of the west channel mouth. The east pins alternate Metal3 and Metal5
# around the east mouth, since one layer would not hold them there, and turn
# into the channel through the east margin. The south pins are centred on the
# spine.
proc place_row {names edge center layers pitch} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set first [expr {$center - ($count - 1) * $pitch / 2.0}]
  set first [expr {round($first / $pitch) * $pitch}]
  set k 0
  foreach name $names {
    set layer [lindex $layers [expr {$k % [llength $layers]}]]
    set along [expr {$first + $k * $pitch}]
    switch $edge {
      west { set location [list 0 $along]; set size {0.72 0.2} }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $along]; set size {0.72 0.2} }
      south { set location [list $along 0]; set size {0.2 0.72} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr k
  }
}

proc bits {name count {first 0}} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

set west_mouth [expr {([[[$block findInst u_lane2] getBBox] yMax] + [[[$block findInst u_lane0] getBBox] yMin]) / 2.0 / $dbu}]
set east_mouth [expr {([[[$block findInst u_lane3] getBBox] yMax] + [[[$block findInst u_lane1] getBBox] yMin]) / 2.0 / $dbu}]
set spine_middle [expr {($spine_low + $spine_high) / 2.0 / $dbu}]
set vertical_track [expr {double([[[ord::get_db_tech] findLayer Metal4] getPitch]) / $dbu}]

set west [concat [bits smp_i 24] rst_sample_n clk_sample [bits smp_q 24]]
place_row $west west $west_mouth Metal3 [expr {2 * $track}]

set east [concat [bits res_data 64] res_valid res_ready sync_detect sync_sfd sync_symbol \
  clk_core rst_core_n sync_advance sync_retard [bits res_data 64 64]]
place_row $east east $east_mouth {Metal3 Metal5} [expr {2 * $track}]

set south [concat [bits scan_in 40] ring_in ring_shift ring_update clk_ring rst_ring_n \
  ring_out scan_en test_mode [bits scan_out 40]]
place_row $south south $spine_middle Metal4 [expr {2 * $vertical_track}]

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} { utl::error FLW 52 "pins without a place: $unplaced" }

# checks
check_constrained

save_stage floorplan
