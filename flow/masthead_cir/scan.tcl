# Spine scan flops, before the supplies: scan_replace crashes on IHP once they are connected
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
load_stage floorplan
read_constraints

# scan flops
# The lanes are hardened with their own chains, so only the spine's flops change.
scan_replace

# scan enable
# Every scan flop takes scan_en directly. The chains are stitched by place
# after global placement, so scan inputs stay open until then.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match sg13g2_*gcp* [$master getName]]} continue
  set term [$inst findITerm SCE]
  if {$term eq "NULL"} {
    lappend plain [$inst getName]
    continue
  }
  $term connect $enable
  incr scan
}
if {[llength $plain]} {
  utl::error FLW 20 "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}
utl::info FLW 21 "$scan scan flops on scan_en"

# spine scan outputs
# The RTL ties the spine's scan_out low. Placement buffers every driven port,
# and a buffer behind a tie would stay on the port's old net once the chain
# takes the port, so the tie goes now and the port stays open until stitching.
set first $::env(SCAN_FIRST_CHAIN)
set chains [llength $::env(SCAN_CHAIN_CLOCKS)]
for {set k $first} {$k < $first + $chains} {incr k} {
  set port [$block findBTerm "scan_out\[$k\]"]
  if {$port eq "NULL"} { utl::error FLW 22 "no port scan_out\[$k\]" }
  set tied [$port getNet]
  if {$tied eq "NULL"} continue
  set drivers [lmap term [$tied getITerms] { if {![$term isOutputSignal]} continue; set term }]
  set masters [lsort -unique [lmap term $drivers { [[$term getInst] getMaster] getName }]]
  if {$masters ne [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
    utl::error FLW 23 "scan_out\[$k\] is driven by $masters, not a tie"
  }
  $port disconnect
  if {[llength [$tied getITerms]] == [llength $drivers] && ![llength [$tied getBTerms]]} {
    foreach term $drivers { odb::dbInst_destroy [$term getInst] }
    odb::dbNet_destroy $tied
  }
}
utl::info FLW 24 "scan_out\[$first\] to scan_out\[[expr {$first + $chains - 1}]\] freed from their ties"

save_stage scan
