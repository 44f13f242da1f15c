# Flow settings for rss_port and rss_top, by stage

set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
set build_dir $root/build/$level
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 6

# Views and Liberty lists of the long-life set-up, which make writes from the installed kit
set longlife_file $root/build/setup/longlife.tcl
if {![file exists $longlife_file]} {
  error "$longlife_file is missing: run make setup"
}
source $longlife_file
set tech_lef $::longlife::tech_lef
set cell_lefs $::longlife::cell_lef
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L

# LVT is the base flavour, SLVT is for repair only
set base_vt L
set repair_vt SL

proc kit_liberty {corner flavour} {
  return $::longlife::liberty([dict get {L LVT SL SLVT} $flavour],$corner)
}

# Macros of each level
set macro_cells(rss_port) {fakeram7_256x32 fakeregfile_128x64}
set macro_cells(rss_top) {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46}
# The partition's views: the placed abstract up to placement, the routed views after it
set partition_views abstract
proc macro_lef {cell} {
  if {$cell eq "rss_port"} {
    return $::root/build/rss_port/$::partition_views/rss_port.lef
  }
  return [lsearch -inline $::longlife::macro_lef */$cell.lef]
}
proc macro_liberty {cell corner} {
  if {$cell eq "rss_port"} {
    return $::root/build/rss_port/$::partition_views/rss_port_$corner.lib
  }
  # the fakeram views are typical only and serve every corner
  return [lsearch -inline $::longlife::macro_liberty */$cell.lib]
}
set level_macros $macro_cells($level)
if {$level eq "rss_top"} {
  lappend level_macros rss_port
}

# Synthesis
set synth_corner SS
set synth_clock_ps 1000
# DFFHQx4 and the other flops without a scan twin stay unused
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
}
set synth_blackboxes(rss_port) {}
set synth_blackboxes(rss_top) {rss_port}

# Floorplan
# The partition's core is the square that 52% starting utilization gave at RTL freeze, and the
# top's outline follows from it. The outline is the integration's, so a later change of the logic
# moves the utilization instead, which the floorplan check holds within a point of 52%.
set partition_core_size 84.24
set macro_keepout 2.16
set die_margin 2.16
set top_channel 12.0
set top_end_margin 8.0
set top_row_offset 6.0
set top_band_min 100.0
# pins and partition origins stay on the common M4 to M7 track grid
set track_grid 0.192

# Pin edges: {edge layer patterns}
set pin_plan(rss_port) {
  south M5 {rx_*}
  north M5 {desc_* clk rst_n port_id* scan_en}
  west M4 {ring_in* ring_ready_in scan_in* ring_clk ring_rst_n}
  east M4 {ring_out* ring_ready_out scan_out*}
}
set pin_plan(rss_top) {
  south M5 {rx0_* rx1_* rx2_* rx3_*}
  north M7 {qm0_* qm1_*}
  west M4 {clk rst_n ring_* scan_*}
}

# Routing layers
set min_routing_layer M2
foreach name {rss_port rss_top} {
  set max_routing_layer($name) $::longlife::top_layer($name)
  set clock_layers($name) $::longlife::clock_layers($name)
}

# Placement and repair
set place_density 0.62
set setup_margin_ps 0
set max_slvt_share 0.25
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG* SDF* DFF*
}

# Scan chains: 0 to 6 on clk, 7 on ring_clk, stitched by location after placement
set scan_chain_count 8
set scan_chain_clock {clk clk clk clk clk clk clk ring_clk}
set scan_column_width 3.0
set scan_buffer_cell BUFx2_ASAP7_75t_L
set lockup_cell DLLx1_ASAP7_75t_L
# first flop of every reset_sync and sync_bit
set synchronizer_first_stage *.stage

# Clock tree: LVT buffers, macro clock pins on leaf buffers of their own, both corners repaired
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
# leaf buffer of a macro by the number of its clock pins
set macro_leaf_buffer {1 BUFx12_ASAP7_75t_L 2 BUFx24_ASAP7_75t_L}
# Routed slews came out up to 22% over the estimates that the repairs before routing see, most
# on the scan enable's high-fanout nets, and hold up to 4 ps worse. Those repairs therefore aim
# at 70% of the slew limit, split nets above 16 loads and keep 10 ps of hold.
set hold_margin_ps 10
set slew_margin_percent 30
set repair_max_fanout 16
# the top's feed of the partitions' clock pins, and delay buffers that balance it to the own tree
set partition_leaf_buffer BUFx12_ASAP7_75t_L
set partition_delay_buffer BUFx4_ASAP7_75t_L
set partition_delay_limit 40
# limits of the specification, measured by the clock report
set max_insertion_ps(rss_port) 350
set max_skew_ps(rss_port) 80
set max_insertion_ps(rss_top) 590
set max_skew_ps(rss_top) 100

# Routing: the router's threads, and plain fill cells in every gap after detailed routing
set route_thread_count 8
set route_layer_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Constraints by mode, which carry the long-life derates and limits
proc sdc_file {mode} {
  return $::root/constraints/$::level.$mode.sdc
}
