# Floorplan: outline, macros, pins, rows and taps
source [file join [file dirname [info script]] load.tcl]

read_views
set handle [open $build_dir/views.txt w]
puts $handle [join [concat [list $tech_lef] $cell_lefs [lmap cell $level_macros {macro_lef $cell}]] \n]
close $handle

read_verilog $build_dir/1_synth.v
link_design $level
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $site_name} {
      set site $candidate
    }
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc build_outline {die_width die_height} {
  set margin $::die_margin
  initialize_floorplan -site $::site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  source $::platform_dir/openRoad/make_tracks.tcl
}

# Track centres of a layer across its preferred direction
proc track_grid {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [um $origin] [um $step]]
}

proc on_track {value layer_name} {
  lassign [track_grid $layer_name] origin step
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Pins spread evenly along one edge between low and high, each on a track
proc place_edge_pins {edge layer_name names low high} {
  set layer [$::tech findLayer $layer_name]
  set width [um [$layer getWidth]]
  set length [expr {4 * $width}]
  set die [$::block getDieArea]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / $count}]
  lassign [track_grid $layer_name] origin pitch
  if {$step < 2 * $pitch} {
    error "$count pins do not fit on the $edge edge between $low and $high um"
  }
  set index 0
  foreach name $names {
    set along [on_track [expr {$low + ($index + 0.5) * $step}] $layer_name]
    switch $edge {
      south {set location [list $along [expr {$length / 2}]]; set size [list $width $length]}
      north {set location [list $along [expr {[um [$die yMax]] - $length / 2}]]; set size [list $width $length]}
      west {set location [list [expr {$length / 2}] $along]; set size [list $length $width]}
      east {set location [list [expr {[um [$die xMax]] - $length / 2}] $along]; set size [list $length $width]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
    incr index
  }
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [ports_matching $pattern] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Macro pins sit on the M4 tracks when the origin is on the 0.048 um grid
proc place_block {inst x y orientation} {
  set x [snap_down $x $::site_width]
  set y [snap_down $y 0.048]
  $inst setPlacementStatus NONE
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc insert_taps {} {
  set ::env(TAP_CELL_NAME) $::tap_cell
  set ::env(MACRO_ROWS_HALO_X) $::macro_keepout
  set ::env(MACRO_ROWS_HALO_Y) $::macro_keepout
  source $::platform_dir/openRoad/tapcell.tcl
}

proc tap_area {} {
  set area 0.0
  foreach inst [instances_of $::tap_cell] {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

# Placeable area by the synthesized netlist; flops count at the size of their scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin_name [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "Floorplan: cells %.1f um2 (scan size), macros %.1f um2" $cell_area $macro_area]

if {$level eq "rss_port"} {

  proc place_partition_macros {} {
    set sram [lindex [instances_of fakeram7_256x32] 0]
    lassign [instances_of fakeregfile_128x64] fifo_west fifo_east
    set core [$::block getCoreArea]
    set core_x0 [um [$core xMin]]
    set core_x1 [um [$core xMax]]
    set core_y1 [um [$core yMax]]
    set sram_master [$sram getMaster]
    set fifo_master [$fifo_west getMaster]
    set sram_width [um [$sram_master getWidth]]
    set fifo_width [um [$fifo_master getWidth]]

    # The table faces its own column, the two FIFO halves face one shared column.
    # Column widths follow the number of macro pins that face them.
    set free [expr {$core_x1 - $core_x0 - $sram_width - 2 * $fifo_width}]
    set sram_pins [signal_pin_count $sram_master]
    set fifo_pins [expr {2 * [signal_pin_count $fifo_master]}]
    set sram_column [expr {max(12.0, $free * $sram_pins / double($sram_pins + $fifo_pins))}]

    place_block $sram $core_x0 [expr {$core_y1 - [um [$sram_master getHeight]]}] MY
    place_block $fifo_west [expr {$core_x0 + $sram_width + $sram_column}] \
      [expr {$core_y1 - [um [$fifo_master getHeight]]}] MY
    place_block $fifo_east [expr {$core_x1 - $fifo_width}] \
      [expr {$core_y1 - [um [$fifo_master getHeight]]}] R0
    return [list $sram $fifo_west $fifo_east]
  }

  # Outline: the frozen square core
  set die_size [expr {$partition_core_size + 2 * $die_margin}]
  build_outline $die_size $die_size
  set macros [place_partition_macros]
  insert_taps
  set core_area [expr {$partition_core_size * $partition_core_size}]
  puts [format "Floorplan: core %.3f um square, taps %.1f um2, starting utilization %.1f%%" \
    $partition_core_size [tap_area] [expr {100 * ($cell_area + [tap_area] + $macro_area) / $core_area}]]
  lassign $macros sram fifo_west fifo_east

  # Pins: streams south, descriptors north over the FIFO, ring and scan across at equal heights
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set die_x1 [um [$die xMax]]
  lassign [inst_box $sram] sram_x0 sram_y0 sram_x1
  lassign [inst_box $fifo_west] fifo_x0 fifo_y0
  lassign [inst_box $fifo_east] - fifo_east_y0 fifo_x1

  place_edge_pins south M5 [ports_of {rx_tdata* rx_tkeep* rx_tuser* rx_tvalid rx_tlast rx_tready}] \
    $die_margin [expr {$die_x1 - $die_margin}]

  # The clock pin takes the middle slot of the descriptor pins, near the edge centre
  set descriptor [ports_of {desc_data* desc_valid desc_credit*}]
  set middle [expr {[llength $descriptor] / 2}]
  place_edge_pins north M5 [linsert $descriptor $middle clk] $fifo_x0 $fifo_x1
  place_edge_pins north M5 [ports_of {rst_n port_id* scan_en}] $sram_x0 $fifo_x0

  # Side pins stay below the macros, since their M4 obstructions reach the core edge
  set side_low [expr {[um [$core yMin]] + $macro_keepout}]
  set side_high [expr {min($sram_y0, $fifo_east_y0) - 2 * $macro_keepout}]
  set west [ports_of {ring_in* ring_ready_in scan_in*}]
  set east [ports_of {ring_out* ring_ready_out scan_out*}]
  set side_count [expr {[llength $west] + 2}]
  set side_high_used [expr {$side_low + ($side_high - $side_low) * [llength $west] / $side_count}]
  place_edge_pins west M4 $west $side_low $side_high_used
  place_edge_pins east M4 $east $side_low $side_high_used
  place_edge_pins west M4 [ports_of {ring_clk ring_rst_n}] $side_high_used $side_high

} else {

  set partition_master [[ord::get_db] findMaster rss_port]
  set partition_width [um [$partition_master getWidth]]
  set partition_height [um [$partition_master getHeight]]

  # Outline from the partition: four in a row, channels and ends, twice as wide as tall
  set pitch [snap_down [expr {$partition_width + $top_channel}] $track_grid]
  set first_x [snap_up $top_end_margin $track_grid]
  set row_y [snap_up $top_row_offset $track_grid]
  set die_width [snap_up [expr {$first_x + 3 * $pitch + $partition_width + $top_end_margin}] $track_grid]
  set die_height [expr {$die_width / 2}]
  set band [expr {$die_height - $row_y - $partition_height}]
  puts [format "Floorplan: die %.3f x %.3f um, band %.2f um" $die_width $die_height $band]
  if {$band < $top_band_min} {
    error [format "band above the partitions is %.2f um, below %.1f um" $band $top_band_min]
  }
  build_outline $die_width $die_height

  # Partitions by instance number, all R0
  set partitions [instances_of rss_port]
  foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] all number
    set x [expr {$first_x + $number * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0
    set partition_x($number) $x
  }

  # Banks: each bank's flow macros face one column and its slot macro the next, against the
  # north edge above the partition of its number. A pair of banks is mirrored about its context
  # store, which stands at the pair's centre with its pins towards the lower bank.
  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set slot_master [[ord::get_db] findMaster fakeram_256x128]
  set flow_master [[ord::get_db] findMaster fakeregfile_128x64]
  set context_master [[ord::get_db] findMaster fakeregfile_32x46]
  set slot_width [um [$slot_master getWidth]]
  set flow_width [um [$flow_master getWidth]]
  set context_width [um [$context_master getWidth]]
  set slot_y [expr {$core_y1 - [um [$slot_master getHeight]]}]
  set flow_y [expr {$core_y1 - [um [$flow_master getHeight]]}]
  set context_y [expr {$core_y1 - [um [$context_master getHeight]]}]
  set flow_pins [expr {2 * [signal_pin_count $flow_master]}]
  set slot_pins [signal_pin_count $slot_master]
  set gap [expr {2 * $macro_keepout}]

  # Macros inside generate block PREFIX[NUMBER], whose brackets the netlist escapes
  proc numbered {prefix number} {
    set pattern [format {^%s\\?\[%d\\?\]\.} $prefix $number]
    set found {}
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  }

  foreach pair {0 1} {
    set low [expr {2 * $pair}]
    set high [expr {$low + 1}]
    set centre [expr {($partition_x($low) + $partition_width + $partition_x($high)) / 2}]
    set context [numbered g_store $pair]
    if {[llength $context] != 1} {
      error "context store $pair: [llength $context] macros found by name"
    }
    place_block [lindex $context 0] [expr {$centre - $context_width / 2}] $context_y R0

    foreach bank [list $low $high] side {west east} {
      set macros [numbered g_bank $bank]
      set slot [lsearch -inline -glob [lmap inst $macros {list [$inst getName] $inst}] *u_slots*]
      set flows [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}}]
      if {$slot eq "" || [llength $flows] != 2} {
        error "bank $bank: [llength $macros] macros found by name"
      }
      set slot [lindex $slot 1]
      lassign $flows flow_a flow_b
      if {$side eq "west"} {
        set outer [expr {max($core_x0, $partition_x($bank) - $top_channel / 2 + $macro_keepout)}]
        set inner [expr {$centre - $context_width / 2 - $gap}]
      } else {
        set outer [expr {min($core_x1, $partition_x($bank) + $partition_width + $top_channel / 2 - $macro_keepout)}]
        set inner [expr {$centre + $context_width / 2 + $gap}]
      }
      set free [expr {abs($inner - $outer) - 2 * $flow_width - $slot_width - $gap}]
      set flow_column [expr {$free * $flow_pins / double($flow_pins + $slot_pins)}]
      if {$side eq "west"} {
        place_block $flow_a $outer $flow_y MY
        set x [expr {$outer + $flow_width + $flow_column}]
        place_block $flow_b $x $flow_y R0
        place_block $slot [expr {$x + $flow_width + $gap}] $slot_y MY
      } else {
        place_block $flow_a [expr {$outer - $flow_width}] $flow_y R0
        set x [expr {$outer - 2 * $flow_width - $flow_column}]
        place_block $flow_b $x $flow_y MY
        place_block $slot [expr {$x - $gap - $slot_width}] $slot_y R0
      }
    }
  }
  insert_taps

  # Pins: each port's streams straight below its partition's pins, outputs over their bank pair,
  # clocks, ring and scan on the west edge
  foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] all number
    foreach name [ports_matching rx${number}_*] {
      set inner [string map [list rx${number}_ rx_] $name]
      set box [[$partition_master findMTerm $inner] getBBox]
      set x [expr {$partition_x($number) + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set layer [$tech findLayer M5]
      set width [um [$layer getWidth]]
      place_pin -pin_name $name -layer M5 -location [list [on_track $x M5] [expr {2 * $width}]] \
        -pin_size [list $width [expr {4 * $width}]] -placed_status
    }
  }
  set half [expr {$die_width / 2}]
  place_edge_pins north M7 [ports_of {qm0_desc* qm0_valid qm0_ready}] $die_margin [expr {$half - $top_channel / 2}]
  place_edge_pins north M7 [ports_of {qm1_desc* qm1_valid qm1_ready}] [expr {$half + $top_channel / 2}] \
    [expr {$die_width - $die_margin}]

  # The ring and scan inputs line up with partition 0's west pins across the end channel
  foreach name [ports_of {ring_in* scan_in*}] {
    set box [[$partition_master findMTerm $name] getBBox]
    set y [expr {$row_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    set layer [$tech findLayer M4]
    set width [um [$layer getWidth]]
    place_pin -pin_name $name -layer M4 -location [list [expr {2 * $width}] [on_track $y M4]] \
      -pin_size [list [expr {4 * $width}] $width] -placed_status
  }
  set band_y0 [expr {$row_y + $partition_height}]
  place_edge_pins west M4 [ports_of {clk}] [expr {$band_y0 - 1}] [expr {$band_y0 + 1}]
  place_edge_pins west M4 [ports_of {rst_n ring_clk ring_rst_n scan_en}] \
    [expr {$band_y0 + 2}] [expr {$band_y0 + 10}]
  place_edge_pins west M4 [ports_of {ring_out* ring_out_ready scan_out*}] \
    [expr {$band_y0 + 12}] [expr {$die_height - $die_margin - 2}]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $min_routing_layer-$max_routing_layer($level)

# Every port must have a place by now
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

report_design_area
save_checkpoint 2_floorplan
