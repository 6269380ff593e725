# Layout picture of the ECO's region, its new cells highlighted and its new flops named
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set box {}
foreach name [read_list $::env(PICTURE_ADDED)] {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { utl::error FLW 250 "no new cell $name" }
  gui::highlight_inst [$inst getName] 0
  if {[$inst findITerm SCD] ne "NULL"} {
    lassign [center $inst] x y
    gui::add_label $x $y [regsub {^u_spine\.u_ring\.} [regsub {\$.*$} $name {}] {}] center yellow 14
  }
  set bbox [$inst getBBox]
  lappend box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

# the extent of the new cells near their median, with a margin of 40 um;
# a cell more than 400 um away, such as a lone antenna diode, is left out
proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}
set middle_x [median [lmap b $box { expr {([lindex $b 0] + [lindex $b 2]) / 2} }]]
set middle_y [median [lmap b $box { expr {([lindex $b 1] + [lindex $b 3]) / 2} }]]
set reach [expr {400 * $dbu}]
set near [lmap b $box {
  if {abs([lindex $b 0] - $middle_x) + abs([lindex $b 1] - $middle_y) > $reach} continue
  set b
}]
set margin [expr {40 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap b $near { lindex $b 0 }]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap b $near { lindex $b 1 }]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap b $near { lindex $b 2 }]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap b $near { lindex $b 3 }]] + $margin) / double($dbu)}]

# cells only, so that the highlighted ones stand out from the wiring
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
save_image -area [list $x0 $y0 $x1 $y1] -width $width $::env(PICTURE_PNG)
exit
