# Views, settings and checks that every OpenROAD stage of ours shares

# libraries at the slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# Legalization after repair. A level with placement zones replaces it.
proc legalize {} {
  detailed_placement
}

proc load_stage {name} {
  read_db $::env(BUILD_DIR)/$name.odb
  apply_settings
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}

# cell choice, signal layers and wire parasitics, which the database does not keep
proc apply_settings {} {
  set_dont_use $::env(DONT_USE_CELLS)
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
  set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The timer only warns about a name that matches nothing, so every warning
# while the constraints are read fails the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set said [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR} $said]} {
    utl::error FLW 1 "constraints do not match the design:\n$said"
  }
}

# every endpoint timed, every input delayed, no loop or unclocked register
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set said [utl::teeStringEnd]
  if {[string trim $said] ne ""} {
    utl::error FLW 2 "check_setup is not clean:\n$said"
  }
}

# placed, inside the core, on the manufacturing grid, apart, and upright or mirrored as allowed
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni $orientations} { lappend faults "$name is [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $inst} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} { utl::error FLW 3 "illegal macro placement:\n[join $faults \n]" }
  utl::info FLW 4 "[llength $macros] macros placed legally"
}

# every supply pin on its net, and each net's grid reaching every instance
# (before placement, only the macros and the grid itself)
proc check_supplies {{placed 1}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$term getNet] eq "NULL"} { lappend faults "[$inst getName]/[[$term getMTerm] getName]" }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 5 "[llength $faults] unconnected supply pins, such as:\n[join [lrange $faults 0 9] \n]"
  }
  foreach net {VDD VSS} {
    set options [expr {$placed ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} { utl::error FLW 6 "$net grid: $message" }
  }
}
