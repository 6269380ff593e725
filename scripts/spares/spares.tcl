# Spare cells of one level, from a placed or routed database

# settings
foreach name {SPARES_LEVEL SPARES_DB SPARES_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "spares: $name is not set"
    exit 2
  }
}
set level $::env(SPARES_LEVEL)
set report_path $::env(SPARES_REPORT)

# The specification asks for about 2% of the cell area in spares.
set share_low 1.5
set share_high 2.5
set distance_limit 150.0
set tie_loads_limit 8

# cluster mix: function, master, least count
set mix {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  o21ai sg13g2_o21ai_1 1
  a21oi sg13g2_a21oi_1 1
  xor2 sg13g2_xor2_1 1
  xnor2 sg13g2_xnor2_1 1
  mux2 sg13g2_mux2_1 1
  buf2 sg13g2_buf_2 1
  buf8 sg13g2_buf_8 1
  flop sg13g2_sdfrbpq_1 1
  diode sg13g2_antennanp 2
  tielo sg13g2_tielo 4
  tiehi sg13g2_tiehi 1
}

set ::lines {}
set ::failures {}
proc say {text} { lappend ::lines $text; puts $text }
proc miss {text} { lappend ::failures $text; say "  MISS $text" }

proc finish {status} {
  if {$status eq "error"} {
    say "SPARES ERROR"
  } elseif {[llength $::failures]} {
    say "SPARES FAIL ([llength $::failures] missed)"
  } else {
    say "SPARES PASS"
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

# Connection faults are gathered by rule and reported once each, with a few
# of the pins or cells that break it.
set ::faults {}
proc fault {rule name} { dict lappend ::faults $rule $name }

if {$level ni {cir_lane masthead_cir}} { cannot_run "SPARES_LEVEL is $level, not cir_lane or masthead_cir" }
if {![file isfile $::env(SPARES_DB)]} { cannot_run "$::env(SPARES_DB) does not exist" }

# spares that the metal-only ECO used, one line each: instance pin=net ...
set listed {}
set list_given [expr {[info exists ::env(SPARES_USED_LIST)] && $::env(SPARES_USED_LIST) ne ""}]
if {$list_given} {
  set list_path $::env(SPARES_USED_LIST)
  if {![file isfile $list_path]} { cannot_run "the ECO list $list_path does not exist" }
  set stream [open $list_path]
  set list_text [read $stream]
  close $stream
  set number 0
  foreach line [split $list_text \n] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match #* [lindex $words 0]]} continue
    set instance [lindex $words 0]
    set pins {}
    foreach word [lrange $words 1 end] {
      if {![regexp {^([^=]+)=(.+)$} $word -> pin net] || [dict exists $pins $pin]} {
        set pins {}
        break
      }
      dict set pins $pin $net
    }
    if {![dict size $pins] || [dict exists $listed $instance]} {
      cannot_run "line $number of the ECO list $list_path does not parse: [string trim $line]"
    }
    dict set listed $instance $pins
  }
}

if {[catch {read_db $::env(SPARES_DB)} message]} { cannot_run "the database does not read: $message" }
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::micron} }
proc area_um2 {box} { expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::micron / $::micron} }
proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

say "Spare cells of $level from $::env(SPARES_DB)"
say ""

# cells as the utilization check counts them
# Fill, decap, taps and blocks are left out, and antenna diodes count.
set cell_area 0.0
set spare_area 0.0
set spares {}
set registers {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {$type eq "BLOCK" || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    if {[string match spare_* $name]} { fault "spares that are not counted as standard cells" $name }
    continue
  }
  if {![string match CORE* $type]} {
    cannot_run "$name is a [$master getName] of class $type, which this check does not count"
  }
  if {![$inst isPlaced]} { lappend unplaced $name }
  set area [area_um2 [$inst getBBox]]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* $name]} {
    set spare_area [expr {$spare_area + $area}]
    dict set spares $name $inst
  } elseif {[$master isSequential] && ![string match *gcp* [$master getName]]} {
    lappend registers $inst
  }
}
if {[llength $unplaced]} { cannot_run "[llength $unplaced] instances are not placed, such as [lindex $unplaced 0]" }
if {$cell_area == 0} { cannot_run "the database holds no standard cells" }

