# Top ECO on the routed database: the router's last markers
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
if {[info exists ::env(STAGE_PROCS)]} { source $::env(STAGE_PROCS) }
set start $::env(BUILD_DIR)/routed/6_final.odb
file mkdir $::env(BUILD_DIR)/reports $::env(BUILD_DIR)/final

# parasitics of the routed top
# Extraction rewrites the wires that it measures, so it runs in a session of
# its own and the edits start from intact wires.
proc extract_apart {database prefix} {
  set extraction $::env(OBJECTS_DIR)/extract_[file tail $prefix].tcl
  set file [open $extraction w]
  puts $file "source $::env(PROJECT_ROOT)/flow/common/stage.tcl"
  puts $file "read_db $database"
  puts $file "write_corner_spefs $prefix"
  close $file
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $extraction >@ stdout 2>@ stderr
}
set routed_spef $::env(RESULTS_DIR)/routed
extract_apart $start $routed_spef

# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read once the routed parasitics are in.
read_db $start
apply_settings
set ::clock_tree_built 1
read_corner_spefs $routed_spef
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

utl::teeFileBegin $::env(BUILD_DIR)/reports/eco_before.rpt
report_tns
report_wns
report_worst_slack -min
report_checks -corner slow -path_delay max -group_path_count 25 -format end -slack_max 0
report_checks -corner fast -path_delay min -group_path_count 25 -format end -slack_max 0
utl::teeFileEnd

# cells and net pins before the edits
remove_fill
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
proc net_pins {net} {
  lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName]/[[$term getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set moved {}
set marker_nets {}

# router markers
# The detailed route leaves its last markers in its report. The cells under
# each one move by a few sites, so that their pins meet the crossing wires
# elsewhere, and the nets of the marker are routed again.
set report $::env(BUILD_DIR)/reports/route_drc.rpt
if {![file exists $report]} { utl::error FLW 90 "no marker report $report" }
set stream [open $report]
set text [read $stream]
close $stream
set markers [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text]
utl::info FLW 91 "[expr {[llength $markers] / 6}] router markers"
set boxes {}
foreach {match sources x1 y1 x2 y2} $markers {
  # words, not a list, so that the escaped brackets of a name stay
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.*)$} $source -> name]} { lappend marker_nets $name }
  }
  lappend boxes [list $x1 $y1 $x2 $y2]
}

# sign-off's DRC markers
# The kit's deck finds spacings that the router's own check passes. Each
# point in drc_markers.txt is taken like a router marker, and the nets of the
# moved cells are routed again with them.
set stream [open $::env(PROJECT_ROOT)/flow/masthead_cir/drc_markers.txt]
set listed 0
foreach line [split [read $stream] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  if {![regexp {^([\d.]+)\s+([\d.]+)$} $line -> x y]} { utl::error FLW 164 "drc_markers.txt: cannot read '$line'" }
  incr listed
  lappend boxes [list $x $y $x $y]
}
close $stream
utl::info FLW 165 "$listed markers of sign-off's DRC"

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach marker $boxes {
  lassign $marker x1 y1 x2 y2
  set box [list [expr {round(($x1 - 0.5) * $dbu)}] [expr {round(($y1 - 0.5) * $dbu)}] \
    [expr {round(($x2 + 0.5) * $dbu)}] [expr {round(($y2 + 0.5) * $dbu)}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set bbox [$inst getBBox]
    if {[$bbox xMax] < [lindex $box 0] || [$bbox xMin] > [lindex $box 2]} continue
    if {[$bbox yMax] < [lindex $box 1] || [$bbox yMin] > [lindex $box 3]} continue
    if {$inst in $moved} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 3 * $site_width}] $y
    lappend moved $inst
    utl::info FLW 92 "[$inst getName] moved by three sites from a marker"
  }
}

