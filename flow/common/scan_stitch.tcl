# Scan chains stitched by location, one clock domain each

# Chain k takes the flops of clock [lindex $chain_clocks k] and runs from
# scan_in[first+k] to scan_out[first+k], so a level whose partitions hold the
# lower scan ports numbers its own chains from first. A domain's flops are
# ordered in a serpentine over bands of rows and cut into equal chains. A
# synchronizer's first stage, a flop whose name matches one of first_stages,
# is always followed by its own second stage, so it feeds nothing else and
# never ends a chain.
proc stitch_scan_chains {chain_clocks max_length {first 0} {first_stages {*sync*stage1*}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {10 * $dbu}]

  # flops of each domain
  set domain [dict create]
  foreach clock [lsort -unique $chain_clocks] {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCD] eq "NULL"} continue
      if {[dict exists $domain [$inst getName]]} {
        utl::error FLW 30 "[$inst getName] is clocked by [dict get $domain [$inst getName]] and $clock"
      }
      dict set domain [$inst getName] $clock
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain [$inst getName]]} {
      utl::error FLW 31 "[$inst getName] belongs to no scan domain"
    }
  }

  # second stage of each synchronizer
  set follower [dict create]
  foreach name [dict keys $domain] {
    set matched 0
    foreach pattern $first_stages { if {[string match $pattern $name]} { set matched 1 } }
    if {!$matched} continue
    set stage [$block findInst $name]
    set loads [lmap term [[[$stage findITerm Q] getNet] getITerms] {
      if {[$term isOutputSignal]} continue
      set term
    }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      utl::error FLW 32 "$name does not feed one second stage alone"
    }
    dict set follower $name [[[lindex $loads 0] getInst] getName]
  }
  set seconds [dict values $follower]

  foreach clock [lsort -unique $chain_clocks] {
    # serpentine order; a synchronizer moves as one unit at its first stage
    set units {}
    dict for {name owner} $domain {
      if {$owner ne $clock || $name in $seconds} continue
      lassign [[$block findInst $name] getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      set unit [expr {[dict exists $follower $name] ? [list $name [dict get $follower $name]] : [list $name]}]
      lappend units [list $row $key $unit]
    }
    set order {}
    foreach unit [lsort -command compare_units $units] { lappend order {*}[lindex $unit 2] }

    # equal chains, cut only between units
    set chains [lsearch -all $chain_clocks $clock]
    set length [expr {int(ceil(double([llength $order]) / [llength $chains]))}]
    if {$length > $max_length} {
      utl::error FLW 33 "$clock has [llength $order] flops, more than [llength $chains] chains of $max_length"
    }
    set start 0
    foreach k $chains {
      set end [expr {min($start + $length, [llength $order])}]
      if {[lindex $order $end-1] in [dict keys $follower]} { incr end }
      connect_chain [expr {$first + $k}] [lrange $order $start $end-1]
      set start $end
    }
    if {$start < [llength $order]} { utl::error FLW 34 "$clock flops left over after the last chain" }
  }
}

proc compare_units {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference} { return [expr {$difference < 0 ? -1 : 1}] }
  }
  return 0
}

# scan_in[k], the flops in order, scan_out[k]
proc connect_chain {k names} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$k\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $port connect $previous
  }
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties scan_out low until stitching; the port moves to the last flop.
  # A port that an earlier stage has already freed from its tie is connected alone.
  set port [$block findBTerm "scan_out\[$k\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} { $port disconnect }
  $port connect $previous
  if {$tied ne "NULL"} {
    set loads [lmap term [$tied getITerms] { if {[$term isOutputSignal]} continue; set term }]
    if {![llength $loads] && ![llength [$tied getBTerms]]} {
      foreach term [$tied getITerms] { odb::dbInst_destroy [$term getInst] }
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 35 "chain $k: [llength $names] flops"
}