set share [expr {100.0 * $spare_area / $cell_area}]
say [format "spare cells %d, %.0f um2 of %.0f um2 of standard cells: %.2f%% (%.1f%% to %.1f%%)" \
  [dict size $spares] $spare_area $cell_area $share $share_low $share_high]
if {![dict size $spares]} {
  miss "the database holds no spare cells"
  say [format "figure spare_share_pct %.3f" $share]
  say "figure spare_clusters 0"
  say "figure spare_cells 0"
  say "figure spare_used 0"
  finish done
}
if {$share < $share_low || $share > $share_high} {
  miss [format "spares are %.2f%% of the cell area, outside %.1f%% to %.1f%%" $share $share_low $share_high]
}

# clusters by name
set clusters {}
set masters {}
foreach {function master count} $mix { dict set masters $function $master }
dict for {name inst} $spares {
  if {$name in {spare_clock_gate spare_clock_enable}} continue
  if {[string match spare_clock_* $name] && [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} continue
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster function]} {
    fault "spares whose name fits no cluster" $name
    continue
  }
  if {![dict exists $masters $function]} {
    fault "spares of a function outside the mix" $name
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $masters $function]} {
    fault "spares of the wrong cell" "$name ([[$inst getMaster] getName])"
  }
  dict lappend clusters $cluster $inst
}
if {![dict size $clusters]} { miss "no spare cell belongs to a cluster" }

# cluster centres and mix
set centres {}
foreach cluster [lsort [dict keys $clusters]] {
  set members [dict get $clusters $cluster]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  dict set centres $cluster [list $centre_x $centre_y]

  set spread 0.0
  set counts {}
  foreach inst $members {
    lassign [centre $inst] x y
    set spread [expr {max($spread, hypot($x - $centre_x, $y - $centre_y))}]
    regexp {^spare_[0-9]+_([a-z0-9]+)_} [$inst getName] -> function
    dict incr counts $function
  }
  set listing {}
  set lacking {}
  foreach {function master count} $mix {
    set found [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    lappend listing "$function $found"
    if {$found < $count} { lappend lacking "$function ($found of $count)" }
  }
  say [format "cluster %s at (%.2f, %.2f), %d cells within %.2f um: %s" \
    $cluster $centre_x $centre_y [llength $members] $spread [join $listing ", "]]
  if {[llength $lacking]} { miss "cluster $cluster lacks [join $lacking {, }]" }
}
say ""

# distance from each register to its nearest cluster
set worst_distance 0.0
set worst_register ""
set worst_cluster ""
foreach inst $registers {
  lassign [centre $inst] x y
  set nearest Inf
  set nearest_cluster ""
  dict for {cluster point} $centres {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if {$nearest > $worst_distance} {
    set worst_distance $nearest
    set worst_register [$inst getName]
    set worst_cluster $nearest_cluster
  }
}
if {[llength $registers] && [dict size $centres]} {
  say [format "%d registers, the farthest %.2f um from cluster %s: %s (at most %.0f um)" \
    [llength $registers] $worst_distance $worst_cluster $worst_register $distance_limit]
  if {$worst_distance > $distance_limit} {
    miss [format "register %s is %.2f um from the nearest cluster" $worst_register $worst_distance]
  }
} elseif {![llength $registers]} {
  miss "the level has no registers to measure"
}

# connection tracing
# Buffers, inverters and delay cells are followed, as the clock tree, hold
# repair and port buffering add them. A spare cell is never followed.
proc passes {inst} {
  expr {![string match spare_* [$inst getName]] && [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]}
}

proc drivers {net} {
  set found {}
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { lappend found [list pin $term] } }
  foreach port [$net getBTerms] { if {[$port getIoType] in {INPUT INOUT}} { lappend found [list port $port] } }
  return $found
}

# net ahead of the buffers in front of a pin, and what drives it
# With gates set, a clock gate's CLK input is followed as well.
proc source {term {gates 0}} {
  set net [$term getNet]
  for {set hop 0} {$net ne "NULL" && $hop < 100} {incr hop} {
    set found [drivers $net]
    if {[llength $found] != 1} { return [list $net $found] }
    lassign [lindex $found 0] kind driver
    if {$kind ne "pin"} { return [list $net $found] }
    set inst [$driver getInst]
    if {[passes $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$gates && [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match spare_* [$inst getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list $net $found]
    }
  }
  return [list $net {}]
}

proc describe {found} {
  if {![llength $found]} { return "no driver" }
  if {[llength $found] > 1} { return "[llength $found] drivers" }
  lassign [lindex $found 0] kind object
  if {$kind eq "port"} { return "port [$object getName]" }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# pins and ports reached through buffers, leaving out antenna diodes
proc reached {net} {
  set ends {}
  set queue [list $net]
  for {set hop 0} {[llength $queue] && $hop < 10000} {incr hop} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[string match sg13g2_antenna* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} continue
      if {[passes $inst]} {
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      } else {
        lappend ends "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] in {OUTPUT INOUT}} { lappend ends "port [$port getName]" }
    }
  }
  return $ends
}

proc clock_pin {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term isInputSignal]} { return $term }
  }
  return NULL
}

