# Netlist of a database for simulation, without cells that have no signal pins
read_db $::env(SCAN_DB)

set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set signal 0
    foreach term [$cell getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$cell getName] }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
