# Share of routed clock-net length above the last buffer level that lies on the level's clock layers
set threads [sta::thread_count]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

set db_name [expr {[info exists ::env(TRUNK_DB)] ? $::env(TRUNK_DB) : "6_final"}]
load_checkpoint $db_name
set layers $clock_layers($level)
set tag ""
if {[info exists ::env(TRUNK_LAYERS)]} {
  set layers $::env(TRUNK_LAYERS)
  set tag .[join $layers _]
}
set limit $::longlife::clock_layer_share

# Clock network and its trunk, defined once with the flow's trunk guides: nets from the clock
# ports through buffers, inverters and clock gates; a net is a leaf when it reaches a flop, a
# latch or a memory, and a partition's clock pin is no leaf, since its own tree continues below
source [file join [file dirname [info script]] trunk_guides.tcl]
set trunk [clock_trunk_nets]
set leaves $::clock_leaf_nets

# Routed length of a net by layer, from its wire's paths
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths $layer $length
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

set total 0
set on_layers 0
set by_layer [dict create]
set unrouted 0
set rows {}
foreach net $trunk {
  set lengths [layer_lengths $net]
  if {![dict size $lengths] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
  set net_total 0
  set net_on 0
  dict for {layer length} $lengths {
    incr net_total $length
    dict incr by_layer $layer $length
    if {$layer in $layers} {
      incr net_on $length
    }
  }
  incr total $net_total
  incr on_layers $net_on
  lappend rows [list [$net getName] [um $net_total] [um [expr {$net_total - $net_on}]]]
}

set share [expr {$total ? double($on_layers) / $total : 0.0}]
file mkdir $build_dir/reports
set handle [open $build_dir/reports/$db_name$tag.trunk_layers.rpt w]
puts $handle [format "%-28s %s" database $build_dir/$db_name.odb]
puts $handle [format "%-28s %s" clock_layers $layers]
puts $handle [format "%-28s %d" trunk_nets [llength $trunk]]
puts $handle [format "%-28s %d" leaf_nets $leaves]
puts $handle [format "%-28s %d" unrouted_trunk_nets $unrouted]
puts $handle [format "%-28s %.1f" trunk_length_um [um $total]]
dict for {layer length} [lsort -stride 2 $by_layer] {
  puts $handle [format "%-28s %.1f" trunk_length_${layer}_um [um $length]]
}
puts $handle [format "%-28s %.1f%% (limit %.0f%%)" trunk_share [expr {100 * $share}] [expr {100 * $limit}]]
puts $handle "\ntrunk nets with the most length off the clock layers (net, total um, off um)"
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 9] {
  puts $handle [format "  %-40s %8.1f %8.1f" {*}$row]
}
close $handle
puts [exec cat $build_dir/reports/$db_name$tag.trunk_layers.rpt]

set key trunk-share-$level
set figure [format "%.1f%% of %.1f um of trunk on %s (limit %.0f%%)" [expr {100 * $share}] [um $total] $layers [expr {100 * $limit}]]
if {$total == 0 || $unrouted} {
  puts "$key: FAIL no routed trunk to measure, $unrouted trunk nets unrouted"
  exit 1
}
if {$share < $limit} {
  puts "$key: MISS $figure"
  exit 1
}
puts "$key: PASS $figure"
