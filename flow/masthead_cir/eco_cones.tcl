# Functional ECO, cones: the fixed RTL's changed cones copied into release 1.0's routed top
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
source $::env(PROJECT_ROOT)/flow/masthead_cir/eco_common.tcl
set work $::env(BUILD_DIR)/work
file mkdir $work $::env(BUILD_DIR)/reports
read_db $::env(ECO_BASE)/final/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the base as the later stages compare with it
# Cells with their masters and places, for the reports, and each net's pins,
# for the routing stage, which routes again exactly the nets that changed.
write_verilog $work/base.v
write_def $work/base.def
set stream [open $work/base_cells.tsv w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $stream [join [list [plain_name [$inst getName]] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \t]
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $stream [join [list port:[$bterm getName] port [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \t]
}
close $stream
set stream [open $work/base_pins.tsv w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  puts $stream "[plain_name [$net getName]]\t[net_pins $net]"
}
close $stream

# cone patch
# Both synthesized netlists and this database's netlist are simulated side by
# side (eco_cones.py), so the patch reuses every net here that already
# carries a wanted function and copies only the rest of the new cones.
# Synthesis maps to the plain flops, and the flow's scan replacement to their
# scan twins.
set liberty [lsearch -inline -glob $::env(TYP_LIB_FILES) *sg13g2_stdcell_typ*]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
exec $python $::env(PROJECT_ROOT)/flow/masthead_cir/eco_cones.py --top $::env(DESIGN_NAME) \
  --liberty $liberty --lef [string trim $::env(ADDITIONAL_LEFS)] \
  --base $::env(ECO_BASE)/synth/1_synth.v --new $::env(BUILD_DIR)/synth/1_synth.v \
  --db $work/base.v --locations $work/base_cells.tsv \
  --scan-map sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1,sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
  --skip-port scan_out --prefix eco_ \
  --patch $work/cones.patch --report $::env(BUILD_DIR)/reports/eco_cones.rpt >@ stdout 2>@ stderr

# database objects by the patch's names
set insts [dict create]
foreach inst [$block getInsts] { dict set insts [plain_name [$inst getName]] $inst }
set nets [dict create]
foreach net [$block getNets] { dict set nets [plain_name [$net getName]] $net }
proc patch_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    if {![string match eco_* $name]} { utl::error FLW 200 "the patch names a net $name that the database lacks" }
    dict set nets $name [odb::dbNet_create $block $name]
  }
  dict get $nets $name
}
proc patch_inst {name} {
  global insts
  if {![dict exists $insts $name]} { utl::error FLW 201 "the patch names a cell $name that the database lacks" }
  dict get $insts $name
}

# patch
set db [ord::get_db]
set added {}
set clocked [dict create]
set emptied {}
set stream [open $work/cones.patch]
foreach line [split [read $stream] \n] {
  if {$line eq ""} continue
  set words [split $line \t]
  switch [lindex $words 0] {
    new {
      lassign $words - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
      dict set insts $name $inst
      lappend added $name
    }
    connect {
      lassign $words - name pin net
      [[patch_inst $name] findITerm $pin] connect [patch_net $net]
    }
    reconnect {
      lassign $words - name pin net
      set term [[patch_inst $name] findITerm $pin]
      lappend emptied [$term getNet]
      $term disconnect
      $term connect [patch_net $net]
    }
    clock {
      lassign $words - name mates
      dict set clocked $name [split $mates " "]
    }
    remove {
      set inst [patch_inst [lindex $words 1]]
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { lappend emptied [$term getNet] }
      }
      odb::dbInst_destroy $inst
      dict unset insts [lindex $words 1]
    }
    default { utl::error FLW 202 "unknown patch line: $line" }
  }
}
close $stream

# nets left without pins
set destroyed 0
foreach net [lsort -unique $emptied] {
  if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  dict unset nets [plain_name [$net getName]]
  odb::dbNet_destroy $net
  incr destroyed
}
utl::info FLW 203 "[llength $added] cells added, $destroyed nets left without pins removed"

# first places
# Each new cell starts at the median of the cells that it connects to,
# leaving out clock, reset and scan pins, which reach too far to say where it
# belongs; the median, since one long net to a lane's buffer would drag a
# mean away. Cells that connect only to new cells follow in later rounds.
proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}
set placed [dict create]
for {set round 0} {$round < 5} {incr round} {
  foreach name $added {
    set points {}
    foreach term [[dict get $insts $name] getITerms] {
      set net [$term getNet]
      if {[[$term getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set other_name [plain_name [$inst getName]]
        if {$other_name eq $name || [[$other getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
        if {$other_name in $added} {
          if {[dict exists $placed $other_name]} { lappend points [dict get $placed $other_name] }
          continue
        }
        lappend points [center $inst]
      }
    }
    if {![llength $points]} continue
    dict set placed $name [list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]]
  }
}
foreach name $added {
  if {![dict exists $placed $name]} { utl::error FLW 204 "no place found for $name" }
  lassign [dict get $placed $name] x y
  set inst [dict get $insts $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# clocks
# A new flop takes the clock leaf of the nearest register of its unit on the
# same clock, among the leaves that still have room: Liberty's fanout limit
# of 8 binds the clock tree too.
set leaf_limit 8
dict for {name mates} $clocked {
  set inst [dict get $insts $name]
  lassign [center $inst] x y
  set choice ""
  set best 1e9
  foreach mate $mates {
    set mate_inst [patch_inst $mate]
    set net [[$mate_inst findITerm CLK] getNet]
    set sinks [llength [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]]
    if {$sinks >= $leaf_limit} continue
    lassign [center $mate_inst] mate_x mate_y
    set distance [expr {abs($mate_x - $x) + abs($mate_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set choice $net
    }
  }
  if {$choice eq ""} { utl::error FLW 205 "every clock leaf of the registers beside $name is full" }
  [$inst findITerm CLK] connect $choice
  utl::info FLW 206 [format "%s clocked from %s, %.0f um from its register" $name [$choice getName] $best]
}

# diodes beside new gates that a lane drives
# The lane's abstract states no antenna area, as for the flow's own diodes.
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
foreach name $added {
  set inst [dict get $insts $name]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![[[$driver getInst] getMaster] isBlock]} continue
    set cell [odb::dbInst_create $block $diode eco_antenna_[incr diodes]]
    [$cell findITerm A] connect [$term getNet]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    lappend added eco_antenna_$diodes
  }
}
utl::info FLW 207 "$diodes diodes beside new gates that a lane drives"

global_connect
set stream [open $work/added.txt w]
puts $stream [join $added \n]
close $stream
save_stage cones
