# Cell power of one sign-off power run, by unit and by kind.
# Reads the libraries, database, parasitics and activity that the run used
# (named in its power.tcl) and writes one row for each leaf cell.
# Usage: openroad -exit -no_splash breakdown.tcl (POWER_RUN and BREAKDOWN_OUT in the environment)

set run $::env(POWER_RUN)
set out $::env(BREAKDOWN_OUT)

# the run's inputs
namespace eval ::so {}
set script [open $run/power/power.tcl]
set text [read $script]
close $script
foreach key {libs odb spef annotate} {
  if {![regexp -line "^set ::so::$key .*\$" $text line]} {
    puts "BREAKDOWN ERROR: $run/power/power.tcl names no $key"
    exit 1
  }
  eval $line
}
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
source $::so::annotate

# kinds by cell
proc kind_of {name master} {
  if {[regexp {^(RM_IHP|cir_lane)} $master]} { return macro }
  if {[regexp {^sg13g2_(fill|decap|tiehi|tielo|antenna)} $master]} { return fill }
  if {[regexp {^sg13g2_s?lgcp} $master]} { return gate }
  if {[regexp {^clk(buf|load|inv)} $name]} { return clock }
  if {[regexp {^sg13g2_(s?dfr|sdfb|dfrbp|dll|dlh)} $master]} { return register }
  return logic
}

# The clock network from the clock ports through buffers, inverters and gates
# to the register clock pins, whatever the cells are named
set block [ord::get_db_block]
set nets {}
foreach port [$block getBTerms] {
  if {[string match clk_* [$port getName]] && [$port getIoType] eq "INPUT"} { lappend nets [$port getNet] }
}
array set seen {}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {$net eq "NULL" || [info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(RM_IHP|cir_lane|sg13g2_(s?dfr|sdfb|dfrbp|dll|dlh))} $master]} continue
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp {^sg13g2_s?lgcp} $master] && [[$term getMTerm] getName] ne "CLK"} continue
      if {![regexp {^sg13g2_s?lgcp} $master]} { set clock_cell($name) 1 }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend next [$output getNet] }
      }
    }
  }
  set nets $next
}

# units of registers, gates and macros by name, of logic by the nearest
# register or gate that it feeds
proc unit_of {name} {
  regsub {\\} $name {} name
  set parts [split $name .]
  if {[llength $parts] < 2} { return other }
  set first [lindex $parts 0]
  if {$first eq "u_spine" || $first eq "u_correlator"} {
    return [regsub {\[.*} [lindex $parts 0].[lindex $parts 1] {}]
  }
  return [regsub {\[.*|_gate$} $first {}]
}

array set kind {}
array set unit {}
set queue {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set kind($name) [kind_of $name $master]
  if {[info exists clock_cell($name)]} { set kind($name) clock }
  if {$kind($name) in {register gate macro}} {
    set unit($name) [unit_of $name]
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set label $unit([string map {\\ {}} [$inst getName]])
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set source_name [string map {\\ {}} [$source getName]]
      if {$kind($source_name) ne "logic" || [info exists unit($source_name)]} continue
      set unit($source_name) $label
      lappend next $source
    }
  }
  set queue $next
}

# power with the recorded activity
set scene [sta::cmd_scene]
array set power {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power($name) [sta::instance_power $inst $scene]
}

# register clock pins alone: every other pin of a register made quiet
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![info exists kind($name)] || $kind($name) ne "register"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] in {CLK GATE GATE_N}} continue
    sta::set_power_pin_activity $pin 0.0 0.0
  }
}
set table [open $out w]
puts $table "instance\tcell\tunit\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![info exists kind($name)]} {
    puts "BREAKDOWN ERROR: $name is in the timer but not in the database"
    exit 1
  }
  set clock_pin 0.0
  if {$kind($name) eq "register"} { set clock_pin [lindex [sta::instance_power $inst $scene] 0] }
  set label [expr {[info exists unit($name)] ? $unit($name) : "none"}]
  puts $table [join [list $name [get_property $inst ref_name] $label $kind($name) {*}$power($name) $clock_pin] \t]
  incr count
}
close $table
puts "BREAKDOWN ROWS $count"
