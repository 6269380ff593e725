# Top level: derates, port budgets, crossings and resets, read after a mode file

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
# The load is a neighbour's input register and about 100 um of wire to it.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# data transition
# Data nets are held to 1.0 ns at every corner, well inside the cells'
# 2.507 ns, so that no slow edge stretches a path or draws crowbar current. The
# clock pins keep the tighter bound of the clocks check.
set_max_transition 1.0 [current_design]

# clock references
# The core-clock neighbours are balanced to the block's insertion, so their
# budgets count from the mean arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set sample_clock [at_mean_arrival clk_sample]
set ring_clock [at_mean_arrival clk_ring]

# samples
# The front end forwards clk_sample with the data, so in func and bist this
# budget counts from the clock pin rather than from the mean arrival. In shift
# the tester drives the samples like its other ports, from the mean arrival.
set sample_inputs [get_ports {smp_i* smp_q*}]
if {$sample_from_pin} {
  set sample_reference [list -clock clk_sample]
} else {
  set sample_reference $sample_clock
}
set_input_delay {*}$sample_reference -max 3.6 $sample_inputs
set_input_delay {*}$sample_reference -min 0.0 $sample_inputs

# packet sync strobes and drift steps
set sync_inputs [get_ports sync_*]
set_input_delay {*}$core_clock -max 3.8 $sync_inputs
set_input_delay {*}$core_clock -min 0.0 $sync_inputs

# result link
set_input_delay {*}$core_clock -max 3.0 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 3.0 [get_ports {res_data* res_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {res_data* res_valid}]

# register ring
set ring_inputs [get_ports {ring_in ring_shift}]
set_input_delay {*}$ring_clock -max 14.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 14.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# ring update
# ring_update goes only to the spine's core-domain synchronizer, which sends
# the lanes their copy strobe. Its delay of 0 names the clock it comes from.
# Named at the clock's source, so the bound below runs from the pin itself
# and not from the reference register's arrival.
set_input_delay -clock clk_ring 0.0 [get_ports ring_update]
# asynchronous to the core clock, so bounded to one core period instead
set_max_delay 7.518 -ignore_clock_latency -from [get_ports ring_update]
# the synchronizers take ring_update at any time
set_false_path -hold -from [get_ports ring_update]

# scan chains
# Lane q holds chains 8q to 8q+6 on the core clock and 8q+7 on the ring clock.
# The spine's 2,761 core flops (42 of them spare), 610 sample flops and 113 ring
# flops take chains 32 to 36, 37 and 38, and 39.
set core_chains {32 33 34 35 36}
set sample_chains {37 38}
set ring_chains {39}
foreach lane {0 1 2 3} {
  foreach chain {0 1 2 3 4 5 6} { lappend core_chains [expr {8 * $lane + $chain}] }
  lappend ring_chains [expr {8 * $lane + 7}]
}
foreach {clock chains} [list $core_clock $core_chains $sample_clock $sample_chains $ring_clock $ring_chains] {
  set inputs [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]]
  set outputs [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
  set_input_delay {*}$clock -max $scan_budget $inputs
  set_input_delay {*}$clock -min 0.0 $inputs
  set_output_delay {*}$clock -max $scan_budget $outputs
  set_output_delay {*}$clock -min 0.0 $outputs
}

# resets
# Each pin asserts asynchronously and is released through the synchronizers
# of every domain that it resets. A delay of 0 names the pin's own clock at
# its source, without the mean arrival, because a reference pin's latency
# would count into the pin-to-pin bound.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_sample 0.0 [get_ports rst_sample_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
set reset_inputs [get_ports {rst_core_n rst_sample_n rst_ring_n}]
# asynchronous reset pins, bounded to one core period from pin to every
# synchronizer and, in test mode, to every flop
set_max_delay 7.518 -ignore_clock_latency -from $reset_inputs
# assertion is asynchronous and release is synchronized, so no hold relation
set_false_path -hold -from $reset_inputs

# clock crossings
# The three clocks are asynchronous. Each crossing is a two-flop synchronizer
# or data held still while one resolves, and is bounded to one core period,
# the shortest of the three, so that the bits of a Gray pointer or a word
# land within one destination cycle of each other.
# sample FIFO write pointer and entries into the core domain
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# no hold relation between the asynchronous sample and core clocks
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# sample FIFO read pointer into the sample domain
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# no hold relation between the asynchronous core and sample clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
# ring bits copied into the pending registers while the ring stands still
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# no hold relation between the asynchronous ring and core clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# status snapshot and its ready toggle into the ring domain
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# no hold relation between the asynchronous core and ring clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
