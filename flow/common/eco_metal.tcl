# Metal-only ECO on a routed level: spares reconnected and nets routed again
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
set start $::env(ECO_START)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports $::env(BUILD_DIR)/final

# parasitics of the start
# Extraction rewrites the wires that it measures, so it runs in a session of
# its own and the edits start from intact wires.
set ::start_spef $::env(RESULTS_DIR)/eco_start
set extraction $::env(OBJECTS_DIR)/eco_extract_start.tcl
set file [open $extraction w]
puts $file "source $::env(PROJECT_ROOT)/flow/common/stage.tcl"
puts $file "read_db $start"
puts $file "write_corner_spefs $::start_spef"
close $file
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $extraction >@ stdout 2>@ stderr

read_db $start
apply_settings
set ::clock_tree_built 1
read_corner_spefs $::start_spef
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

utl::teeFileBegin $reports/eco_metal_before.rpt
report_tns
report_wns
report_worst_slack -min
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 4
utl::teeFileEnd

# cells before the edits
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

# spares
# A free spare has every input on a tie net of the spares and an output that
# drives nothing. The edits take spares by function from the nearest
# cluster, and every pin they move is recorded for the spares check.
set ::spare_reach [expr {$::env(ECO_SPARE_REACH) * $micron}]
set ::spares_taken {}
set ::spare_pins [dict create]
set ::touched_nets [dict create]

proc point_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_is_free {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    # A spare flop's clock and scan pins are on live nets from the start.
    if {$net eq "NULL" || [[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[[$term getMTerm] getName] in {CLK SCE SCD}} continue
    if {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $term && [[$load getMTerm] getName] ne "SCD"} { return 0 }
      }
      foreach port [$net getBTerms] {
        if {![string match scan_out* [$port getName]]} { return 0 }
      }
    } elseif {![regexp {^spare_[0-9]+_(low_[0-9]+|high)$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

# nearest free spare of a function to a point in database units
proc spare_near {function point {purpose ""}} {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\[0-9\]+_${function}_\[0-9\]+\$" [$inst getName]]} continue
    if {[$inst getName] in $::spares_taken || ![spare_is_free $inst]} continue
    lassign [point_of $inst] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL" || $best_distance > $::spare_reach} {
    utl::error FLW 120 [format "no free spare %s within %.0f um of (%.1f, %.1f)%s" $function \
      $::env(ECO_SPARE_REACH) [expr {[lindex $point 0] / $::micron}] [expr {[lindex $point 1] / $::micron}] \
      [expr {$purpose eq "" ? "" : " for $purpose"}]]
  }
  lappend ::spares_taken [$best getName]
  $best setDoNotTouch 0
  utl::info FLW 121 [format "%s taken, %.1f um away" [$best getName] [expr {$best_distance / $::micron}]]
  return $best
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched_nets [$net getName] $net }
}

# A pin moves to a net. Tie nets are don't-touch, which OpenDB enforces, so
# the mark is cleared around the change and set again.
proc move_pin {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { utl::error FLW 122 "[$inst getName] has no pin $pin" }
  set old [$term getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $held
    touch $old
  }
  $term connect $net
  touch $net
  if {[string match spare_* [$inst getName]]} { dict set ::spare_pins [$inst getName] $pin [$net getName] }
}

# a new net for a spare's output, with a name that the edit gives
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { utl::error FLW 123 "net $name already exists" }
  return $net
}

# gates near the antenna limit
# check_antennas passes a ratio right up to the limit and leaves out the
# gate's own Metal1, which the kit's deck counts. In release 1.3's top it
# passed a gate at 199.40 that the strict probe read at 200.35. Each net with
# a gate whose cumulative ratio on a metal layer comes within
# ECO_ANTENNA_MARGIN percent of its limit is listed with its worst gate.

# A hardened level's pin counts as its gates' area with no wire. Where the
# level has a pin table, level_antenna.tcl adds the wires inside it.
if {[info exists ::env(ECO_BLOCK_ANTENNA)]} {
  source $::env(PROJECT_ROOT)/flow/common/level_antenna.tcl
} else {
  proc pin_ratios {pin entries} { return $entries }
}

# Each pin's entries are its metal layers with their cumulative ratio and
# limit, in the report's order.
proc antenna_close_nets {report} {
  check_antennas -verbose -report_file $report
  set floor [expr {1 - $::env(ECO_ANTENNA_MARGIN) / 100.0}]
  set close [dict create]
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  set entries {}
  set stream [open $report]
  while 1 {
    set more [expr {[gets $stream line] >= 0}]
    set next_net [expr {$more && [regexp {^Net:\s+(\S+)} $line -> found_net]}]
    set next_pin [expr {$more && [regexp {^\s+Pin:\s+(\S+)} $line -> found_pin]}]
    if {!$more || $next_net || $next_pin} {
      foreach entry [pin_ratios $pin $entries] {
        lassign $entry layer ratio limit
        if {$limit > 0 && $ratio >= $limit * $floor} {
          set share [expr {$ratio / $limit}]
          if {![dict exists $close $net] || $share > [lindex [dict get $close $net] 0]} {
            dict set close $net [list $share $pin $layer $ratio $limit]
          }
        }
      }
      set entries {}
      if {!$more} break
      if {$next_net} { set net $found_net }
      if {$next_pin} { set pin $found_pin }
      set layer ""
      continue
    }
    if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
      set ratio ""
      continue
    }
    if {![string match *Metal* $layer]} continue
    if {$ratio eq "" && [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {$ratio ni {"" done} && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
      lappend entries [list $layer $ratio $limit]
      set ratio done
    }
  }
  close $stream
  if {$net eq ""} { utl::error FLW 131 "antenna report $report names no net" }
  return $close
}

# the level's edits
# Constraints that name the changed logic come after them.
global_route -start_incremental
source $::env(ECO_EDITS)

# Each net near the limit takes the nearest free spare diode to its worst
# gate, and its wires go. The database keeps the report's escaped names.
proc diode_close_nets {close stage} {
  set stream [open $::reports/eco_metal_antenna_margin.rpt a]
  dict for {name entry} $close {
    lassign $entry share pin layer ratio limit
    set net [$::block findNet $name]
    set inst [$::block findInst [file dirname $pin]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
    if {$net eq "NULL" || $term eq "NULL"} { utl::error FLW 132 "antenna report names $name and $pin, which do not exist" }
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [point_of $inst] x y }
    puts $stream "$stage $name $pin $layer $ratio of $limit"
    flush $stream
    set diode [spare_near diode [list $x $y] "net $name at $pin"]
    move_pin $diode A $net
    puts $stream "  [$diode getName]"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  close $stream
  utl::info FLW 133 "$stage: [dict size $close] nets within $::env(ECO_ANTENNA_MARGIN)% of their antenna limit take a spare diode"
}
set stream [open $reports/eco_metal_antenna_margin.rpt w]
puts $stream "# nets within $::env(ECO_ANTENNA_MARGIN)% of their antenna limit, their worst gate and the spare diode each takes"
close $stream
diode_close_nets [antenna_close_nets $reports/eco_metal_antenna_start.rpt] start
proc read_eco_constraints {} {
  if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} { read_sdc $::env(ECO_SDC) }
}
read_eco_constraints

# no cell added, moved, resized or removed
set changed {}
set places_after [cell_places]
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $places_after $name] ne $place} {
    lappend changed "$name changed from $place to [dict get $places_after $name]"
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} { lappend changed "$name added" }
}
if {[llength $changed]} { utl::error FLW 124 "the edits changed cells:\n[join $changed \n]" }