# the level's nets
foreach port {clk_core scan_en} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { cannot_run "the level has no net on port $port" }
  set port_net($port) [[$bterm getNet] getName]
}

# The core reset is whatever resets the registers on clk_core, and the test
# enable whatever drives the scan enable of the level's own clock gates.
set core_resets {}
set test_enables {}
foreach inst $registers {
  set clock [clock_pin $inst]
  set reset [$inst findITerm RESET_B]
  if {$clock eq "NULL" || $reset eq "NULL" || [$reset getNet] eq "NULL"} continue
  lassign [source $clock 1] net found
  if {[describe $found] ne "port clk_core"} continue
  lassign [source $reset] net found
  if {$net eq "NULL" || [llength $found] != 1} continue
  lassign [lindex $found 0] kind driver
  if {$kind eq "pin" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  dict set core_resets [$net getName] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$inst getName]]} continue
  set term [$inst findITerm SCE]
  if {[$term getNet] eq "NULL"} continue
  lassign [source $term] net found
  dict set test_enables [$net getName] 1
}

# spare tie cells: function, cluster
proc tie_of {inst} {
  set name [$inst getName]
  if {![string match spare_* $name] || ![regexp {^sg13g2_(tielo|tiehi)$} [[$inst getMaster] getName] -> function]} {
    return {}
  }
  set cluster ""
  regexp {^spare_([0-9]+)_} $name -> cluster
  return [list $function $cluster]
}

proc on_tie_net {net} {
  set found [drivers $net]
  foreach entry $found {
    lassign $entry kind driver
    if {$kind ne "pin" || ![llength [tie_of [$driver getInst]]]} { return 0 }
  }
  expr {[llength $found] > 0}
}

# spares in use
# A gate is in use when its output drives a pin or port, a flop when its Q
# reaches more than its scan chain, a diode when it is off the tie nets.
set used {}
set used_clusters {}
set function_counts {}
dict for {cluster members} $clusters {
  foreach inst $members {
    regexp {^spare_[0-9]+_([a-z0-9]+)_} [$inst getName] -> function
    dict incr function_counts $function
    switch $function {
      tielo - tiehi { continue }
      diode {
        set net [[$inst findITerm A] getNet]
        set active [expr {$net ne "NULL" && ![on_tie_net $net]}]
      }
      flop {
        set active 0
        set q [[$inst findITerm Q] getNet]
        if {$q ne "NULL"} {
          foreach end [reached $q] {
            if {![string match */SCD $end] && ![string match "port scan_out*" $end]} { set active 1 }
          }
        }
      }
      default {
        set net [[$inst getFirstOutput] getNet]
        set active [expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])}]
      }
    }
    if {$active} {
      dict set used [$inst getName] $function
      dict set used_clusters $cluster 1
    }
  }
}

