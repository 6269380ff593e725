# Copies of a database with spares taken into use, as bad inputs for the spares check

foreach name {SPARES_DB SPARES_COPY_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "reconnect_spares: $name is not set"
    exit 2
  }
}
if {![file isfile $::env(SPARES_DB)]} {
  puts stderr "reconnect_spares: $::env(SPARES_DB) does not exist"
  exit 2
}
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set copies $::env(SPARES_COPY_DIR)
file mkdir $copies

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "reconnect_spares: the database has no $name"
    exit 2
  }
  return $inst
}

# logic near the first cluster
# Plain signal nets of ordinary gates only, so no clock, tie, port or
# don't-touch net is moved.
proc usable {net} {
  expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![llength [$net getBTerms]]
    && ![string match spare_* [$net getName]]}
}

lassign [centre [spare spare_00_nand2_0]] home_x home_y
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master getType] ne "CORE" || [$master isSequential]} continue
  if {![regexp {^sg13g2_(nand|nor|and|or|xor|xnor|a2|o2|mux|inv)} [$master getName]]} continue
  lassign [centre $inst] x y
  lappend gates [list [expr {hypot($x - $home_x, $y - $home_y)}] $inst]
}
set gates [lsort -real -index 0 $gates]

set sources {}
set loads {}
foreach entry $gates {
  set inst [lindex $entry 1]
  set output [[$inst getFirstOutput] getNet]
  if {[llength $sources] < 2 && [usable $output] && $output ni $sources} {
    lappend sources $output
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "SIGNAL" && [usable [$term getNet]]} {
      lappend loads $term
      break
    }
  }
  if {[llength $sources] == 2 && [llength $loads] >= 3} break
}
if {[llength $sources] < 2 || [llength $loads] < 3} {
  puts stderr "reconnect_spares: too few logic gates near spare_00_nand2_0"
  exit 2
}

# The database refuses to disconnect a don't-touch pin, so the mark comes off
# the spare and its tie nets, as the metal-only ECO does.
proc take {inst} {
  $inst setDoNotTouch false
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch false }
  }
}

proc move {term net} {
  $term disconnect
  if {$net ne "NULL"} { $term connect $net }
}

proc output_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc write_list {path lines} {
  set stream [open $path w]
  puts $stream "# spares used by the metal-only ECO"
  puts $stream [join $lines \n]
  close $stream
}

# one nand2 in use, as the ECO would leave it
set nand [spare spare_00_nand2_0]
take $nand
move [$nand findITerm A] [lindex $sources 0]
move [$nand findITerm B] [lindex $sources 1]
set output [output_net spare_00_nand2_0_y]
move [$nand findITerm Y] $output
move [lindex $loads 0] $output
set words spare_00_nand2_0
foreach pin {A B Y} { lappend words "$pin=[[[$nand findITerm $pin] getNet] getName]" }
set used [list [join $words " "]]
write_db $copies/used_nand2.odb
write_list $copies/used_nand2.list $used
puts "spare_00_nand2_0 in use: [lindex $used 0]"
puts "load [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"

# then a second nand2 with A still tied and B open, and the flop taken off
# its chain with its clock, reset and data left as they were
set second [spare spare_00_nand2_1]
take $second
set output [output_net spare_00_nand2_1_y]
move [$second findITerm Y] $output
move [lindex $loads 1] $output
move [$second findITerm B] NULL
lappend used "spare_00_nand2_1 Y=spare_00_nand2_1_y"

set flop [spare spare_00_flop_0]
take $flop
set output [output_net spare_00_flop_0_logic]
move [$flop findITerm Q] $output
move [lindex $loads 2] $output
lappend used "spare_00_flop_0 D=[[lindex $sources 0] getName] Q=spare_00_flop_0_logic"
write_db $copies/misused.odb
write_list $copies/misused.list $used
puts "misused copy: spare_00_nand2_1 and spare_00_flop_0"
