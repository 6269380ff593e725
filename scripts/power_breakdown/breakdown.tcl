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
  if {[regexp {^sg13g2_decap} $master]} { return decap }
  if {[regexp {^sg13g2_(fill|antenna)} $master]} { return fill }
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
      if {[regexp {^(RM_IHP|cir_lane|sg13g2_(s?dfr|sdfb|dfrbp|dll|dlh|fill|decap|antenna))} $master]} continue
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
  if {[string match spare_* $name]} { return spares }
  set parts [split $name .]
  if {[llength $parts] < 2} { return other }
  set first [lindex $parts 0]
  if {$first eq "u_spine" || $first eq "u_correlator"} {
    return [regsub {\[.*} [lindex $parts 0].[lindex $parts 1] {}]
  }
  return [regsub {\[.*|_gate$} $first {}]
}

# unit to unassigned logic, back to its drivers or forward to its loads
proc claim {queue direction} {
  global kind unit
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      set label $unit([string map {\\ {}} [$inst getName]])
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL"} continue
        if {$direction eq "back"} {
          if {![$term isInputSignal] || [$net getFirstOutput] eq "NULL"} continue
          set neighbours [list [[$net getFirstOutput] getInst]]
        } else {
          if {![$term isOutputSignal]} continue
          set neighbours {}
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend neighbours [$load getInst] }
          }
        }
        foreach neighbour $neighbours {
          set neighbour_name [string map {\\ {}} [$neighbour getName]]
          if {$kind($neighbour_name) ne "logic" || [info exists unit($neighbour_name)]} continue
          set unit($neighbour_name) $label
          lappend next $neighbour
        }
      }
    }
    set queue $next
  }
}

array set kind {}
array set unit {}
set functional {}
set spare {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set kind($name) [kind_of $name $master]
  if {[info exists clock_cell($name)]} { set kind($name) clock }
  if {$kind($name) ni {register gate macro}} continue
  set unit($name) [unit_of $name]
  if {$unit($name) eq "spares"} { lappend spare $inst } else { lappend functional $inst }
}

# The spare flops share the reset and scan enable trees with the function,
# so the function claims its logic first and the spares take what is left.
claim $functional back
claim $spare back

# logic that feeds only ports, to the unit that drives it
set drivers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists unit($name)] && $kind($name) in {register macro logic}} { lappend drivers $inst }
}
claim $drivers forward

# unused spares, with their ties and diodes
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![info exists unit($name)] && [string match spare_* $name]} { set unit($name) spares }
}

# tree cells by the units of the registers, gates and macros below them
proc tree_units {inst} {
  global kind unit tree
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists tree($name)]} { return $tree($name) }
  set tree($name) {}
  set labels {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach term [[$output getNet] getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      set load_name [string map {\\ {}} [$load getName]]
      if {$kind($load_name) eq "clock"} {
        lappend labels {*}[tree_units $load]
      } elseif {$kind($load_name) in {register gate macro}} {
        lappend labels $unit($load_name)
      }
    }
  }
  set tree($name) [lsort -unique $labels]
  return $tree($name)
}

array set tree {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$kind($name) ne "clock"} continue
  set labels [tree_units $inst]

  # dummy loads take their driver's units
  if {[llength $labels] == 0} {
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getFirstOutput] eq "NULL"} continue
      set source [[[$term getNet] getFirstOutput] getInst]
      set source_name [string map {\\ {}} [$source getName]]
      if {$kind($source_name) eq "clock"} { set labels [tree_units $source] }
      if {$kind($source_name) eq "gate"} { set labels [list $unit($source_name)] }
    }
  }
  set unit($name) [expr {[llength $labels] > 0 ? [join $labels] : "none"}]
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
