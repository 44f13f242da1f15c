# rss_port, scan shift mode (ps, fF)

# Long-life set-up
source [file join [file dirname [file dirname [file normalize [info script]]]] build setup longlife.tcl]

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# Shifting holds scan_en at 1, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# Core ports
# Both clocks run at 100 MHz. Every port gets 4.5 ns inside the partition and 5.5 ns outside,
# of which the top or the next partition takes up to 1 ns. Chains 0 to 6 shift on clk.
set core_inputs [get_ports {rx_tdata[*] rx_tkeep[*] rx_tuser[*] rx_tvalid rx_tlast desc_credit[*] port_id[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {rx_tready desc_data[*] desc_valid
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring ports
# Chain 7 shifts on ring_clk.
set ring_inputs [get_ports {ring_in[*] ring_ready_in scan_in[7]}]
set ring_outputs [get_ports {ring_out[*] ring_ready_out scan_out[7]}]
set_input_delay {*}$ring -max 5500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Resets
# rst_n and ring_rst_n are asynchronous at the pins and feed only the first stage of their
# synchronizers. The input delay only gives them a clock, and the bounds below replace their
# setup checks.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# It keeps the bound of functional mode, 400 ps here and 600 ps at the top.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset.stage]
# An asynchronous pin has no hold check.
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset.stage]
# The ring reset has the same bound as the core reset.
set_max_delay 400 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.stage]
# An asynchronous pin has no hold check.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.stage]

# Ring node crossings
# clk and ring_clk stay asynchronous while shifting, so hold means nothing between them. Each
# crossing keeps its bound of functional mode, one functional core period.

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
