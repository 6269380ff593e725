# Names and lists that the stages of the functional ECO share

# The database escapes the brackets of flattened names, and netlists and the
# cone patch write them without the escapes.
proc plain_name {name} {
  string map {\\ {}} $name
}

proc db_name {name} {
  regsub -all {[][]} $name {\\&}
}

proc net_pins {net} {
  lsort [lmap term [$net getITerms] { string cat [plain_name [[$term getInst] getName]]/[[$term getMTerm] getName] }]
}

# cells that the ECO added, one name a line
proc read_list {path} {
  set stream [open $path]
  set names [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
  return $names
}

# A cell's place in microns, at its centre
proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