set used_area 0.0
set used_counts {}
say "spares in use [dict size $used]"
foreach name [lsort [dict keys $used]] {
  set inst [dict get $spares $name]
  set used_area [expr {$used_area + [area_um2 [$inst getBBox]]}]
  dict incr used_counts [dict get $used $name]
  set pins {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    lappend pins "[[$term getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
  }
  say "  $name [[$inst getMaster] getName] [join $pins { }]"
}
set listing {}
foreach {function master count} $mix {
  if {$function in {tielo tiehi}} continue
  set found [expr {[dict exists $used_counts $function] ? [dict get $used_counts $function] : 0}]
  lappend listing "$function $found of [expr {[dict exists $function_counts $function] ? [dict get $function_counts $function] : 0}]"
}
say "in use by function: [join $listing {, }]"
set free_count [expr {[dict size $spares] - [dict size $used]}]
set free_share [expr {100.0 * ($spare_area - $used_area) / $cell_area}]
say [format "free spare cells %d, %.0f um2: %.2f%% of the standard cells" $free_count [expr {$spare_area - $used_area}] $free_share]

# spares in use against the ECO list
dict for {name function} $used {
  if {!$list_given} {
    fault "spares in use with no ECO list" $name
  } elseif {![dict exists $listed $name]} {
    fault "spares in use that the ECO list does not name" $name
  }
}
dict for {name pins} $listed {
  if {![dict exists $used $name]} {
    fault "spares on the ECO list that are not in use" $name
    continue
  }
  set inst [dict get $spares $name]
  dict for {pin net} $pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      set actual "no such pin"
    } elseif {[$term getNet] eq "NULL"} {
      set actual open
    } else {
      set actual [[$term getNet] getName]
    }
    if {$actual ne $net} { fault "pins on another net than the ECO list gives" "$name/$pin on $actual, listed $net" }
  }
}

# inputs of spares in use
# An input stays on a tie net only where the ECO list puts it. A gate with
# its output open is free, so the rules of free spares catch it.
dict for {name function} $used {
  if {$function eq "diode"} continue
  foreach term [[dict get $spares $name] getITerms] {
    set pin [[$term getMTerm] getName]
    if {![$term isInputSignal] || ($function eq "flop" && $pin ne "D")} continue
    set net [$term getNet]
    if {$net eq "NULL"} {
      fault "inputs of spares in use left open" $name/$pin
    } elseif {[on_tie_net $net] && !([dict exists $listed $name $pin] && [dict get $listed $name $pin] eq [$net getName])} {
      fault "inputs of spares in use left on a tie net" $name/$pin
    }
  }
}

# tie nets: driven by spare tie cells alone, feeding spare pins alone
set tie_nets {}
dict for {name inst} $spares {
  if {![llength [tie_of $inst]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [dict exists $tie_nets [$net getName]]} continue
  dict set tie_nets [$net getName] 1
  set ties 0
  foreach entry [drivers $net] {
    lassign $entry kind driver
    if {$kind eq "pin" && [llength [tie_of [$driver getInst]]]} {
      incr ties
    } else {
      fault "tie nets with a driver other than a spare tie cell" [$net getName]
    }
  }
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    incr loads
    if {![string match spare_* [[$term getInst] getName]]} {
      fault "tie nets that reach cells other than spares" "[$net getName] at [[$term getInst] getName]"
    }
  }
  if {[llength [$net getBTerms]]} { fault "tie nets on a port" [$net getName] }
  if {$loads > $tie_loads_limit * $ties} {
    fault "tie nets with more than $tie_loads_limit pins per tie cell" "[$net getName] ($loads pins on $ties)"
  }
  # The ECO clears the mark on the tie nets of a cluster whose spares it takes.
  if {![$net isDoNotTouch] && ![dict exists $used_clusters [lindex [tie_of $inst] 1]]} {
    fault "tie nets that are not don't-touch" [$net getName]
  }
}

