# Top placement: spine logic, scan chains, repair, legalization and timing
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
load_stage pdn
read_constraints

# port buffers
# Every port that switches gets its own buffer beside the pin, which then
# drives the long wire through the channel or margin.
buffer_ports -inputs -outputs

# global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -keep_resize_below_overflow 0

# spine scan chains
# The lanes' chains are complete inside the lanes and pass the top port to port.
stitch_scan_chains $::env(SCAN_CHAIN_CLOCKS) $::env(SCAN_MAX_LENGTH) $::env(SCAN_FIRST_CHAIN) $::env(SCAN_FIRST_STAGES)

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# legalization
# Legalizing the repaired netlist moves cells in the packed spine, so timing
# is repaired once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement

# rebuffer chains
estimate_parasitics -placement
clear_rebuffer_chains placement

# legality and supplies
check_placement -verbose
global_connect

# checks
estimate_parasitics -placement
check_constrained
check_macros {R0 MY MX R180}
check_supplies

# reports at the slow corner, with the derates and uncertainty of the SDC
file mkdir $::env(BUILD_DIR)/reports
utl::teeFileBegin $::env(BUILD_DIR)/reports/place.rpt
report_tns
report_wns
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_design_area
utl::teeFileEnd

save_stage placed

# picture of the placed block
save_image -width 800 $::env(BUILD_DIR)/placed.png
