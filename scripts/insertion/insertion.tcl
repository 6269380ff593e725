# Clock insertion, clock net fanout and clock gating share of one level, at the slow corner

# settings
foreach name {INSERTION_LEVEL INSERTION_DB INSERTION_SDC INSERTION_LIBS INSERTION_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "insertion: $name is not set"
    exit 2
  }
}
set level $::env(INSERTION_LEVEL)
set report_path $::env(INSERTION_REPORT)
set spef [expr {[info exists ::env(INSERTION_SPEF)] ? $::env(INSERTION_SPEF) : ""}]
set lane_report [expr {[info exists ::env(INSERTION_LANE_REPORT)] ? $::env(INSERTION_LANE_REPORT) : ""}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2"}]

# Limits of the specification, derated. The lane's core figure counts from
# its own clk_core pin, the top's from the block pin through the lanes.
set limits(cir_lane,clk_core) 2.7
set limits(masthead_cir,clk_core) 5.1
set limits(masthead_cir,clk_sample) 2.7
set fanout_limit 8
set gated_target 90.0

# The SRAM clock plan is 0.7 ns before the mean of the lane registers. The
# gate that clocks each macro sits on a tap of the built tree, one buffer
# stage apart, so the lead is held to the plan within 0.2 ns.
set macro_lead_plan 0.7
set macro_lead_tolerance 0.2

set ::lines {}
set ::failures {}
proc say {text} { lappend ::lines $text; puts $text }
proc miss {text} { lappend ::failures $text; say "  MISS $text" }

proc finish {status} {
  if {$status eq "error"} {
    say "INSERTION ERROR"
  } elseif {[llength $::failures]} {
    say "INSERTION FAIL ([llength $::failures] missed)"
  } else {
    say "INSERTION PASS"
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

if {$level ni {cir_lane masthead_cir}} { cannot_run "INSERTION_LEVEL is $level, not cir_lane or masthead_cir" }
foreach path [list $::env(INSERTION_DB) $::env(INSERTION_SDC) {*}$::env(INSERTION_LIBS) {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $path]} { cannot_run "$path does not exist" }
}

# Internal insertion of the lane, from its own run of this script
array set lane_figures {}
if {$level eq "masthead_cir"} {
  if {$lane_report eq "" || ![file isfile $lane_report]} { cannot_run "the lane's insertion report ($lane_report) does not exist" }
  set stream [open $lane_report]
  set lane_database unknown
  foreach line [split [read $stream] \n] {
    if {[regexp {^figure (\S+) (\S+)$} $line -> name value]} { set lane_figures($name) $value }
    regexp {^database (\S+),} $line -> lane_database
  }
  close $stream
  foreach name {clk_core_latest_ns clk_ring_latest_ns flops gated_flops} {
    if {![info exists lane_figures($name)] || ![string is double -strict $lane_figures($name)]} {
      cannot_run "the lane's report $lane_report has no figure $name"
    }
  }
}

# views and database
define_corners slow
foreach lib $::env(INSERTION_LIBS) { read_liberty -corner slow $lib }
read_db $::env(INSERTION_DB)
source $platform/setRC.tcl

# constraints on the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $::env(INSERTION_SDC)} message]} { cannot_run "the SDC does not read: $message" }
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  read_spef $spef
  set parasitics "from $spef"
}

set block [ord::get_db_block]
say "Clock insertion of $level"
say "database $::env(INSERTION_DB), constraints $::env(INSERTION_SDC)"
say "slow corner, the constraints' late derate, parasitics $parasitics"
say ""

# sinks that the timer knows, by their database names
# Macros count among the edge-triggered registers, so flops are the rest.
proc database_name {pin} {
  set term [sta::sta_to_db_pin $pin]
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { dict set flop_pins [database_name $pin] 1 }
}
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] { dict set latch_pins [database_name $pin] 1 }

# clock networks, traced from each clock's source port
# Each record is {clock pin_name kind gated inverted}. A gate's clock input
# passes the clock on, inverters flip the edge, and antenna diodes are no load.
set sinks {}
set clock_nets {}
set unknown {}
set tree_cells 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { cannot_run "clock $clock_name has [llength $sources] sources, not one port" }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL"} { cannot_run "clock $clock_name does not start at a port" }
  set queue [list [list [$port getNet] 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated inverted
    if {[dict exists $clock_nets [$net getName]]} continue
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin_name "[$inst getName]/[[$term getMTerm] getName]"
      if {[string match sg13g2_antenna* $master]} continue
      incr loads
      if {[[$inst getMaster] isBlock]} {
        lappend sinks [list $clock_name $pin_name macro $gated $inverted]
      } elseif {[dict exists $flop_pins $pin_name]} {
        lappend sinks [list $clock_name $pin_name flop $gated $inverted]
      } elseif {[dict exists $latch_pins $pin_name]} {
        lappend sinks [list $clock_name $pin_name latch $gated $inverted]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master] || ($master eq "sg13g2_slgcp_1" && [[$term getMTerm] getName] eq "CLK")} {
        incr tree_cells
        set flips [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
        set behind [expr {$gated || $master eq "sg13g2_slgcp_1"}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $behind $flips] }
        }
      } else {
        lappend unknown "$pin_name ($master) on $clock_name"
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} { incr loads }
    }
    dict set clock_nets [$net getName] [list $clock_name $loads]
  }
}
if {[llength $unknown]} {
  cannot_run "the clock reaches pins that are neither tree, gate nor sink, such as [join [lrange $unknown 0 4] {, }]"
}
if {$tree_cells == 0} { cannot_run "no clock net has a buffer, so the tree is not built" }