# An input on a tie net of its own cluster, low except the flop's reset.
proc check_tied {term cluster function} {
  set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
  set net [$term getNet]
  set found [expr {$net eq "NULL" ? {} : [drivers $net]}]
  if {![llength $found]} {
    fault "spare inputs that are not on a $function net of the spares" $pin
    return
  }
  foreach entry $found {
    lassign $entry kind driver
    set tie [expr {$kind eq "pin" ? [tie_of [$driver getInst]] : {}}]
    if {[lindex $tie 0] ne $function} {
      fault "spare inputs that are not on a $function net of the spares" $pin
      return
    }
    if {$cluster ne "" && [lindex $tie 1] ne $cluster} {
      fault "spare inputs tied from another cluster" $pin
      return
    }
  }
}

# free gates, diodes and ties
set flops {}
dict for {cluster members} $clusters {
  foreach inst $members {
    set name [$inst getName]
    regexp {^spare_[0-9]+_([a-z0-9]+)_} $name -> function
    if {$function eq "flop"} {
      lappend flops $inst
      continue
    }
    if {[dict exists $used $name]} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { check_tied $term $cluster tielo }
    }
  }
}

# spare clock gate and its enable
set gate [expr {[dict exists $spares spare_clock_gate] ? [dict get $spares spare_clock_gate] : "NULL"}]
set enable [expr {[dict exists $spares spare_clock_enable] ? [dict get $spares spare_clock_enable] : "NULL"}]
if {$gate eq "NULL" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
  miss "the level has no spare_clock_gate of sg13g2_slgcp_1"
} else {
  lassign [source [$gate findITerm CLK]] net found
  say "spare_clock_gate/CLK from [describe $found]"
  # In a lane below the root gate, which is closed in idle, so that the spare
  # clock's tree draws no power there. The spine's stays on the free clock.
  # The trace stops at the first clock gate above.
  set parent [dict get {cir_lane u_root_gate.u_cell/GCLK masthead_cir {port clk_core}} $level]
  if {[describe $found] ne $parent} { miss "spare_clock_gate/CLK is not below $parent" }

  lassign [source [$gate findITerm SCE]] net found
  set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
  say "spare_clock_gate/SCE from net $net_name ([describe $found])"
  if {![dict exists $test_enables $net_name]} { miss "spare_clock_gate/SCE is not on the test enable of the level's clock gates" }

  lassign [source [$gate findITerm GATE]] net found
  say "spare_clock_gate/GATE from [describe $found]"
  if {[describe $found] ne "spare_clock_enable/Q"} { miss "spare_clock_gate/GATE is not driven by spare_clock_enable/Q" }

  set gclk [[$gate findITerm GCLK] getNet]
  set ends {}
  if {$gclk ne "NULL"} { set ends [reached $gclk] }
  say "spare_clock_gate/GCLK reaches [llength $ends] pins"
  foreach end $ends {
    if {![regexp {^spare_([0-9]+_flop_[0-9]+|clock_enable)/CLK$} $end]} { fault "pins other than spare flop clocks on the spare clock" $end }
  }
}