# long clock leaves
# A half of a leaf that the clock tree stage split in two can still hold a
# register far from the others: one half held u_frame's lane_smp_q[0] and
# lane_smp_q[14], 888 um apart, and their clock slew read 193 ps at the
# typical corner against 150, or 248 ps at the slow corner. The next worst
# leaf read 106 ps there. Each leaf whose registers still span more than
# CLOCK_LEAF_SPAN and whose clock slews more than 0.15 ns at the slow corner
# is cut at the widest gap between its registers along its longer side. The
# part away from the driver gets a buffer like the driver at its centre, on
# the driver's input net where that net's fanout allows, so it keeps its
# depth.
set span_limit [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]
set leaf_slew_limit 0.15
set leaf_parts 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
  set sinks [lmap term [$net getITerms] { if {[[$term getMTerm] getName] ne "CLK"} continue; set term }]
  if {[llength $sinks] < 2} continue
  set xs [lmap term $sinks { lindex [$term getAvgXY] 1 }]
  set ys [lmap term $sinks { lindex [$term getAvgXY] 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span_limit} continue
  set slews [lmap term $sinks {
    get_property [get_pins -of_objects [get_cells [[$term getInst] getName]] -filter "name==CLK"] slew_max
  }]
  if {[tcl::mathfunc::max {*}$slews] <= $leaf_slew_limit} continue
  set axis [expr {$width > $height ? 1 : 2}]
  set sinks [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $sinks]
  set cut 1
  set widest 0
  for {set k 1} {$k < [llength $sinks]} {incr k} {
    set gap [expr {[lindex [[lindex $sinks $k] getAvgXY] $axis] - [lindex [[lindex $sinks $k-1] getAvgXY] $axis]}]
    if {$gap > $widest} { set widest $gap; set cut $k }
  }
  # Every load beyond the gap moves, the net's antenna diodes too.
  set boundary [expr {([lindex [[lindex $sinks $cut-1] getAvgXY] $axis] + [lindex [[lindex $sinks $cut] getAvgXY] $axis]) / 2}]
  set far [expr {[lindex [$driver getAvgXY] $axis] < $boundary}]
  set part {}
  foreach term [$net getITerms] {
    if {$term eq $driver} continue
    if {([lindex [$term getAvgXY] $axis] > $boundary) == $far} { lappend part $term }
  }
  set input [[[$driver getInst] findITerm A] getNet]
  set parent [expr {[llength [$input getITerms]] <= $::env(CTS_CLUSTER_SIZE) ? $input : $net}]
  incr leaf_parts
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] eco_clock_$leaf_parts]
  set leaf [odb::dbNet_create $block eco_clock_net_$leaf_parts]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  set x 0
  set y 0
  foreach term $part {
    lassign [$term getAvgXY] found term_x term_y
    set x [expr {$x + $term_x}]
    set y [expr {$y + $term_y}]
    $term disconnect
    $term connect $leaf
  }
  $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
  $buffer setPlacementStatus PLACED

  # The loads left on the driver can still lie far from it, so the driver
  # moves to their centre when the farthest is more than half the span away.
  set rest [lmap term [$net getITerms] { if {$term eq $driver} continue; set term }]
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0
  set x 0
  set y 0
  foreach term $rest {
    lassign [$term getAvgXY] found term_x term_y
    set reach [expr {max($reach, abs($term_x - $driver_x) + abs($term_y - $driver_y))}]
    set x [expr {$x + $term_x}]
    set y [expr {$y + $term_y}]
  }
  if {[llength $rest] && $reach > $span_limit / 2} {
    [$driver getInst] setLocation [expr {$x / [llength $rest]}] [expr {$y / [llength $rest]}]
    lappend moved [$driver getInst]
    utl::info FLW 178 [format "%s moves to the centre of its %d loads left, the farthest %.0f um away" \
      [[$driver getInst] getName] [llength $rest] [expr {double($reach) / $dbu}]]
  }
  utl::info FLW 160 [format "%s spans %.0f um, %d of its loads moved to a buffer %s" [$net getName] \
    [expr {double($width + $height) / $dbu}] [llength $part] [expr {$parent eq $input ? "beside its driver" : "one stage deeper"}]]
}
utl::info FLW 161 "$leaf_parts clock leaves cut"

