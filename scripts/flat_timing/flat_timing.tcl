# Flat timing of one mode at one corner, with every hardened block read as its own netlist and parasitics

# settings
foreach name {FLAT_TOP FLAT_NETLISTS FLAT_TOP_SPEF FLAT_LIBS FLAT_SDC FLAT_CHECKS FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "flat timing: $name is not set"
    exit 2
  }
}
set checks $::env(FLAT_CHECKS)
set block_spefs [expr {[info exists ::env(FLAT_BLOCK_SPEFS)] ? $::env(FLAT_BLOCK_SPEFS) : ""}]
set report_path $::env(FLAT_REPORT)

set ::lines {}
proc say {text} { lappend ::lines $text; puts $text }

proc finish {verdict code} {
  say "FLAT TIMING $verdict"
  file mkdir [file dirname $::report_path]
  set stream [open $::report_path w]
  puts $stream [join $::lines \n]
  close $stream
  exit $code
}

proc cannot_run {text} {
  say "cannot run: $text"
  finish ERROR 2
}

foreach check $checks {
  if {$check ni {setup hold}} { cannot_run "FLAT_CHECKS names $check, not setup or hold" }
}
foreach path [list {*}$::env(FLAT_LIBS) {*}$::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) {*}$::env(FLAT_SDC)] {
  if {![file isfile $path]} { cannot_run "$path does not exist" }
}
foreach {instance path} $block_spefs {
  if {![file isfile $path]} { cannot_run "$path does not exist" }
}

# views and netlists
# No Liberty view of a hardened block is read, so each instance links to
# the block's own netlist.
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
if {[catch {link_design $::env(FLAT_TOP)} message]} { cannot_run "the top does not link: $message" }
foreach {instance path} $block_spefs {
  set inside [get_cells -quiet $instance/*]
  if {[llength $inside] == 0} { cannot_run "$instance links to no netlist of its own" }
}

# parasitics
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} { cannot_run "the top's SPEF does not read: $message" }
foreach {instance path} $block_spefs {
  if {[catch {read_spef -path $instance $path} message]} { cannot_run "the SPEF of $instance does not read: $message" }
}

# constraints on the built tree
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  if {[catch {read_sdc $sdc} message]} { cannot_run "$sdc does not read: $message" }
}
set_propagated_clock [all_clocks]

say "Flat timing of $::env(FLAT_TOP), [join $checks { and }]"
say "constraints [join $::env(FLAT_SDC) {, }]"
say "libraries [join $::env(FLAT_LIBS) {, }]"
say "parasitics $::env(FLAT_TOP_SPEF)"
foreach {instance path} $block_spefs { say "  $instance: $path" }
say "instances [llength [get_cells -hierarchical *]]"
say ""

# annotation
# A net without parasitics times optimistically, so every driver of a loaded
# net must have them. The tree builder's dummy loads drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set found [lsearch -regexp [split $annotation \n] {^Found \d+ unannotated drivers}]
if {$found < 0} { cannot_run "the annotation report has no count of unannotated drivers:\n$annotation" }
set report_lines [split $annotation \n]
regexp {^Found (\d+)} [lindex $report_lines $found] -> listed
set unannotated 0
set loose 0
foreach line [lrange $report_lines [expr {$found + 1}] [expr {$found + $listed}]] {
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { cannot_run "the annotation report names $name, which is no pin" }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    if {$unannotated <= 5} { say "  no parasitics on the net of $name" }
  } else {
    incr loose
  }
}
say "unannotated drivers of loaded nets: $unannotated (and $loose that drive nothing)"

# slack
# The endpoint named is that of the worst path over every path group.
set failed [expr {$unannotated > 0}]
set figures {}
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  set failing [sta::endpoint_violation_count $side]
  set worst_path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {![string is double -strict $worst] || $worst > 1e20 || $worst_path eq ""} { cannot_run "no path is timed for $check" }
  set endpoint [get_full_name [get_property $worst_path endpoint]]
  set path_slack [get_property $worst_path slack]
  if {![string is double -strict $path_slack] || abs($path_slack - $worst) > 0.001} {
    cannot_run "the worst $check path ends at $endpoint with $path_slack ns, not the worst slack of $worst ns"
  }
  say [format "worst %s slack %.3f ns at %s, total negative %.3f ns, %d failing endpoints" $check $worst $endpoint $total $failing]
  say ""
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 10 -format end
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3
  set paths [sta::redirect_string_end]
  foreach line [split $paths \n] { lappend ::lines $line }
  say ""
  lappend figures [format "figure %s_worst_slack_ns %.4f" $check $worst] "figure ${check}_endpoint $endpoint"
  if {$worst < 0} { set failed 1 }
}

foreach line $figures { say $line }
say "figure unannotated_drivers $unannotated"
if {$failed} { finish FAIL 1 }
finish PASS 0
