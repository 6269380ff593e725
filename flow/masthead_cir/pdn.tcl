# Top power grid: TopMetal1 trunks, TopMetal2 stripes onto the lanes, supply taps
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
load_stage scan

set block [ord::get_db_block]

# supply pins of every instance
# Connected only after the scan stage, since scan_replace crashes on cells
# whose supply pins are already on a net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set floating {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { lappend floating [$inst getName] }
  }
}
if {[llength $floating]} { utl::error FLW 53 "[llength $floating] instances with a floating supply pin, such as [lrange $floating 0 4]" }

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set core_width [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set spine_low [expr {double([[[$block findInst u_lane0] getBBox] xMax]) / $dbu}]
set spine_high [expr {double([[[$block findInst u_lane1] getBBox] xMin]) / $dbu}]

# standard cell grid
# The lanes own TopMetal1 over their area, so the trunks in the two margins
# and the spine are the only north-south path. Each margin holds one trunk
# for each rail, and the spine TRUNK_SPINE um a rail in 10 um straps spread
# evenly over its width. Offsets name the centre of a grid's first strap.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# A margin's pair stands 4 to 5 um inside the block edge, 2 um apart.
set trunk $::env(TRUNK_MARGIN)
set pair [expr {2 * $trunk + 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $trunk -spacing 2 -starts_with POWER \
  -offset [expr {4 + $trunk / 2.0}] -pitch [expr {$pair + 2}] -number_of_straps 1 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $trunk -spacing 2 -starts_with POWER \
  -offset [expr {$core_width - $pair}] -pitch [expr {$pair + 2}] -number_of_straps 1 -extend_to_boundary

set pairs [expr {$::env(TRUNK_SPINE) / 10}]
set spine_pitch [expr {($spine_high - $spine_low) / $pairs}]
set spine_offset [expr {round(100 * ($spine_low + $spine_pitch / 4)) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 10 -spacing [expr {$spine_pitch / 2 - 10}] -starts_with POWER \
  -offset $spine_offset -pitch $spine_pitch -number_of_straps $pairs -extend_to_boundary

# TopMetal2 stripes run across the whole block and stop short of the north
# and south margins, which hold the taps.
set stripe $::env(STRIPE_WIDTH)
set stripe_pitch $::env(STRIPE_PITCH)
set clear [expr {2 * $::env(TAP_LENGTH)}]
set stripes [expr {int(($height - 2 * $clear - $stripe_pitch / 2 - $stripe) / $stripe_pitch) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $stripe -spacing [expr {$stripe_pitch / 2 - $stripe}] \
  -starts_with POWER -offset [expr {$clear + $stripe / 2.0 - $core_y}] -pitch $stripe_pitch -number_of_straps $stripes

# Metal1 rails join the spine straps through narrow via stacks, which keeps
# most of the Metal2 to Metal5 tracks under the straps free for signals.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lane grid
# The lanes' TopMetal1 straps are their supply pins, so the stripes only drop onto them.
define_pdn_grid -name lane -macro -cells cir_lane -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

# supply taps
# Three taps a rail on each of the north and south edges, one over each
# trunk of the two margins and over the spine trunk nearest its middle. Each
# is a TopMetal2 patch on the trunk's end with a via array down to it, and a
# block pin.
set top_layer [$tech findLayer TopMetal2]
set depth [expr {round($::env(TAP_LENGTH) * $dbu)}]

proc trunks {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      dict set found [$box xMin] [$box xMax]
    }
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

# via from a trunk to its tap: cut 0.9 um, pitch 1.96 um, centred on the patch
# The array is a via of the block, with the parameters of the kit's viagen67
# rule, because the DEF for the GDS merge carries only the block's vias. A
# via of the database's technology was named in the DEF but never drawn.
proc tap_via {name x_size y_size} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set tech [ord::get_db_tech]
  set cut 900
  set step 1960
  set columns [expr {($x_size - 1000 - $cut) / $step + 1}]
  set rows [expr {($y_size - 1000 - $cut) / $step + 1}]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$step - $cut}]
  $params setYCutSpacing [expr {$step - $cut}]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set x_enclosure [expr {($x_size - ($columns - 1) * $step - $cut) / 2}]
  set y_enclosure [expr {($y_size - ($rows - 1) * $step - $cut) / 2}]
  $params setXBottomEnclosure $x_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setYTopEnclosure $y_enclosure
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  $via setViaParams $params
  return $via
}

set spine_middle [expr {round(($spine_low + $spine_high) / 2 * $dbu)}]
set taps 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  set found [trunks $net]
  set xs [dict keys $found]
  set nearest [lindex $xs 0]
  foreach x $xs {
    if {abs($x - $spine_middle) < abs($nearest - $spine_middle)} { set nearest $x }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach x_low [list [lindex $xs 0] $nearest [lindex $xs end]] {
    set x_high [dict get $found $x_low]
    set via [tap_via tap_[expr {$x_high - $x_low}]x$depth [expr {$x_high - $x_low}] $depth]
    foreach {y_low y_high} [list 0 $depth [expr {[$die yMax] - $depth}] [$die yMax]] {
      odb::dbSBox_create $swire $top_layer $x_low $y_low $x_high $y_high STRIPE
      odb::dbSBox_create $swire $via [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer $x_low $y_low $x_high $y_high
      $pin setPlacementStatus FIRM
      incr taps
    }
  }
}
utl::info FLW 60 "$taps supply taps on TopMetal2"

# checks
# The scan inputs and the spine's scan outputs stay open until placement
# stitches the chains, so unconstrained endpoints are checked there.
read_constraints
check_macros {R0 MY MX R180}
check_supplies 0

save_stage pdn