# lane clock pins
# The tree stage balances each lane's clk_core pin together with the spine
# branches on its leaf, and it can leave one pin well after the other three,
# which moves the lanes' latest register away from the spine's. A pin later
# than every other lane's by more than 0.05 ns gets a buffer like its leaf
# driver, fed from higher up its own chain of buffers, above no other lane's
# pin. The stages skipped are those whose delays at the slow corner bring the
# pin nearest the other lanes' mean and inside their spread. The arrivals are
# read again on the final parasitics at the end of the stage.
set lane_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm clk_core]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend lane_pins $term }
}
if {[llength $lane_pins] != 4} { utl::error FLW 166 "[llength $lane_pins] lane clk_core pins, not 4" }
proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF"} { utl::error FLW 167 "no clock arrival at $pin" }
  return $value
}
proc lane_arrivals {pins} {
  set arrivals [dict create]
  foreach term $pins { dict set arrivals [[$term getInst] getName] [arrival [[$term getInst] getName]/clk_core] }
  return $arrivals
}

# each pin's chain of buffers, leaf first
set chains [dict create]
foreach term $lane_pins {
  set chain {}
  set net [$term getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set chains $term $chain
}

set spread 0.05
set arrivals [lane_arrivals $lane_pins]
set lane_fixes 0
foreach term $lane_pins {
  set lane [[$term getInst] getName]
  set others [lmap other $lane_pins { if {$other eq $term} continue; dict get $arrivals [[$other getInst] getName] }]
  set now [dict get $arrivals $lane]
  set late [expr {$now - [tcl::mathfunc::max {*}$others]}]
  if {$late <= $spread} continue
  set target [expr {[tcl::mathop::+ {*}$others] / double([llength $others])}]
  set low [expr {[tcl::mathfunc::max {*}$others] - $spread}]
  set high [expr {[tcl::mathfunc::min {*}$others] + $spread}]
  set shared {}
  foreach other $lane_pins { if {$other ne $term} { lappend shared {*}[dict get $chains $other] } }
  set chain [dict get $chains $term]
  set leaf [lindex $chain 0]
  set best [list "" [expr {abs($now - $target)}] 0.0]
  for {set skip 1} {$skip + 1 < [llength $chain]} {incr skip} {
    set feed [lindex $chain [expr {$skip + 1}]]
    if {$feed in $shared} break
    if {[llength [[[$feed findITerm X] getNet] getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
    set saved [expr {[arrival [[lindex $chain 1] getName]/X] - [arrival [$feed getName]/X]}]
    set predicted [expr {$now - $saved}]
    if {$predicted < $low || $predicted > $high} continue
    set distance [expr {abs($predicted - $target)}]
    if {$distance < [lindex $best 1]} { set best [list $feed $distance $saved] }
  }
  lassign $best feed distance saved
  if {$feed eq ""} {
    utl::warn FLW 169 [format "%s/clk_core %.3f ns after the other lanes' latest, and no buffer of its own chain brings it within %.2f ns of them" \
      $lane $late $spread]
    continue
  }
  incr lane_fixes
  set buffer [odb::dbInst_create $block [$leaf getMaster] eco_lane_clock_$lane_fixes]
  set wire [odb::dbNet_create $block eco_lane_clock_net_$lane_fixes]
  $wire setSigType CLOCK
  [$buffer findITerm A] connect [[$feed findITerm X] getNet]
  [$buffer findITerm X] connect $wire
  $term disconnect
  $term connect $wire
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 174 [format "%s/clk_core %.3f ns after the other lanes' latest, fed from %s to save %.3f ns against their mean of %.3f ns" \
    $lane $late [$feed getName] $saved $target]
}
utl::info FLW 175 "$lane_fixes lane clock pins moved up their chains"

# spine clock leaves
# The tree stage builds every buffer here from sg13g2_buf_16, far more drive
# than a leaf of at most eight registers needs, and that drive is switched in
# every workload. Each leaf driver that reaches no lane takes sg13g2_buf_8.
# Where a register's clock then moves by more than leaf_shift, late at the
# slow corner or early at the fast one, the nearest smaller leaf driver above
# it goes back to sg13g2_buf_16, or else those beside its path, whose smaller
# inputs sped up the net that it shares with them. The check repeats, since
# each change moves the neighbours.
set db [ord::get_db]
set leaf_shift 0.03
set small_leaf [$db findMaster sg13g2_buf_8]
set large_leaf [$db findMaster sg13g2_buf_16]
proc clock_net {inst} {
  if {[[$inst getMaster] isBlock] || [string match sg13g2_antenna* [[$inst getMaster] getName]]} { return "" }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} { return "" }
  return [$output getNet]
}
set ::lane_nets {}
proc reaches_lane {net} {
  if {[dict exists $::lane_nets [$net getName]]} { return [dict get $::lane_nets [$net getName]] }
  set found 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} { set found 1; break }
    set output [clock_net $inst]
    if {$output ne "" && [reaches_lane $output]} { set found 1; break }
  }
  dict set ::lane_nets [$net getName] $found
  return $found
}

# every register clock pin of the top with its arrivals
set clock_pins {}
foreach inst [$block getInsts] {
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || [clock_net $inst] ne ""} continue
  lappend clock_pins $term
}
proc clock_arrivals {terms} {
  lmap term $terms {
    set pin [get_pins [[$term getInst] getName]/CLK]
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
}
set clock_before [clock_arrivals $clock_pins]

set downsized {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $large_leaf} continue
  set output [clock_net $inst]
  if {$output eq "" || [reaches_lane $output] || [reaches_lane [[$inst findITerm A] getNet]]} continue
  set sinks [lmap term [$output getITerms] { if {[[$term getMTerm] getName] ne "CLK"} continue; set term }]
  if {[llength $sinks]} { lappend downsized $inst }
}
set leaves [llength $downsized]
foreach inst $downsized { $inst swapMaster $small_leaf }
set small [dict create]
foreach inst $downsized { dict set small [$inst getName] 1 }

