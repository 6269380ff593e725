# Faster pins on the lane's thinnest setup path
# The thinnest path is the accumulate adder's read-modify-write, whose gates
# have no larger size and no spare within reach that pays for its wire. Its
# critical inputs move to a like pin of the same gate where that gives the
# path more slack. Each swap is judged with the routed parasitics: the two
# pins lie within a micron of each other, so each net keeps its network with
# the pin's node renamed in the SPEF.

set swap_groups {
  {^sg13g2_(nand|nor|and|or|xor|xnor)2_} {{A B}}
  {^sg13g2_(nand|nor|and|or)3_} {{A B C}}
  {^sg13g2_(nand|nor|and|or)4_} {{A B C D}}
  {^sg13g2_(a21oi|o21ai|a21o|o21a)_} {{A1 A2}}
  {^sg13g2_(a22oi|a22o|a221oi)_} {{A1 A2} {B1 B2}}
}
set swap_rounds 3
set swap_least_gain 0.002

proc thinnest_path {} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -corner slow] {
    set slack [get_property $path_end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $path_end] }
  }
  return $worst
}

proc swap_slack {endpoint} {
  list [get_property [get_pins $endpoint] slack_max] [lindex [thinnest_path] 0]
}

# SPEF of the start with the given swaps, read at the slow corner
proc read_swapped {swaps} {
  set spef $::env(RESULTS_DIR)/eco_swap_slow.spef
  exec $::env(PYTHON) $::env(PROJECT_ROOT)/flow/common/spef_swap.py ${::start_spef}_slow.spef $spef {*}$swaps
  read_spef -corner slow $spef
}

proc swap_pins {inst first second} {
  set one [$inst findITerm $first]
  set other [$inst findITerm $second]
  set one_net [$one getNet]
  set other_net [$other getNet]
  $one disconnect
  $other disconnect
  $one connect $other_net
  $other connect $one_net
}

lassign [thinnest_path] slack path_end
set endpoint [get_full_name [get_property $path_end endpoint]]
utl::info FLW 150 [format "thinnest path ends at %s, slack %.4f ns" $endpoint $slack]
set kept {}
for {set round 0} {$round < $swap_rounds} {incr round} {
  set gained 0
  lassign [thinnest_path] slack path_end
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    set term [sta::sta_to_db_pin $pin]
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set name [[$term getMTerm] getName]
    foreach {pattern sets} $swap_groups {
      if {![regexp $pattern $master]} continue
      foreach set $sets {
        if {$name ni $set} continue
        foreach other $set {
          if {$other eq $name} continue
          lassign [swap_slack $endpoint] before_end before_worst
          set swap "[$inst getName]:$name:$other"
          swap_pins $inst $name $other
          read_swapped [concat $kept [list $swap]]
          lassign [swap_slack $endpoint] after_end after_worst
          if {$after_end > $before_end + $swap_least_gain && $after_worst >= $before_worst} {
            lappend kept $swap
            incr gained
            utl::info FLW 151 [format "%s %s to %s: %.4f to %.4f ns" [$inst getName] $name $other $before_end $after_end]
            break
          }
          swap_pins $inst $name $other
          read_swapped $kept
        }
      }
    }
  }
  if {!$gained} break
}

# nets of the kept swaps, for routing
foreach swap $kept {
  regexp {^(.*):([^:]+):([^:]+)$} $swap -> name first second
  set inst [$block findInst $name]
  touch [[$inst findITerm $first] getNet]
  touch [[$inst findITerm $second] getNet]
}
lassign [swap_slack $endpoint] after_end after_worst
utl::info FLW 152 [format "%d pin swaps, %s at %.4f ns, thinnest path %.4f ns, with the start's parasitics" \
  [llength $kept] $endpoint $after_end $after_worst]

# double spacing on the paths' long nets
# Much of a signal wire's capacitance is to its neighbours on the same layer,
# so the long nets of the path to the first thinnest endpoint and of the
# thinnest path now are routed again at twice the spacing.
set spaced_reach 30.0
create_ndr -name eco_double_spacing -spacing *2
# A search for paths frees the path ends of the search before, so each
# path's nets are taken at once.
proc long_path_nets {path_end reach} {
  utl::info FLW 154 [format "path to %s, slack %.4f ns" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  set found {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set box [$net getTermBBox]
    set span [expr {(([$box xMax] - [$box xMin]) + ([$box yMax] - [$box yMin])) / $::micron}]
    if {$span >= $reach} { lappend found [list [$net getName] $span] }
  }
  return $found
}

set long_nets [long_path_nets [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 \
  -endpoint_path_count 1 -to [get_pins $endpoint]] 0] $spaced_reach]
lappend long_nets {*}[long_path_nets [lindex [thinnest_path] 1] $spaced_reach]
set spaced {}
foreach entry $long_nets {
  lassign $entry name span
  if {$name in $spaced} continue
  assign_ndr -ndr eco_double_spacing -net $name
  touch [$block findNet $name]
  lappend spaced $name
  utl::info FLW 153 [format "%s, %.0f um across, at double spacing" $name $span]
}
