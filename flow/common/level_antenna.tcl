# Antenna ratios at the pins of hardened levels, with the wires inside them
# ECO_BLOCK_ANTENNA pairs each level's master with its pin table from
# pin_antenna.tcl. On a layer at a level pin the ratio is the parent's metal
# over the gate's own area, plus the gate's ratio inside the level up to that
# layer, for the worst of the pin's gates. Charging the parent's metal to one
# gate and counting the level's wires whatever layer joins them errs on the
# high side. The gate's own Metal1 is left out, as check_antennas does.
set ::metal_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set ::block_antenna [dict create]

# pin gate areas of the levels' abstracts, which the parent's ratio divides by
set abstract_areas [dict create]
foreach lef $::env(ADDITIONAL_LEFS) {
  set stream [open $lef]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> value]} { dict set abstract_areas $master $pin $value }
  }
  close $stream
}

foreach {master table} $::env(ECO_BLOCK_ANTENNA) {
  if {![dict exists $abstract_areas $master]} { utl::error FLW 184 "no abstract among ADDITIONAL_LEFS gives $master gate areas" }
  set stream [open $table]
  set rows 0
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {![regexp {^(\S+) (\S+) ([0-9.]+) ([0-9.]+) (\S+) ([0-9.]+)$} $line -> pin gate area pin_area layer ratio]
        || $layer ni $::metal_order || $area <= 0} {
      utl::error FLW 180 "$table: cannot read '$line'"
    }
    if {![dict exists $abstract_areas $master $pin] || abs([dict get $abstract_areas $master $pin] - $pin_area) > 0.0005} {
      utl::error FLW 181 "$table gives $master/$pin a gate area of $pin_area, which its abstract does not"
    }
    dict set ::block_antenna $master $pin $gate area $area
    dict set ::block_antenna $master $pin $gate pin_area $pin_area
    dict set ::block_antenna $master $pin $gate layers $layer $ratio
    incr rows
  }
  close $stream
  dict for {pin value} [dict get $abstract_areas $master] {
    if {![dict exists $::block_antenna $master $pin]} { utl::error FLW 183 "$table has no row for $master/$pin" }
  }
  utl::info FLW 182 "$rows ratios inside $master read from $table"
}

# Every hardened level in the design needs a table. The kit's SRAMs carry
# their own antenna figures.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* $master] && ![dict exists $::block_antenna $master]} {
    utl::error FLW 185 "no pin table for $master ([$inst getName])"
  }
}

# A pin's entries, each a metal layer with its cumulative ratio and limit, as
# they stand with the level's wires. Layers of the level above the parent's
# last one take the parent's last ratio and limit.
proc pin_ratios {pin entries} {
  if {$pin eq "" || ![llength $entries]} { return $entries }
  set inst [$::block findInst [file dirname $pin]]
  if {$inst eq "NULL"} { return $entries }
  set master [[$inst getMaster] getName]
  if {![dict exists $::block_antenna $master]} { return $entries }
  set gates [dict get $::block_antenna $master [file tail $pin]]
  set last [lindex $entries end]
  set top [lsearch -exact $::metal_order [lindex $last 0]]
  set layers [lmap entry $entries { lindex $entry 0 }]
  dict for {gate entry} $gates {
    dict for {layer value} [dict get $entry layers] {
      if {[lsearch -exact $::metal_order $layer] > $top && $layer ni $layers} {
        lappend entries [list $layer [lindex $last 1] [lindex $last 2]]
        lappend layers $layer
      }
    }
  }
  set result {}
  foreach entry $entries {
    lassign $entry layer ratio limit
    set level [lsearch -exact $::metal_order $layer]
    set worst $ratio
    dict for {gate gate_entry} $gates {
      set inside 0.0
      dict for {below value} [dict get $gate_entry layers] {
        if {[lsearch -exact $::metal_order $below] <= $level} { set inside [expr {max($inside, $value)}] }
      }
      set total [expr {$ratio * [dict get $gate_entry pin_area] / [dict get $gate_entry area] + $inside}]
      set worst [expr {max($worst, $total)}]
    }
    lappend result [list $layer $worst $limit]
  }
  return $result
}
