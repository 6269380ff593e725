# Netlist and placement-estimated SPEF of one level's database, laid out as a sign-off folder, to try the flat timing script on

foreach name {VIEWS_DB VIEWS_LIBS VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "views: $name is not set"
    exit 2
  }
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2"}]

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
source $platform/setRC.tcl

# The estimate knows no corner, so both corners get the same parasitics.
file mkdir $::env(VIEWS_OUT)/layout $::env(VIEWS_OUT)/parasitics
write_verilog $::env(VIEWS_OUT)/layout/final.v
estimate_parasitics -placement -spef_file $::env(VIEWS_OUT)/parasitics/slow_1p08V_125C.spef
file copy -force $::env(VIEWS_OUT)/parasitics/slow_1p08V_125C.spef $::env(VIEWS_OUT)/parasitics/fast_1p32V_m40C.spef
