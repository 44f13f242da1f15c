# rss_port, functional mode (ps, fF)

# Long-life set-up
source [file join [file dirname [file dirname [file normalize [info script]]]] build setup longlife.tcl]

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# The flow sets ::scan_en_free before reading this file, so that placement and repair also see
# the shift paths and fix their hold.
set scan_en_free [expr {[info exists ::scan_en_free] && $::scan_en_free}]
if {!$scan_en_free} {
  # Functional operation holds scan_en at 0.
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -late -cell_delay $::longlife::derate(cell_late)
set_timing_derate -early -cell_delay $::longlife::derate(cell_early)
set_timing_derate -late -net_delay $::longlife::derate(net_late)
set_timing_derate -early -net_delay $::longlife::derate(net_early)

# The SRAM views are typical only, so they take twice the OCV of the cells.
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -late -cell_delay $::longlife::derate(macro_late) [get_lib_cells */$macro]
  set_timing_derate -early -cell_delay $::longlife::derate(macro_early) [get_lib_cells */$macro]
}

# Drive, load and transition
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition $::longlife::max_transition_data [current_design]
set_max_transition -clock_path $::longlife::max_transition_clock [all_clocks]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Receive stream
# The top's port buffers in the strip south of the partition take 100 ps of the 400 ps budget.
set rx_inputs [get_ports {rx_tdata[*] rx_tkeep[*] rx_tuser[*] rx_tvalid rx_tlast}]
set_input_delay {*}$core -max 500 $rx_inputs
set_input_delay {*}$core -min 0 $rx_inputs
set_output_delay {*}$core -max 500 [get_ports rx_tready]
set_output_delay {*}$core -min 0 [get_ports rx_tready]

# Descriptor stream to the landing entries at the top
# Each path is one core cycle between the levels, less 100 ps of skew between their trees.
# desc_data and desc_valid get 350 ps from the output register to the pin, and the top 520 ps
# into its landing entries. desc_credit gets 300 ps from its flop at the top, and 570 ps here
# for the credit count.
set desc_outputs [get_ports {desc_data[*] desc_valid}]
set_output_delay {*}$core -max 620 $desc_outputs
set_output_delay {*}$core -min 0 $desc_outputs
set_input_delay {*}$core -max 400 [get_ports {desc_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_credit[*]}]

# Configuration ring, node to node through the channels
# A ring cycle between two partitions is split as 4.5 ns in each partition and 1 ns in the
# channel, so each side sees 5.5 ns outside.
set ring_inputs [get_ports {ring_in[*] ring_ready_in}]
set ring_outputs [get_ports {ring_out[*] ring_ready_out}]
set_input_delay {*}$ring -max 5500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Partition number
# port_id is tied at the top, so it settles long before any clock edge and takes only a token
# 10 ps outside. It is timed against clk, which also bounds its compare in the ring node to a
# core cycle.
set_input_delay {*}$core -max 10 [get_ports {port_id[*]}]
set_input_delay {*}$core -min 0 [get_ports {port_id[*]}]

# Scan
# A free scan_en reaches clock gates and scan flops of both domains, timed against clk. The top
# keeps 150 ps of the core cycle to bring it to the four partitions. Chain 7 holds the
# ring_clk flops.
if {$scan_en_free} {
  set_input_delay {*}$core -max 550 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 5500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 5500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_n and ring_rst_n are asynchronous at the pins and feed only the first stage of their
# synchronizers. The input delay only gives them a clock, and the bounds below replace their
# setup checks.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# The release reaches the synchronizer within 400 ps. With the top's 600 ps a release reaches
# every synchronizer of the block within one core period.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset.stage]
# An asynchronous pin has no hold check.
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset.stage]
# The ring reset has the same bound as the core reset.
set_max_delay 400 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.stage]
# An asynchronous pin has no hold check.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.stage]

# Ring node crossings
# clk and ring_clk are asynchronous, so their edges meet at any offset and hold means nothing.
# Each crossing is bounded to one core period. A bit into a synchronizer then lands within one
# sampling cycle, and a held word is far quicker than the ring cycle by which it leads its
# request.

# The request and its phase enter two-stage synchronizers in the core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells {u_ring_node.u_request_sync.stage u_ring_node.u_phase_sync.stage}]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {u_ring_node.u_request_sync.stage u_ring_node.u_phase_sync.stage}]

# The acknowledge, its phase and the busy flag enter two-stage synchronizers on the ring side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_ring_node.u_ack_sync.stage u_ring_node.u_ack_phase_sync.stage u_ring_node.u_busy_sync.stage}]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_ring_node.u_ack_sync.stage u_ring_node.u_ack_phase_sync.stage u_ring_node.u_busy_sync.stage}]

# The held word settles a ring cycle before the request rises, and the core takes it only
# after the request has passed its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ring_node.held_*}] -to [get_clocks clk]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells {u_ring_node.held_*}] -to [get_clocks clk]

# The response is written on the same core edge as the acknowledge, and the ring side takes
# it only after the acknowledge has passed its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ring_node.response*}] -to [get_clocks ring_clk]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells {u_ring_node.response*}] -to [get_clocks ring_clk]
