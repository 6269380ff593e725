# Setup and hold of one mode at the slow and fast corners, on extracted parasitics
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
read_db $::env(TIMING_DB)
apply_settings
set ::clock_tree_built 1
read_corner_spefs $::env(TIMING_SPEF)
set mode $::env(TIMING_MODE)
utl::teeStringBegin
read_sdc $::env(PROJECT_ROOT)/flow/sdc/masthead_cir_$mode.sdc
set said [utl::teeStringEnd]
if {[regexp {ERROR} $said]} { utl::error FLW 240 "constraints of $mode:\n$said" }
set_propagated_clock [all_clocks]

# one line a corner, then the worst paths
set stream [open $::env(TIMING_REPORT) w]
foreach corner {slow fast} {
  set wns [sta::worst_slack -corner $corner -max]
  set tns [sta::total_negative_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  set hold_tns [sta::total_negative_slack -corner $corner -min]
  puts $stream [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
    $mode $corner $wns $tns $hold $hold_tns]
}
close $stream
utl::teeFileBegin $::env(TIMING_REPORT).paths
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end
}
# paths through the new cells
set new_pins [get_pins -quiet -of_objects [get_cells -quiet {eco_* u_spine.u_ring.copy_take* u_spine.u_ring.copy_delay* u_spine.u_ring.u_live_sync*}]]
if {[llength $new_pins]} {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -through $new_pins -group_path_count 5 -format end
    report_checks -corner $corner -path_delay min -through $new_pins -group_path_count 5 -format end
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
