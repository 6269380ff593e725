# Lane abstract: LEF and the timing view of one corner from the placed lane
# A session holds one corner's Liberty alone. With several corners loaded,
# every view gets the slow corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# libraries of this corner
set libraries [dict get {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) { read_liberty $lib }

# placed lane
read_db $::env(BUILD_DIR)/placed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(PROJECT_ROOT)/flow/sdc/cir_lane_views.sdc
estimate_parasitics -placement

# views
# The lane has no clock tree yet, so its clocks stay ideal and the views are
# placement estimates without the lane's insertion. This OpenSTA still writes
# the bare network's delay as clock-tree paths, which the ideal arcs do not
# include, and a top with ideal clocks would subtract it from them. We drop
# those paths, as later versions do for ideal clocks.
set view $views/cir_lane_$corner.lib
write_timing_model -library_name cir_lane_$corner -cell_name cir_lane $view
set file [open $view]
set text [read $file]
close $file
set tree_path {\n\s*timing\(\) \{[^{}]*timing_type : (?:min|max)_clock_tree_path;[^{}]*(?:\{[^{}]*\}[^{}]*)*\}}
set dropped [regsub -all $tree_path $text {} text]
set file [open $view w]
puts -nonewline $file $text
close $file
utl::info FLW 70 "$dropped clock-tree paths dropped from $view"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cir_lane.lef
}
