# Top clock trees: the lanes' clock pins with the insertion their views give,
# the spine's registers and gates, then timing repair
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
load_stage placed
read_constraints

# clock trees
# IHP's Liberty limits fanout to 8 on clock nets too. The lanes' views carry
# their own insertion as clock-tree paths, so the tree reaches each lane's pin
# that much before the spine's registers.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# constraints on the built tree
# The port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
clear_rebuffer_chains placement
check_placement -verbose
global_connect

# checks
estimate_parasitics -placement
check_constrained
check_macros {R0 MY MX R180}
check_supplies

# reports at both corners
file mkdir $::env(BUILD_DIR)/reports
utl::teeFileBegin $::env(BUILD_DIR)/reports/cts.rpt
report_tns
report_wns
report_worst_slack -min
report_clock_skew
report_clock_latency -include_internal_latency
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -group_path_count 10 -format end
report_design_area
utl::teeFileEnd

save_stage cts
