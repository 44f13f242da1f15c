# Global route, to judge the floorplan by its overflow and congestion map
source [file join [file dirname [info script]] load.tcl]

load_checkpoint 5_place
file mkdir $build_dir/reports
set report $build_dir/reports/6_groute

set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $min_routing_layer-$max_routing_layer($level)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($level) 0.25
global_route -allow_congestion -verbose -congestion_report_file $report.congestion.rpt

# Overflow of every routing layer, and the most used layer of each gcell for the congestion map
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set bottom [[$tech findLayer $min_routing_layer] getRoutingLevel]
set top [[$tech findLayer $max_routing_layer($level)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top} {
    lappend layers $layer
  }
}
# Layers that a macro obstructs count as full in the router's usage, so they are left out of
# the map where the macro stands. The router also blocks the top routing layer over a macro
# that obstructs the layer below it, since nothing could reach it there.
set blocked [dict create]
set top_name $max_routing_layer($level)
set below_top [[$tech findRoutingLayer [expr {[[$tech findLayer $top_name] getRoutingLevel] - 1}]] getName]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set names {}
  foreach box [$master getObstructions] {
    lappend names [[$box getTechLayer] getName]
  }
  if {$below_top in $names} {
    lappend names $top_name
  }
  set box [$inst getBBox]
  set i0 [lsearch -sorted -integer -bisect $xs [$box xMin]]
  set i1 [lsearch -sorted -integer -bisect $xs [expr {[$box xMax] - 1}]]
  set j0 [lsearch -sorted -integer -bisect $ys [$box yMin]]
  set j1 [lsearch -sorted -integer -bisect $ys [expr {[$box yMax] - 1}]]
  for {set i [expr {$i0 + 1}]} {$i < $i1} {incr i} {
    for {set j [expr {$j0 + 1}]} {$j < $j1} {incr j} {
      dict set blocked $i,$j [lsort -unique $names]
    }
  }
}

set overflow [dict create]
set handle [open $report.gcells.csv w]
puts $handle "x0,y0,x1,y1,layer,usage,capacity"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set worst {}
    set worst_ratio -1.0
    set skip [expr {[dict exists $blocked $i,$j] ? [dict get $blocked $i,$j] : {}}]
    foreach layer $layers {
      set usage [$grid getUsage $layer $i $j]
      set capacity [$grid getCapacity $layer $i $j]
      dict incr overflow [$layer getName] [expr {max(0, round($usage - $capacity))}]
      set ratio [expr {$capacity > 0 ? $usage / double($capacity) : ($usage > 0 ? 10.0 : 0.0)}]
      if {[$layer getName] ni $skip && $ratio > $worst_ratio} {
        set worst_ratio $ratio
        set worst [list [$layer getName] $usage $capacity]
      }
    }
    if {$worst eq ""} {
      continue
    }
    puts $handle [format "%.3f,%.3f,%.3f,%.3f,%s,%g,%g" \
      [um [lindex $xs $i]] [um [lindex $ys $j]] [um [lindex $xs [expr {$i + 1}]]] [um [lindex $ys [expr {$j + 1}]]] \
      {*}$worst]
  }
}
close $handle

set handle [open $report.summary.rpt w]
set total 0
dict for {name value} $overflow {
  puts $handle [format "%-28s %d" overflow_$name $value]
  incr total $value
}
puts $handle [format "%-28s %d" overflow $total]
close $handle
puts [exec cat $report.summary.rpt]

save_checkpoint 6_groute
write_def $build_dir/6_groute.def