# latency at each sink
# A sink clocked through an odd number of inverters takes the source's fall.
foreach clock [all_clocks] {
  set source_pin([get_name $clock]) [sta::find_pin [get_full_name [lindex [get_property $clock sources] 0]]]
}
set latest {}
set register_sum {}
set register_count {}
set macro_latency {}
foreach sink $sinks {
  lassign $sink clock_name pin_name kind gated inverted
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { cannot_run "the timer has no pin $pin_name" }
  set edge [expr {$inverted ? "fall" : "rise"}]
  set value [expr {[get_property $pin arrival_max_rise] - [get_property $source_pin($clock_name) arrival_max_$edge]}]
  if {$kind eq "macro"} {
    dict set macro_latency $pin_name [list $clock_name $value]
    continue
  }
  if {![dict exists $latest $clock_name] || $value > [lindex [dict get $latest $clock_name] 0]} {
    dict set latest $clock_name [list $value $pin_name]
  }
  dict incr register_count $clock_name
  dict set register_sum $clock_name [expr {[dict exists $register_sum $clock_name] ? [dict get $register_sum $clock_name] + $value : $value}]
}

# insertion by clock
set where [expr {$level eq "masthead_cir" ? "spine register" : "register"}]
say "Insertion, latest arrival at a $where clock pin (ns)"
say [format "  %-11s %9s %9s %9s  %s" clock registers latest limit "latest register"]
foreach clock [lsort [dict keys $latest]] {
  lassign [dict get $latest $clock] value pin_name
  set limit [expr {[info exists limits($level,$clock)] ? $limits($level,$clock) : "-"}]
  say [format "  %-11s %9d %9.3f %9s  %s" $clock [dict get $register_count $clock] $value $limit $pin_name]
  if {$level eq "cir_lane" && $limit ne "-" && $value > $limit} { miss [format "%s insertion %.3f ns over the specification's %s ns" $clock $value $limit] }
}
foreach clock [array names limits $level,*] {
  set name [lindex [split $clock ,] 1]
  if {![dict exists $latest $name]} { miss "$name reaches no register" }
}

# top: through the lanes
# The lanes are macros here. Their latest internal arrival comes from the
# lane's own run and is added to the arrival at each lane's clock pin.
if {$level eq "masthead_cir"} {
  say ""
  say "Through the lanes: arrival at the lane pin plus the lane's own latest"
  say "(from $lane_report, measured on $lane_database)"
  say [format "  %-11s %-22s %9s %9s %9s" clock pin "at pin" inside total]
  set lanes 0
  dict for {pin_name record} $macro_latency {
    lassign $record clock_name value
    if {![regexp {^u_lane\d+/(clk_core|clk_ring)$} $pin_name -> port]} {
      cannot_run "the clock $clock_name reaches the macro pin $pin_name, which is no lane clock"
    }
    incr lanes
    set inside $lane_figures(${port}_latest_ns)
    set total [expr {$value + $inside}]
    say [format "  %-11s %-22s %9.3f %9.3f %9.3f" $clock_name $pin_name $value $inside $total]
    if {![info exists lane_latest($clock_name)] || $total > [lindex $lane_latest($clock_name) 0]} {
      set lane_latest($clock_name) [list $total $pin_name]
    }
  }
  if {$lanes != 8} { cannot_run "found $lanes lane clock pins, not the clk_core and clk_ring of four lanes" }

  # The plan keeps the spine's registers up to 0.3 ns below the lanes' latest.
  say ""
  say "Insertion from the block pin, spine and lane registers together (ns)"
  say [format "  %-11s %9s %9s %9s %9s" clock spine lanes latest limit]
  foreach clock [lsort [dict keys $latest]] {
    set spine [lindex [dict get $latest $clock] 0]
    set lanes_value [expr {[info exists lane_latest($clock)] ? [lindex $lane_latest($clock) 0] : ""}]
    set value [expr {$lanes_value eq "" ? $spine : max($spine, $lanes_value)}]
    set limit [expr {[info exists limits($level,$clock)] ? $limits($level,$clock) : "-"}]
    set lanes_shown [if {$lanes_value eq ""} { string cat - } { format %.3f $lanes_value }]
    say [format "  %-11s %9.3f %9s %9.3f %9s" $clock $spine $lanes_shown $value $limit]
    if {$limit ne "-" && $value > $limit} { miss [format "%s insertion %.3f ns over the specification's %s ns" $clock $value $limit] }
    # The plan keeps the spine's latest core register up to 0.3 ns below the
    # lanes' latest, and never above it.
    if {$clock eq "clk_core" && $lanes_value ne ""} {
      set below [expr {$lanes_value - $spine}]
      say [format "  %-11s spine's latest %.3f ns below the lanes' latest (plan 0 to 0.3)" $clock $below]
      if {$below < 0 || $below > 0.3} { miss [format "spine's latest core register %.3f ns below the lanes' latest, not 0 to 0.3" $below] }
    }
  }
}