for {set round 0} {$round < 6} {incr round} {
  set back [dict create]
  foreach term $clock_pins was $clock_before is [clock_arrivals $clock_pins] {
    lassign $was late early
    lassign $is now_late now_early
    if {abs($now_late - $late) <= $leaf_shift && abs($now_early - $early) <= $leaf_shift} continue
    # nearest smaller leaf driver above the register, else those beside its path
    set net [$term getNet]
    set found ""
    set beside {}
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[dict exists $small [$inst getName]]} { set found $inst; break }
      set input [$inst findITerm A]
      if {$input eq "NULL"} { set input [$inst findITerm CLK] }
      if {$input eq "NULL"} break
      set net [$input getNet]
      if {![llength $beside]} {
        foreach load [$net getITerms] {
          if {[dict exists $small [[$load getInst] getName]]} { lappend beside [$load getInst] }
        }
      }
    }
    if {$found ne ""} {
      dict set back [$found getName] $found
    } else {
      foreach inst $beside { dict set back [$inst getName] $inst }
    }
  }
  if {![dict size $back]} break
  dict for {name inst} $back {
    $inst swapMaster $large_leaf
    dict unset small $name
  }
}
if {$round == 6} { utl::error FLW 186 "spine clock leaves: registers still move by more than $leaf_shift ns after six rounds" }
utl::info FLW 179 "[dict size $small] of $leaves spine clock leaves take sg13g2_buf_8 after $round rounds"

# setup
# No resizer repair here. On this loaded routed database every resize crashed
# the resizer's callback into the global router (SIGSEGV in
# GlobalRouter::addDirtyNet), and after a global route of the level the
# resizer stopped on nets whose wires the router had left alone (RSZ-0074).
# Swapping every cell of the last failing path to its next drive strength
# made that path 0.16 ns worse, as the stronger wire buffers loaded the weak
# gates that drive them. Only a gate that slews more than 0.25 ns into its
# load takes its next size here, through the database, before the global
# router is started in this session.
set slow_slew 0.25
set sized 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -corner slow] {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    if {[get_property $pin slew_max] < $slow_slew} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_\w+_)(\d+)$} $master -> family size]} continue
    set stronger [$db findMaster $family[expr {$size * 2}]]
    if {$stronger eq "NULL" || $stronger eq ""} continue
    $inst swapMaster $stronger
    incr sized
  }
}
utl::info FLW 99 "$sized gates on late paths sized up"

