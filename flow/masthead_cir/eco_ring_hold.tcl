# Hold latch on the lanes' ring reset, on two spares (design review D10)
# The gate that joins the synchronized ring reset and the copy hold stays,
# and its loads move to a spare a21oi and inverter after it. The names of the
# new nets are the patched RTL's, so that equivalence cuts the loop at the
# same net in both netlists.

# Buffers are passed on the way back from a pin.
proc ring_hold_driver {net} {
  for {set hop 0} {$hop < 20} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { utl::error FLW 140 "net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $driver
    }
  }
  utl::error FLW 141 "no gate within 20 buffers of [$net getName]"
}

# the gate that drives every lane's ring reset
set gate_pin ""
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $lane]
  if {$inst eq "NULL"} { utl::error FLW 142 "no lane $lane" }
  set driver [ring_hold_driver [[$inst findITerm rst_ring_n] getNet]]
  if {$gate_pin ne "" && $driver ne $gate_pin} { utl::error FLW 143 "the lanes' ring resets come from different gates" }
  set gate_pin $driver
}
set gate [$gate_pin getInst]
set hold_net [$gate_pin getNet]
utl::info FLW 144 "lanes' ring reset from [$gate getName] ([[$gate getMaster] getName]) on net [$hold_net getName]"

# the synchronized ring reset
# It is the net at which the core's own synchronizer of the ring reset takes
# it, since synthesis can fold the synchronizer's test mux into the gate
# above. In test mode that net follows the pin, so the lanes still do too.
set seen_flop [$block findInst {u_spine.u_ring_seen_reset.stage1$_DFF_PN0_}]
if {$seen_flop eq "NULL"} { utl::error FLW 145 "no ring reset synchronizer u_spine.u_ring_seen_reset.stage1" }
set synced_net [[ring_hold_driver [[$seen_flop findITerm RESET_B] getNet]] getNet]
utl::info FLW 146 "synchronized ring reset on net [$synced_net getName]"

# loads of the hold net, before the latch joins it
set loads [lmap term [$hold_net getITerms] { if {[$term isOutputSignal]} continue; set term }]

# latch
set point [point_of $gate]
set latch [spare_near a21oi $point]
set output [spare_near inv $point]
set latch_net [new_net {u_spine.u_lane_ring_hold.rst_out_low}]
set reset_net [new_net lane_rst_ring_n]
move_pin $latch A1 $hold_net
move_pin $latch A2 $reset_net
move_pin $latch B1 $synced_net
move_pin $latch Y $latch_net
move_pin $output A $latch_net
move_pin $output Y $reset_net
foreach term $loads {
  move_pin [$term getInst] [[$term getMTerm] getName] $reset_net
}
utl::info FLW 147 "[llength $loads] loads of [$hold_net getName] moved to lane_rst_ring_n"