# SRAM clocks
say ""
set srams [dict filter $macro_latency script {pin_name record} { string match RM_IHPSG13_* [[[$block findInst [file dirname $pin_name]] getMaster] getName] }]
if {$level eq "cir_lane"} {
  if {![dict exists $register_count clk_core]} { cannot_run "no register on clk_core" }
  set mean [expr {[dict get $register_sum clk_core] / [dict get $register_count clk_core]}]
  say [format "SRAM clock pins against the clk_core registers' mean of %.3f ns (plan %.1f ns early, within %.1f)" $mean $macro_lead_plan $macro_lead_tolerance]
  if {[dict size $srams] == 0} { cannot_run "no SRAM clock pin on any clock" }
  dict for {pin_name record} $srams {
    lassign $record clock_name value
    set lead [expr {$mean - $value}]
    say [format "  %-36s %-9s %7.3f ns, %6.3f ns early" $pin_name $clock_name $value $lead]
    if {$clock_name eq "clk_core" && abs($lead - $macro_lead_plan) > $macro_lead_tolerance} {
      miss [format "%s is %.3f ns early, not %.1f within %.1f" $pin_name $lead $macro_lead_plan $macro_lead_tolerance]
    }
  }
} else {
  say "SRAM clock pins: none at this level, since the SRAMs are inside the lanes"
  if {[dict size $srams]} { cannot_run "the top holds SRAMs of its own, which this check does not expect" }
}

# clock net fanout
# Antenna diodes are no load for the kit's fanout limit.
say ""
set widest {}
set over 0
dict for {net_name record} $clock_nets {
  lassign $record clock_name loads
  if {$widest eq "" || $loads > [lindex $widest 1]} { set widest [list $net_name $loads] }
  if {$loads > $fanout_limit} {
    incr over
    if {$over <= 10} { miss "clock net $net_name of $clock_name drives $loads loads" }
  }
}
say "Clock nets: [dict size $clock_nets], widest [lindex $widest 0] with [lindex $widest 1] loads (limit $fanout_limit), $over over"
if {$over > 10} { miss "[expr {$over - 10}] more clock nets over the fanout limit" }

# clock gating share
# Every flop of the level counts, so one that no clock reaches counts as ungated.
say ""
set reached {}
foreach sink $sinks {
  lassign $sink clock_name pin_name kind behind
  if {$kind eq "flop"} { dict set reached $pin_name $behind }
}
set flops [dict size $flop_pins]
set gated [tcl::mathop::+ 0 {*}[dict values $reached]]
if {$flops <= 0} { cannot_run "the level has no flop" }
if {[dict size $reached] < $flops} {
  say "[expr {$flops - [dict size $reached]}] flops are reached by no clock and count as ungated"
}
set share [expr {100.0 * $gated / $flops}]
say [format "Flops behind sg13g2_slgcp_1: %d of %d (%.1f%%, target %.0f%%)" $gated $flops $share $gated_target]
if {$share < $gated_target} { miss [format "only %.1f%% of the flops are behind a clock gate" $share] }
if {$level eq "masthead_cir"} {
  set block_flops [expr {$flops + 4 * $lane_figures(flops)}]
  set block_gated [expr {$gated + 4 * $lane_figures(gated_flops)}]
  set block_share [expr {100.0 * $block_gated / $block_flops}]
  say [format "With the four lanes' own flops: %d of %d (%.1f%%)" $block_gated $block_flops $block_share]
  if {$block_share < $gated_target} { miss [format "only %.1f%% of the block's flops are behind a clock gate" $block_share] }
}

# figures for the top's run
say ""
foreach clock [lsort [dict keys $latest]] {
  say [format "figure %s_latest_ns %.4f" $clock [lindex [dict get $latest $clock] 0]]
}
say "figure flops $flops"
say "figure gated_flops $gated"
finish done