# slow gates without a larger size
# A gate on a failing path that slews more than 0.5 ns into its load and has
# no larger size gets a sg13g2_buf_4 at its output, which takes over the
# net's loads and wire. One sg13g2_o21ai_1 in the detector's fit drove 77 fF
# of wire with a slew of 1.18 ns and a delay of 1.07 ns.
set weak_slew 0.5
set buffer_master [$db findMaster sg13g2_buf_4]
set buffered 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -corner slow] {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set slew [get_property $pin slew_max]
    if {$slew < $weak_slew} continue
    set term [sta::sta_to_db_pin $pin]
    set inst [$term getInst]
    if {![regexp {^(sg13g2_\w+_)(\d+)$} [[$inst getMaster] getName] -> family size]} continue
    set stronger [$db findMaster $family[expr {$size * 2}]]
    if {$stronger ne "NULL" && $stronger ne ""} continue
    set net [$term getNet]
    if {[string match eco_drive_* [$net getName]]} continue
    incr buffered
    set cell [odb::dbInst_create $block $buffer_master eco_drive_$buffered]
    set wire [odb::dbNet_create $block eco_drive_net_$buffered]
    $term disconnect
    $term connect $wire
    [$cell findITerm A] connect $wire
    [$cell findITerm X] connect $net
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    utl::info FLW 103 [format "%s slews %.2f ns with no larger size, buffer added" [$inst getName] $slew]
  }
}
utl::info FLW 104 "$buffered buffers after slow gates"

