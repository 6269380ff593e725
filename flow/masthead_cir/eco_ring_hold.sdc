# Hold latch on the lanes' ring reset (design review D10)
# The latch is a loop of an a21oi and an inverter, cut here at the a21oi's
# feedback input. The timer then keeps the paths from the synchronized ring
# reset and from the copy hold to the lanes' ring flops, with their recovery
# and removal checks. Through A2 the latch only holds its own state.
# Release 1.3's base has no latch and no net of this name, so the early runs
# on it read nothing here. On the ECO's database an uncut loop fails the
# timing audit.
set latch_output [get_nets -quiet lane_rst_ring_n]
if {[llength $latch_output]} {
  set_disable_timing -from A2 -to Y [get_cells -of_objects [get_pins -of_objects $latch_output] -filter "ref_name == sg13g2_a21oi_1"]
}
