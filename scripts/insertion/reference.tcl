# Reference registers of the port budgets and their clock arrivals, at one corner

foreach name {REFERENCE_DB REFERENCE_SDC REFERENCE_LIBS REFERENCE_SPEF REFERENCE_CORNER REFERENCE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "reference: $name is not set"
    exit 2
  }
}
foreach path [list $::env(REFERENCE_DB) $::env(REFERENCE_SDC) $::env(REFERENCE_SPEF) {*}$::env(REFERENCE_LIBS)] {
  if {![file isfile $path]} {
    puts stderr "reference: $path does not exist"
    exit 2
  }
}
set corner $::env(REFERENCE_CORNER)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2"}]

# design at one corner
define_corners $corner
foreach lib $::env(REFERENCE_LIBS) { read_liberty -corner $corner $lib }
read_db $::env(REFERENCE_DB)
source $platform/setRC.tcl
read_spef $::env(REFERENCE_SPEF)

# The SDC picks each clock's reference register with at_mean_arrival.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(REFERENCE_SDC)} message]} {
  puts stderr "reference: the SDC does not read: $message"
  exit 2
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set lines [list "Reference registers at the $corner corner, with the constraints' derates" \
  "database $::env(REFERENCE_DB), parasitics $::env(REFERENCE_SPEF)"]
set found 0
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock]} {
    puts stderr "reference: $label has no arrival of $clock"
    exit 2
  }
  set times [dict values [dict get $arrivals $clock]]
  if {[llength $times] != 1} {
    puts stderr "reference: $label has [llength $times] arrivals of $clock, not one"
    exit 2
  }
  set value [sta::time_sta_ui [lindex $times 0]]
  set mean [mean_clock_arrival $clock]
  lappend lines [format "%-11s %8.3f ns  mean %8.3f ns  %s" $clock $value $mean $label]
  lappend lines "figure ${clock}_reference_ns [format %.3f $value]"
  incr found
}
if {!$found} {
  puts stderr "reference: the constraints chose no reference register"
  exit 2
}

file mkdir [file dirname $::env(REFERENCE_REPORT)]
set stream [open $::env(REFERENCE_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