# electrical
# The driver of each net over its capacitance or slew limit takes its next
# size. One buf_1 drove 303 fF of a 793 um net, against 300. A driver with no
# larger size, or a lane's output pin, gets a sg13g2_buf_4 at its output
# instead: in a trial of release 1.3 a lane pin drove two gates and a diode
# at 1.02 ns against the 1.0 ns limit. This extraction read that net under
# the limit, so the check here keeps 5% in hand.
set_max_transition 0.95 [current_design]
utl::teeStringBegin
report_check_types -max_capacitance -max_slew -violators
set violators [utl::teeStringEnd]
set drivers [dict create]
set port_drivers [dict create]
# A violator is a pin or one of the top's ports, whose driver inside
# takes the change.
foreach {line name} [regexp -all -line -inline {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $violators] {
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  set key [[$driver getInst] getName]/[[$driver getMTerm] getName]
  dict set drivers $key $driver
  if {$port ne "NULL"} { dict set port_drivers $key $port }
}

# An output port far from its driver gets a repeater where its route turns
# from the spine into the channel, at the driver's x and the port's y, since
# a larger driver cannot make a long wire faster. Five result bits have
# their registers up to 1,000 um south of their east pins, and a
# sg13g2_buf_16 slewed 1.19 ns at res_data[16] over 1,570 um.
set repeat_distance [expr {500 * $dbu}]
set repeater_master [$db findMaster sg13g2_buf_8]
set repeated 0
dict for {key port} $port_drivers {
  set driver [dict get $drivers $key]
  lassign [$driver getAvgXY] found x y
  set port_box [$port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  if {abs($port_x - $x) + abs($port_y - $y) <= $repeat_distance} continue
  set net [$driver getNet]
  incr repeated
  set cell [odb::dbInst_create $block $repeater_master eco_repeat_$repeated]
  set wire [odb::dbNet_create $block eco_repeat_net_$repeated]
  $driver disconnect
  $driver connect $wire
  [$cell findITerm A] connect $wire
  [$cell findITerm X] connect $net
  $cell setLocation $x $port_y
  $cell setPlacementStatus PLACED
  dict unset drivers $key
  utl::info FLW 162 [format "%s is %.0f um from its driver %s, repeater added" [$port getName] \
    [expr {double(abs($port_x - $x) + abs($port_y - $y)) / $dbu}] [[$driver getInst] getName]]
}
utl::info FLW 163 "$repeated repeaters before output ports"

set strengthened 0
set relieved 0
foreach driver [dict values $drivers] {
  set inst [$driver getInst]
  set stronger NULL
  if {[regexp {^(sg13g2_\w+_)(\d+)$} [[$inst getMaster] getName] -> family size]} {
    set stronger [$db findMaster $family[expr {$size * 2}]]
  }
  if {$stronger ne "NULL" && $stronger ne ""} {
    $inst swapMaster $stronger
    incr strengthened
    continue
  }
  set net [$driver getNet]
  if {[string match eco_relief_* [$net getName]]} continue
  incr relieved
  set cell [odb::dbInst_create $block $buffer_master eco_relief_$relieved]
  set wire [odb::dbNet_create $block eco_relief_net_$relieved]
  $driver disconnect
  $driver connect $wire
  [$cell findITerm A] connect $wire
  [$cell findITerm X] connect $net
  lassign [$driver getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  utl::info FLW 106 "[$inst getName]/[[$driver getMTerm] getName] over an electrical limit with no larger size, buffer added"
}
utl::info FLW 102 "$strengthened drivers over an electrical limit sized up, $relieved buffered"
set_max_transition 1.0 [current_design]

# hold
# A register's data or scan input within 0.03 ns of a hold miss at the fast
# corner gets a delay cell in front of it, where its setup slack leaves room
# for the cell's slow delay. These parasitics are sign-off's, so the margin
# is smaller than the stages' 0.08 ns, which on the top of b3b1e8c would
# have added 50 cells where none missed.
# The cell is the shortest that covers the miss. Each is listed with the
# hold that it gives at the fast corner, about 0.8 times its delay into a
# light load, since one sg13g2_dlygate4sd1_1 took a miss of 0.129 ns to
# 0.034 ns at sign-off.
set delay_cells {sg13g2_dlygate4sd1_1 0.095 sg13g2_dlygate4sd2_1 0.125 sg13g2_dlygate4sd3_1 0.23}
set hold_margin 0.03
set setup_room 1.5
set ::delayed 0
proc add_hold_cells {delay_cells hold_margin setup_room} {
  set block [ord::get_db_block]
  set added {}
  foreach pin [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SCD]] {
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold >= $hold_margin} continue
    if {[get_property $pin slack_max] < $setup_room} continue
    set term [sta::sta_to_db_pin $pin]
    set inst [$term getInst]
    set net [$term getNet]
    foreach {delay_name gain} $delay_cells {
      if {$hold + $gain >= $hold_margin} break
    }
    if {$hold + $gain < $hold_margin} { utl::warn FLW 105 "[$inst getName]/[[$term getMTerm] getName] holds [format %.3f $hold] ns, more than $delay_name covers" }
    incr ::delayed
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_name] eco_hold_$::delayed]
    set wire [odb::dbNet_create $block eco_hold_net_$::delayed]
    $term disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $wire
    $term connect $wire
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    lappend added $cell
    utl::info FLW 100 "[$inst getName]/[[$term getMTerm] getName] holds [format %.3f $hold] ns, $delay_name added"
  }
  return $added
}
add_hold_cells $delay_cells $hold_margin $setup_room

# touched cells
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} { dict set touched $name $inst }
}
foreach inst $moved { dict set touched [$inst getName] $inst }
utl::info FLW 94 "[dict size $touched] cells moved, resized or added"

