# Hand-off views of one corner from a routed level: Liberty, and with the slow
# corner the LEF abstract, netlist and parasitics
# A session holds one corner's Liberty alone. With several corners loaded,
# every view gets the slow corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# libraries of this corner
set libraries [dict get {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) { read_liberty $lib }

# routed level with extracted parasitics
# The kit's extraction rules are nominal. As at sign-off, the capacitance is
# taken 1.12 times at the slow corner and 0.88 times at the fast one.
read_db $::env(BUILD_DIR)/final/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set capacitance [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -res_factor 1.0 -cc_factor $capacitance -gndc_factor $capacitance
set name $::env(DESIGN_NAME)
write_spef $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$::env(DESIGN_NAME)_views.sdc
set_propagated_clock [all_clocks]

# timing view
# The arcs count from the clock pins and carry the tree's insertion as
# clock-tree paths, which a parent's tree balances against.
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib

# abstract and the other hand-off views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog $views/$name.v
}
