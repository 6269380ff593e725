# Functional ECO, scan: each new flop spliced into the nearest spine chain of its clock
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
source $::env(PROJECT_ROOT)/flow/masthead_cir/eco_common.tcl
set work $::env(BUILD_DIR)/work
load_stage cones
set block [ord::get_db_block]
set added [read_list $work/added.txt]
set max_length 600
set first $::env(SCAN_FIRST_CHAIN)
set clocks $::env(SCAN_CHAIN_CLOCKS)

proc first_stage {name} {
  foreach pattern $::env(SCAN_FIRST_STAGES) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The scan input that a net reaches: the next flop's SCD, through the hold
# delay cells and buffers that repair put on the chain, or the chain's port.
proc chain_next {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set next [chain_next [[$inst findITerm X] getNet]]
      if {[lindex $next 0] ne "none"} { lappend found $next }
    }
  }
  if {[llength $found] > 1} { utl::error FLW 210 "[$net getName] feeds [llength $found] scan inputs" }
  if {![llength $found]} { return [list none] }
  lindex $found 0
}

# chains of the spine, each from scan_in[k] to scan_out[k]
proc trace_chains {} {
  global block first clocks
  set chains [dict create]
  for {set k $first} {$k < $first + [llength $clocks]} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set flops {}
    while 1 {
      set next [chain_next $net]
      if {[lindex $next 0] eq "port"} {
        if {[lindex $next 1] ne "scan_out\[$k\]"} { utl::error FLW 211 "chain $k ends at [lindex $next 1]" }
        break
      }
      if {[lindex $next 0] eq "none"} { utl::error FLW 212 "chain $k is cut after [llength $flops] flops" }
      set inst [lindex $next 1]
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
    }
    dict set chains $k $flops
  }
  return $chains
}

set chains [trace_chains]
set lengths_before [dict map {k flops} $chains { llength $flops }]

# units
# A new synchronizer's first stage goes in with its own second stage right
# behind it, so that it feeds nothing else and never ends a chain.
set flops [lmap name $added {
  set inst [$block findInst [db_name $name]]
  if {[$inst findITerm SCD] eq "NULL"} continue
  set inst
}]
set follower [dict create]
foreach inst $flops {
  if {![first_stage [plain_name [$inst getName]]]} continue
  set seconds [lmap term [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$term getMTerm] getName] ne "D"} continue
    $term getInst
  }]
  if {[llength $seconds] != 1} { utl::error FLW 213 "[$inst getName] does not feed one second stage alone" }
  dict set follower $inst [lindex $seconds 0]
}
set units {}
foreach inst $flops {
  if {$inst in [dict values $follower]} continue
  lappend units [expr {[dict exists $follower $inst] ? [list $inst [dict get $follower $inst]] : [list $inst]}]
}

# splice
# A unit goes in ahead of the nearest chained flop on its clock leaf's clock,
# taking over that flop's scan input and its scan enable. A synchronizer's
# second stage is never the one it goes ahead of, and no chain passes 600.
set clock_of [dict create]
dict for {k flops} $chains {
  foreach inst $flops { dict set clock_of [$inst getName] [lindex $clocks [expr {$k - $first}]] }
}
foreach unit $units {
  set head [lindex $unit 0]
  set tail [lindex $unit end]
  lassign [center $head] x y
  # the chain clock of a register on the same clock leaf
  set clock ""
  foreach term [[[$head findITerm CLK] getNet] getITerms] {
    set name [[$term getInst] getName]
    if {[dict exists $clock_of $name]} { set clock [dict get $clock_of $name]; break }
  }
  if {$clock eq ""} { utl::error FLW 214 "no chained register shares the clock leaf of [$head getName]" }
  set best ""
  set best_distance 1e9
  dict for {k flops} $chains {
    if {[lindex $clocks [expr {$k - $first}]] ne $clock} continue
    if {[llength $flops] + [llength $unit] > $max_length} continue
    set previous ""
    foreach inst $flops {
      if {$previous ne "" && [first_stage [plain_name [$previous getName]]]} { set previous $inst; continue }
      set previous $inst
      lassign [center $inst] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $k $inst]
      }
    }
  }
  if {$best eq ""} { utl::error FLW 215 "no $clock chain has room for [$head getName]" }
  lassign $best k next
  set scan_in [[$next findITerm SCD] getNet]
  set enable [[$next findITerm SCE] getNet]
  [$head findITerm SCD] connect $scan_in
  foreach inst $unit { [$inst findITerm SCE] connect $enable }
  for {set index 1} {$index < [llength $unit]} {incr index} {
    [[lindex $unit $index] findITerm SCD] connect [[[lindex $unit [expr {$index - 1}]] findITerm Q] getNet]
  }
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$tail findITerm Q] getNet]
  set position [lsearch $flops $next]
  dict set chains $k [linsert [dict get $chains $k] $position {*}$unit]
  utl::info FLW 216 [format "%s goes into chain %d ahead of %s, %.0f um away" \
    [join [lmap inst $unit { $inst getName }] " and "] $k [$next getName] $best_distance]
}

# checks
# The chains are traced again from their ports. Every scan flop of the spine
# sits on exactly one, none is longer than 600, and none ends on a
# synchronizer's first stage.
set chains [trace_chains]
set on_chain [dict create]
set faults {}
set lines {}
dict for {k flops} $chains {
  set last [plain_name [[lindex $flops end] getName]]
  if {[first_stage $last]} { lappend faults "chain $k ends on the first stage $last" }
  if {[llength $flops] > $max_length} { lappend faults "chain $k holds [llength $flops] flops" }
  foreach inst $flops {
    if {[dict exists $on_chain [$inst getName]]} { lappend faults "[$inst getName] is on two chains" }
    dict set on_chain [$inst getName] $k
  }
  lappend lines [format "chain %d (%s): %d flops before, %d after, last %s" $k \
    [lindex $clocks [expr {$k - $first}]] [dict get $lengths_before $k] [llength $flops] $last]
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {![dict exists $on_chain [$inst getName]]} { lappend faults "[$inst getName] is on no chain" }
}
foreach unit $units {
  foreach inst $unit {
    if {[[$inst findITerm SCE] getNet] eq "NULL"} { lappend faults "[$inst getName] has no scan enable" }
    lappend lines "[$inst getName] on chain [dict get $on_chain [$inst getName]]"
  }
}
set stream [open $::env(BUILD_DIR)/reports/eco_scan.rpt w]
puts $stream [join $lines \n]
puts $stream [expr {[llength $faults] ? [join $faults \n] : "chains checked: every scan flop on one chain"}]
close $stream
puts [join $lines \n]
if {[llength $faults]} { utl::error FLW 217 "scan chains:\n[join $faults \n]" }

save_stage scan