# legalization of touched cells
# Every other cell is locked meanwhile, so only the touched cells move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $touched [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
set wanted [dict create]
foreach inst [dict values $touched] { dict set wanted [$inst getName] [$inst getLocation] }
# A smaller leaf driver fits where it stands, so it clears no decap.
set growing [lmap {name location} $wanted { if {[dict exists $small $name]} continue; set location }]
utl::info FLW 107 "[clear_decap_near $growing $::env(ECO_DECAP_CLEARANCE)] decap cells cleared for them"
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
dict for {name location} $wanted {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] legal_x legal_y
  set distance [expr {double(abs($legal_x - $x) + abs($legal_y - $y)) / $dbu}]
  if {$distance > 20} { utl::warn FLW 98 [format "%s legalized %.1f um from where the repair put it" $name $distance] }
}
check_placement -verbose

# wires of touched nets
# Nets of touched cells, nets whose pins changed and the markers' nets lose
# their wires. A plain global route then routes exactly the nets without
# wires, which the incremental mode of a freshly loaded database does not.
set nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set nets $name $net }
}
foreach inst [dict values $touched] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
foreach name [lsort -unique $marker_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 95 "marker net $name is not in the database" }
  if {![$net isSpecial]} { dict set nets $name $net }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 96 "[dict size $nets] nets to route again"

# global route of the nets without wires
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(BUILD_DIR)/reports/eco_congestion.rpt -verbose

# fill and detailed route
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
set route_args [list -output_drc $::env(BUILD_DIR)/reports/eco_drc.rpt \
  -or_seed $::env(ROUTE_SEED) -verbose 1 -drc_report_iter_step 10 -droute_end_iter $::env(ROUTE_END_ITERATION)]
detailed_route {*}$route_args

# antenna rounds
set round 0
while {[check_antennas] && $round < 2} {
  remove_fill
  repair_antennas -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
  incr round
}

# hold on the routed wires
# The hold repair above reads the wires from before the edits, so a moved or
# added clock buffer is timed on its old net. In release 1.4.1 the moved leaf
# driver made lane_smp_q[14]'s clock 0.13 ns later at the fast corner, after
# its scan input had been repaired, and left its hold at +0.001 ns. The
# routed result is therefore extracted apart and timed again, and an input
# still within the margin gets its delay cell here, with one more route.
set interim $::env(OBJECTS_DIR)/eco_routed.odb
write_db $interim
extract_apart $interim $::env(RESULTS_DIR)/eco_routed
read_corner_spefs $::env(RESULTS_DIR)/eco_routed
set late_cells [add_hold_cells $delay_cells $hold_margin $setup_room]
utl::info FLW 187 "[llength $late_cells] delay cells after the route"
if {[llength $late_cells]} {
  remove_fill
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $late_cells} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  clear_decap_near [lmap cell $late_cells { $cell getLocation }] $::env(ECO_DECAP_CLEARANCE)
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
  foreach cell $late_cells {
    foreach term [$cell getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  pin_access
  global_route -congestion_iterations 30 -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas] && $round < 2} {
    remove_fill
    repair_antennas -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_args
    incr round
  }
}

# checks
if {![design_is_routed]} { utl::error FLW 97 "nets are left unrouted" }
check_placement -verbose
check_supplies

# final database, DEF for the GDS merge, netlist
write_db $::env(BUILD_DIR)/final/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/final/6_final.v

# reports with sign-off's corners
# Extraction alone does not annotate the timer, so its parasitics are
# written and read back.
write_corner_spefs $::env(RESULTS_DIR)/final
read_corner_spefs $::env(RESULTS_DIR)/final
read_constraints
set_propagated_clock [all_clocks]
utl::teeFileBegin $::env(BUILD_DIR)/reports/eco.rpt
set arrivals [lane_arrivals $lane_pins]
dict for {lane value} $arrivals { puts [format "%s/clk_core arrives at %.3f ns (slow)" $lane $value] }
set arrivals [dict values $arrivals]
if {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] > 2 * $spread} {
  file delete $::env(BUILD_DIR)/final/6_final.odb
  utl::error FLW 176 [format "the lanes' clk_core pins spread over %.3f ns, more than %.2f" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [expr {2 * $spread}]]
}
report_tns
report_wns
report_worst_slack -min
check_antennas
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -group_path_count 10 -format end
report_design_area
utl::teeFileEnd
