# Lane utilization and outline, or the top's channels and spine, from a placed or routed database

# settings
foreach name {UTILIZATION_LEVEL UTILIZATION_DB UTILIZATION_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "utilization: $name is not set"
    exit 2
  }
}
set level $::env(UTILIZATION_LEVEL)
set report_path $::env(UTILIZATION_REPORT)

# The specification's 54% sets the lane outline. The outline moves in whole
# rows and sites and the repair after each new floorplan adds cells, so a
# routed lane within one point of it meets the plan.
set utilization_target 54.0
set utilization_tolerance 1.0
set channel_limit 60.0
set spine_plan 175.0

set ::lines {}
set ::failures {}
proc say {text} { lappend ::lines $text; puts $text }
proc miss {text} { lappend ::failures $text; say "  MISS $text" }

proc finish {status} {
  if {$status eq "error"} {
    say "UTILIZATION ERROR"
  } elseif {[llength $::failures]} {
    say "UTILIZATION FAIL ([llength $::failures] missed)"
  } else {
    say "UTILIZATION PASS"
  }
  file mkdir [file dirname $::report_path]
  set stream [open $::report_path w]
  puts $stream [join $::lines \n]
  close $stream
  exit [expr {$status eq "error" ? 2 : [llength $::failures] ? 1 : 0}]
}

proc cannot_run {text} {
  say "cannot run: $text"
  finish error
}

if {$level ni {cir_lane masthead_cir}} { cannot_run "UTILIZATION_LEVEL is $level, not cir_lane or masthead_cir" }
if {![file isfile $::env(UTILIZATION_DB)]} { cannot_run "$::env(UTILIZATION_DB) does not exist" }
read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::micron} }
proc area_um2 {box} { expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::micron / $::micron} }

set core [$block getCoreArea]
set die [$block getDieArea]
say "Floorplan figures of $level from $::env(UTILIZATION_DB)"
say [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# The specification counts the routed lane, so an unrouted one is only an estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed && $level eq "cir_lane"} { say "not routed: the utilization is an estimate ahead of routing" }
say ""

# lane: cells and macros over the core
# Fill, decap and taps are left out, and antenna diodes count as cells.
if {$level eq "cir_lane"} {
  set cell_area 0.0
  set macro_area 0.0
  set counts {}
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    if {$type eq "BLOCK"} {
      set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
      dict incr counts macros
    } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      dict incr counts "fill, decap and taps"
    } elseif {[string match CORE* $type]} {
      set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
      dict incr counts [expr {$type eq "CORE_ANTENNACELL" ? "antenna diodes" : "cells"}]
    } else {
      cannot_run "[$inst getName] is a [$master getName] of class $type, which this check does not count"
    }
  }
  if {[llength $unplaced]} { cannot_run "[llength $unplaced] instances are not placed, such as [lindex $unplaced 0]" }
  if {![dict exists $counts cells] || ![dict exists $counts macros]} { cannot_run "the lane has no cells or no macros" }

  set core_area [area_um2 $core]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  dict for {kind count} $counts { say [format "  %-22s %7d" $kind $count] }
  say [format "standard cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
  say [format "utilization %.2f%% (target %.0f%% within %.1f)" $utilization $utilization_target $utilization_tolerance]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    miss [format "utilization %.2f%% is off the specification's %.0f%%" $utilization $utilization_target]
  }

  # outline for the target
  # The core keeps its aspect ratio and is rounded up to whole sites and
  # rows. The die keeps its margins around the core.
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [um [$site getWidth]]
  set row_height [um [$site getHeight]]
  set scale [expr {sqrt($utilization / $utilization_target)}]
  set core_width [expr {ceil([um [$core dx]] * $scale / $site_width) * $site_width}]
  set core_height [expr {ceil([um [$core dy]] * $scale / $row_height) * $row_height}]
  set margin_x [um [expr {[$die dx] - [$core dx]}]]
  set margin_y [um [expr {[$die dy] - [$core dy]}]]
  set outline_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  say ""
  say [format "outline for %.0f%%: die %.2f x %.2f um, core %.2f x %.2f um (%.2f%% at today's cell area)" \
    $utilization_target [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}] $core_width $core_height $outline_utilization]
  say [format "figure utilization_pct %.3f" $utilization]
  say [format "figure outline_um %.2f %.2f" [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
  finish done
}

# top: lanes in two rows either side of the spine
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cir_lane"} { lappend lanes $inst }
}
if {[llength $lanes] != 4} { cannot_run "the top holds [llength $lanes] cir_lane instances, not four" }
set by_x [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
set west [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [lrange $by_x 0 1]]
set east [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [lrange $by_x 2 3]]

foreach inst $lanes {
  set box [$inst getBBox]
  say [format "  %-8s %-5s (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
say ""

# channels between the north and south lanes of each side
foreach side {west east} {
  lassign [set $side] north south
  set upper [$north getBBox]
  set lower [$south getBBox]
  if {[$upper xMax] <= [$lower xMin] || [$lower xMax] <= [$upper xMin]} {
    cannot_run "[$north getName] and [$south getName] do not stand one above the other"
  }
  set width [um [expr {[$upper yMin] - [$lower yMax]}]]
  if {$width < 0} { cannot_run "[$north getName] overlaps [$south getName]" }
  say [format "%s channel, %s to %s: %.2f um (at most %.0f)" $side [$south getName] [$north getName] $width $channel_limit]
  if {$width > $channel_limit} { miss [format "the %s channel is %.2f um wide" $side $width] }
}

# spine between the west and east lanes of each row
set spine {}
foreach row {north south} position {0 1} {
  set left [[lindex $west $position] getBBox]
  set right [[lindex $east $position] getBBox]
  set width [um [expr {[$right xMin] - [$left xMax]}]]
  if {$width <= 0} { cannot_run "the $row lanes leave no spine" }
  lappend spine $width
  say [format "spine, %s row: %.2f um" $row $width]
}
say [format "spine width %.2f um (plan about %.0f)" [tcl::mathfunc::min {*}$spine] $spine_plan]
say [format "figure spine_um %.2f" [tcl::mathfunc::min {*}$spine]]
finish done
