# Antenna diodes at the lanes' pins
# Each lane input gets a diode beside its pin, and each gate that a lane
# output drives gets one beside it, so that few wires at the lanes need a
# repair round. The repair and the check see the gates behind a lane pin
# through the gate areas in the lanes' abstract. The router can still join
# such a diode through a higher metal only, which the repair rounds catch.
proc protect_macro_pins {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
      set net [$term getNet]
      if {$net eq "NULL"} continue
      if {[$term isInputSignal]} {
        set places [list $term]
      } else {
        set places [lmap load [$net getITerms] {
          if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} continue
          set load
        }]
      }
      foreach place $places {
        lassign [$place getAvgXY] found x y
        if {!$found} { lassign [[$place getInst] getLocation] x y }
        set cell [odb::dbInst_create $block $diode antenna_[incr count]]
        [$cell findITerm A] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
    }
  }
  utl::info FLW 80 "$count antenna diodes at the lanes' pins"
  detailed_placement
  global_connect
}