# wires of touched nets
foreach net [dict values $::touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 125 "[llength $::spares_taken] spares taken, [dict size $::touched_nets] nets to route again"
set stream [open $reports/eco_metal_nets.rpt w]
puts $stream [join [lsort [dict keys $::touched_nets]] \n]
close $stream
global_route -end_incremental -congestion_report_file $reports/eco_metal_congestion.rpt

# detailed route
set route_args [list -output_drc $reports/eco_metal_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1]
detailed_route {*}$route_args

# antennas
# Jumpers first, which change only the routing. A net that still breaks the
# rule then takes the nearest free spare diode.
# A check_antennas without a report file of its own empties the last one
# named, so each call names its own.
if {[check_antennas -report_file $reports/eco_metal_antenna_routed.rpt]} {
  repair_antennas -jumper_only -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $reports/eco_metal_antenna.rpt]} {
  set stream [open $reports/eco_metal_antenna.rpt]
  set text [read $stream]
  close $stream
  set nets [lsort -unique [lmap {match name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text] { set name }]]
  set diodes 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 126 "antenna report names net $name, which does not exist" }
    set driver [$net getFirstOutput]
    set point [expr {$driver eq "NULL" ? [point_of [[lindex [$net getITerms] 0] getInst]] : [point_of [$driver getInst]]}]
    move_pin [spare_near diode $point "net $name"] A $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr diodes
  }
  if {$diodes == 0} { utl::error FLW 127 "antenna violations remain, but the report names no net" }
  utl::info FLW 128 "$diodes spare diodes connected"
  global_route
  detailed_route {*}$route_args
  if {[check_antennas -report_file $reports/eco_metal_antenna_diodes.rpt]} { utl::error FLW 129 "antenna violations remain after the spare diodes" }
}

# The detailed router rips up nets beyond the touched ones, so the routed
# level is read again for nets near the limit, which take diodes in up to two
# rounds before the stage stops.
for {set round 1} {1} {incr round} {
  set close [antenna_close_nets $reports/eco_metal_antenna_round$round.rpt]
  if {![dict size $close]} break
  if {$round > 2} {
    utl::error FLW 134 "[dict size $close] nets stay within $::env(ECO_ANTENNA_MARGIN)% of their antenna limit, such as [lindex [dict keys $close] 0]"
  }
  global_route -start_incremental
  diode_close_nets $close "round $round"
  global_route -end_incremental -congestion_report_file $reports/eco_metal_congestion_round$round.rpt
  detailed_route {*}$route_args
}

# checks
if {![design_is_routed]} { utl::error FLW 130 "nets are left unrouted" }
check_placement -verbose
check_supplies

# final database, DEF for the GDS merge, netlist, spares in use
write_db $::env(BUILD_DIR)/final/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/final/6_final.v
set stream [open $::env(BUILD_DIR)/final/spares_used.txt w]
puts $stream "# spares that the metal-only ECO connected, with the nets on their pins"
foreach name $::spares_taken {
  set pins [dict get $::spare_pins $name]
  puts $stream "$name [join [lmap {pin net} $pins { string cat $pin = $net }]]"
}
close $stream

# reports with sign-off's corners
write_corner_spefs $::env(RESULTS_DIR)/eco_final
read_corner_spefs $::env(RESULTS_DIR)/eco_final
read_constraints
read_eco_constraints
set_propagated_clock [all_clocks]
utl::teeFileBegin $reports/eco_metal.rpt
report_tns
report_wns
report_worst_slack -min
check_antennas -report_file $reports/eco_metal_antenna_end.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 4
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_design_area
utl::teeFileEnd
