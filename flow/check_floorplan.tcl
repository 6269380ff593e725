# Holds a placed lane and the flow's settings to the floorplan and scan targets.
# Runs in openroad with the lane's config.mk in the environment; CHECK_DB names
# the database. Every finding is printed, and any finding fails the check.

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/placed.odb"}]
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} { lappend ::faults $text; puts "FAIL $text" }
proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

# routing layers
# Signals on Metal1 to Metal5, in the settings and in the database.
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} { fault "flow routes signals up to $::env(MAX_ROUTING_LAYER)" }
set top_layer [[$tech findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_layer} { fault "database routes signals above Metal5" }
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} { fault "[$net getName] has a wire on [[$shape getTechLayer] getName]" }
  }
}

# utilization
# Standard cells and macros over the core, within 4 points of the 54% that
# the routed lane is sized for.
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.1f%%" $utilization]
if {abs($utilization - $::env(UTILIZATION_TARGET)) > $::env(UTILIZATION_TOLERANCE)} {
  fault [format "utilization %.1f%% is not within %s points of %s%%" $utilization $::env(UTILIZATION_TOLERANCE) $::env(UTILIZATION_TARGET)]
}

# macros
# Four SRAMs in two facing pairs: each A macro mirrored (MX) with its pins
# up, the B macro above it upright (R0) with its pins down, both at one x.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}
if {[dict size $macros] != 4} { fault "[dict size $macros] macros, not 4" }
foreach {lower upper} {u_sram_a_even u_sram_b_even u_sram_a_odd u_sram_b_odd} {
  set below [$block findInst $lower.u_macro]
  set above [$block findInst $upper.u_macro]
  if {$below eq "NULL" || $above eq "NULL"} { fault "no macro $lower or $upper"; continue }
  if {[$below getOrient] ne "MX"} { fault "$lower is [$below getOrient], not MX" }
  if {[$above getOrient] ne "R0"} { fault "$upper is [$above getOrient], not R0" }
  if {[[$below getBBox] yMax] >= [[$above getBBox] yMin]} { fault "$upper does not stand above $lower" }
  if {[[$below getBBox] xMin] != [[$above getBBox] xMin]} { fault "$lower and $upper are not aligned" }
}

# keep-outs
# No standard cell within the halo around a macro.
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict for {name macro} $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      if {[incr intruders] <= 5} { fault "[$inst getName] lies in the keep-out of $name" }
    }
  }
}
if {$intruders > 5} { fault "[expr {$intruders - 5}] more cells in keep-outs" }

# pins
# Signals on the east edge, on PIN_LAYER, from the south end to 160 um above
# the stack; supplies on TopMetal1 only. The span holds the pins' centres, as
# the placer's region does: a pin on the region's last track stands 0.02 um
# past its end.
set die [$block getDieArea]
set stack_top [[[$block findInst u_sram_b_odd.u_macro] getBBox] yMax]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} { fault "supply pin [$term getName] on $layer" }
        continue
      }
      if {$layer ne $::env(PIN_LAYER)} { fault "pin [$term getName] on $layer" }
      if {[$box xMax] != [$die xMax]} { fault "pin [$term getName] is not on the east edge" }
      if {([$box yMin] + [$box yMax]) / 2 > $stack_top + 160 * $dbu} { fault "pin [$term getName] at [um [$box yMin]] um is north of the pin span" }
    }
  }
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_source {term} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} { set term [$inst findITerm A] }
    if {$term eq "NULL"} { return "" }
  }
  return ""
}

# The flop whose scan input a net reaches through repair buffers, and whether
# it reaches scan_out[k].
proc scan_successor {net k} {
  set next ""
  set ended 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq "scan_out\[$k\]"} { set ended 1 } }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SCD"} { set next $inst }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm X] getNet] }
    }
  }
  return [list $next $ended]
}

# scan chains
# One chain for each scan port pair, at most 600 flops, one clock domain each,
# never ending on a synchronizer's first stage, and every flop on a chain.
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] "" }
}
set chain_count [llength $::env(SCAN_CHAIN_CLOCKS)]
for {set k 0} {$k < $chain_count} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fault "scan_in\[$k\] is missing or open"; continue }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  while {$length <= [dict size $scan_flops]} {
    lassign [scan_successor $net $k] next ended
    if {$next eq ""} break
    set name [$next getName]
    if {[dict get $scan_flops $name] ne ""} { fault "$name is on chains [dict get $scan_flops $name] and $k"; break }
    dict set scan_flops $name $k
    lappend clocks [clock_source [$next findITerm CLK]]
    set last $name
    incr length
    set net [[$next findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  puts "chain $k: $length flops on $clocks"
  if {!$ended} { fault "chain $k does not reach scan_out\[$k\]" }
  if {$length > 600} { fault "chain $k has $length flops, more than 600" }
  if {$length > $::env(SCAN_MAX_LENGTH)} { fault "chain $k has $length flops, more than the planned $::env(SCAN_MAX_LENGTH)" }
  if {[llength $clocks] != 1} { fault "chain $k mixes clocks $clocks" }
  if {$clocks ne [lindex $::env(SCAN_CHAIN_CLOCKS) $k]} { fault "chain $k is on $clocks, not [lindex $::env(SCAN_CHAIN_CLOCKS) $k]" }
  if {[string match "*sync*stage1*" $last]} { fault "chain $k ends on the synchronizer stage $last" }
}
set loose [lmap {name chain} $scan_flops { if {$chain ne ""} continue; set name }]
if {[llength $loose]} { fault "[llength $loose] scan flops on no chain, such as [lrange $loose 0 2]" }

# synchronizer first stages feed their second stage alone
foreach name [dict keys $scan_flops] {
  if {![string match "*sync*stage1*" $name]} continue
  set loads [lmap term [[[[$block findInst $name] findITerm Q] getNet] getITerms] { if {[$term isOutputSignal]} continue; set term }]
  set followers [lsort -unique [lmap term $loads { [$term getInst] getName }]]
  if {[llength $followers] != 1} { fault "$name feeds more than its second stage: $followers" }
}

if {[llength $faults]} {
  utl::error FLW 90 "[llength $faults] findings in $db_file"
}
utl::info FLW 91 "$db_file meets the floorplan and scan targets"