if {$enable eq "NULL" || [[$enable getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
  miss "the level has no spare_clock_enable of sg13g2_sdfrbpq_1"
} else {
  check_tied [$enable findITerm D] "" tielo

  lassign [source [$enable findITerm CLK]] net found
  if {[describe $found] ne "spare_clock_gate/GCLK"} { fault "spare flop clocks off spare_clock_gate/GCLK" "spare_clock_enable ([describe $found])" }

  lassign [source [$enable findITerm RESET_B]] net found
  set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
  say "spare_clock_enable/RESET_B from net $net_name ([describe $found])"
  if {![dict exists $core_resets $net_name]} { miss "spare_clock_enable/RESET_B is not on a reset of the core clock registers" }

  set q [[$enable findITerm Q] getNet]
  set ends {}
  if {$q ne "NULL"} { set ends [reached $q] }
  foreach end $ends {
    if {$end ne "spare_clock_gate/GATE" && ![string match */SCD $end] && ![string match "port scan_out*" $end]} {
      fault "spare_clock_enable/Q loads other than the gate and a scan chain" $end
    }
  }
}

# spare flops on the scan chain
foreach inst $flops {
  set name [$inst getName]
  regexp {^spare_([0-9]+)_} $name -> cluster

  lassign [source [$inst findITerm SCE]] net found
  if {$net eq "NULL" || [$net getName] ne $port_net(scan_en)} { fault "spare flops off the scan enable" "$name ([describe $found])" }

  lassign [source [$inst findITerm SCD]] net found
  set driver [describe $found]
  if {![regexp {/Q$} $driver] && ![string match "port scan_in*" $driver]} {
    fault "spare flops whose SCD is not on a scan chain" "$name ($driver)"
  }

  # free: tied, on the spare clock
  if {![dict exists $used $name]} {
    check_tied [$inst findITerm D] $cluster tielo
    check_tied [$inst findITerm RESET_B] $cluster tiehi
    lassign [source [$inst findITerm CLK]] net found
    if {[describe $found] ne "spare_clock_gate/GCLK"} { fault "spare flop clocks off spare_clock_gate/GCLK" "$name ([describe $found])" }
    continue
  }

  # in use: core clock tree, a reset, Q still on the chain
  lassign [source [$inst findITerm CLK] 1] net found
  if {[describe $found] ne "port clk_core"} {
    fault "spare flops in use not clocked from port clk_core through the tree" "$name ([describe $found])"
  }

  lassign [source [$inst findITerm RESET_B]] net found
  lassign [lindex $found 0] kind driver
  if {[llength $found] != 1 || ($kind eq "pin" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]])} {
    fault "spare flops in use with RESET_B on a tie or undriven" "$name ([describe $found])"
  }

  set q [[$inst findITerm Q] getNet]
  set chained 0
  if {$q ne "NULL"} {
    foreach end [reached $q] {
      if {[string match */SCD $end] || [string match "port scan_out*" $end]} { set chained 1 }
    }
  }
  if {!$chained} { fault "spare flops in use whose Q leaves the scan chain" $name }
}

# don't-touch
# The flops and the spare clock gate share nets with the logic, where a held
# load stops the resizer, so the flow leaves them free. Their cells are
# checked above.
dict for {name inst} $spares {
  if {[regexp {^spare_(\d+_flop_\d+|clock_gate|clock_enable)$} $name] || [dict exists $used $name]} continue
  if {![$inst isDoNotTouch]} { fault "spares that are not don't-touch" $name }
}

dict for {rule names} $::faults {
  set examples [lrange $names 0 2]
  miss "$rule ([llength $names]), such as [join $examples {, }]"
}

# spare map for the integrator, one row a spare
if {[info exists ::env(SPARES_MAP)] && $::env(SPARES_MAP) ne ""} {
  file mkdir [file dirname $::env(SPARES_MAP)]
  set stream [open $::env(SPARES_MAP) w]
  puts $stream "instance,cell,x_um,y_um,orientation,used"
  foreach name [lsort [dict keys $spares]] {
    set inst [dict get $spares $name]
    set box [$inst getBBox]
    puts $stream [format "%s,%s,%.2f,%.2f,%s,%s" $name [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient] \
      [expr {[dict exists $used $name] ? "yes" : "no"}]]
  }
  close $stream
  say "spare map written to $::env(SPARES_MAP)"
}

say ""
say [format "figure spare_share_pct %.3f" $share]
if {[dict size $centres] && [llength $registers]} { say [format "figure spare_max_distance_um %.2f" $worst_distance] }
say "figure spare_clusters [dict size $clusters]"
say "figure spare_cells [dict size $spares]"
say "figure spare_used [dict size $used]"
say "figure spare_free $free_count"
say [format "figure spare_free_share_pct %.3f" $free_share]
finish done
