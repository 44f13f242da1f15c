# Clock tree, macro leaf buffers and, at the top, the partitions' feed balanced to the own tree
source [file join [file dirname [info script]] backend.tcl]

load_checkpoint 5_stitch
set ::scan_en_free 1
load_corners
file mkdir $build_dir/reports
set report $build_dir/reports/6_0_tree

# Nets above the last buffer level are held to the clock layers; leaf nets use every signal layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock [join $clock_layers($level) -]

# Macro clock pins leave the tree here and get leaf buffers of their own afterwards, one for
# each macro and clock net
set macro_groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "rss_port"} {
    continue
  }
  set by_net [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
      dict lappend by_net $net $iterm
    }
  }
  dict for {net iterms} $by_net {
    foreach iterm $iterms {
      $iterm disconnect
    }
    lappend macro_groups [list $inst $net $iterms]
  }
}

# At the top the partitions' clock pins leave the tree as well. They get a feed of their own,
# and the top's own tree is balanced against the partitions' measured insertion.
set partition_pins {}
foreach inst [instances_of rss_port] {
  foreach clock {clk ring_clk} {
    set iterm [$inst findITerm $clock]
    if {[$iterm getNet] ne "NULL"} {
      dict lappend partition_pins $clock $iterm
      $iterm disconnect
    }
  }
}

# Placement's repair buffers the clock pins' long nets with signal buffers (five BUFx4f and
# BUFx6f in a row behind clk). They come out here, so that the tree builder starts from the pin
# with clock buffers on the clock layers. Their short nets on the lower layers counted against
# the trunk share, and they are timed like data cells.
set clock_wire_buffers 0
foreach clock [expr {$level eq "rss_top" ? {clk ring_clk} : {}}] {
  set clock_net [[$block findBTerm $clock] getNet]
  set changed 1
  while {$changed} {
    set changed 0
    foreach load [loads_of $clock_net] {
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach sink [loads_of $output] {
        $sink disconnect
        $sink connect $clock_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr clock_wire_buffers
      set changed 1
    }
  }
}
puts "tree: $clock_wire_buffers repair buffers taken off the clock pins' nets"

# Clock cells in the base flavour only
# The top's flops spread over a 400 um band. With the tree builder's own clustering (30 sinks
# in 50 um, clock gates in fours over 177 um) its last H-tree level ran nets over 100 um long,
# which took chains of wire buffers and clocked some flops 190 ps after others. Smaller
# clusters give it more levels and shorter leaf-level nets.
set cluster_args {}
if {$level eq "rss_top"} {
  set cluster_args {-sink_clustering_size 12 -sink_clustering_max_diameter 30 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 60}
}
set_dont_use [flavour_cells $repair_vt]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load {*}$cluster_args
unset_dont_use [flavour_cells $repair_vt]
set_dont_use $dont_use_cells


# Leaf buffers of a clock net: buffers below it, before any clock gate, that drive flops or latches
proc leaf_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach load [loads_of $current] {
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      foreach sink [loads_of $output] {
        if {[string match {SDF*} [[[$sink getInst] getMaster] getName]] || [string match {DLL*} [[[$sink getInst] getMaster] getName]]} {
          lappend found $inst
          break
        }
      }
      lappend nets $output
    }
  }
  return [lsort -unique $found]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drives_flop {net} {
  foreach load [loads_of $net] {
    if {[regexp {^(SDF|DFF|DLL)} [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Flops on branch nets
# The tree builder hangs a few flops on nets that also drive buffers. Each moves onto the nearest
# leaf below its net. Left there, bank 0's drain_base[2] shared its net with two macro buffers,
# which then counted as part of its unit and missed their target by 45 ps (clock-plan review, C13).
set branch_flops 0
if {$level eq "rss_top"} {
  set nets [lmap clock {clk ring_clk} {[$block findBTerm $clock] getNet}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set flops {}
    set buffers 0
    foreach load [loads_of $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DLL)} $master]} {
        lappend flops $load
        continue
      }
      if {![regexp {^(BUF|INV|ICG)} $master]} {
        continue
      }
      if {[string match BUF* $master]} {
        incr buffers
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    if {!$buffers || ![llength $flops]} {
      continue
    }
    # Only the tree's leaf buffers take a flop. A wire buffer of the tree builder's repair left
    # ring_out[20] with 230 ps of clock transition.
    set leaves {}
    foreach leaf [leaf_buffers $net] {
      if {[string match clkbuf_leaf_* [$leaf getName]]} {
        lappend leaves $leaf
      }
    }
    if {![llength $leaves]} {
      continue
    }
    foreach flop $flops {
      lassign [box_centre [[$flop getInst] getBBox]] x y
      set nearest ""
      set least 1e30
      foreach leaf $leaves {
        lassign [box_centre [$leaf getBBox]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $least} {
          set least $distance
          set nearest $leaf
        }
      }
      $flop disconnect
      $flop connect [[$nearest findITerm Y] getNet]
      puts "tree: [[$flop getInst] getName] moved from [$net getName] to [$nearest getName]"
      incr branch_flops
    }
  }
}
puts "tree: $branch_flops flops moved from branch nets onto leaves"

# Origin of a cell that stands just outside a block's halo, beside a pin on its nearest edge
proc beside_pin {inst pin_x pin_y master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set offset [micron [expr {$::macro_keepout + 0.5}]]
  set sides [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $offset - $width}] [expr {$pin_y - $height / 2}]] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $offset}] [expr {$pin_y - $height / 2}]] \
    [list [expr {$pin_y - [$box yMin]}] [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $offset - $height}]] \
    [list [expr {[$box yMax] - $pin_y}] [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $offset}]]]
  return [lrange [lindex [lsort -real -index 0 $sides] 0] 1 2]
}

proc add_buffer {master_name name x y input} {
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc output_of {buffer} {
  return [[$buffer findITerm Y] getNet]
}

# Buffers every feed_hop_um along an L from one point to another, east or west first. Returns
# the net at the far end. The midway buffer drives the first hop of every run, and with 65 um
# hops its slew reached 47 ps in the placement estimate against the 45 ps clock limit.
set feed_hop_um 55.0
proc feed_run {name net x0 y0 x1 y1 {hops 0}} {
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  if {$hops < 1} {
    set hops [expr {max(1, int(ceil([um $length] / $::feed_hop_um)))}]
  }
  for {set i 1} {$i < $hops} {incr i} {
    set along [expr {$length * $i / double($hops)}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $across)}]
    }
    set net [output_of [add_buffer $::cts_root_buffer ${name}_run$i $x $y $net]]
  }
  return $net
}

# The tree builder's repair of long clock wires puts signal buffers (BUFx4f, BUFx6f) between
# each clock pin and its roots, a stage every 38 um, after the removal above. They come off as
# well, since the trunk below replaces them (clock-plan review, C1).
foreach clock [expr {$level eq "rss_top" ? {clk ring_clk} : {}}] {
  set clock_net [[$block findBTerm $clock] getNet]
  set changed 1
  while {$changed} {
    set changed 0
    foreach load [loads_of $clock_net] {
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach sink [loads_of $output] {
        $sink disconnect
        $sink connect $clock_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr clock_wire_buffers
      set changed 1
    }
  }
}
puts "tree: $clock_wire_buffers repair buffers taken off the clock pins' nets in all"

# Branch point of a clock's partition feed: above the middle of the partitions' clock pins,
# just clear of their halos
proc feed_centre {pins} {
  set row_top 0
  foreach iterm $pins {
    set row_top [expr {max($row_top, [[[$iterm getInst] getBBox] yMax])}]
  }
  set pin_x [lmap iterm $pins {lindex [box_centre [$iterm getBBox]] 0}]
  return [list [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}] \
    [expr {$row_top + [micron [expr {$::macro_keepout + 0.5}]]}]]
}

# Trunk: one run of clock repeaters from a root at the pin to the feed's branch point above the
# row's centre, on the clock layers. The partitions' feed and the own tree both start at its
# end, so they share the path from the pin, and a run from there leads to each root of the own
# tree. The tree builder had joined the pin to its roots by a 190 um wire, which its repair then
# buffered with signal buffers (272.8 ps at the own root at SS on the second pass).
set trunk_ends [dict create]
foreach clock [expr {$level eq "rss_top" ? {clk ring_clk} : {}}] {
  if {![dict exists $partition_pins $clock]} {
    continue
  }
  set clock_net [[$block findBTerm $clock] getNet]
  lassign [feed_centre [dict get $partition_pins $clock]] end_x end_y
  set own_loads [loads_of $clock_net]
  set root_x [expr {[[$block getCoreArea] xMin] + [micron 1]}]
  set trunk_root [add_buffer $cts_root_buffer clkbuf_trunk_${clock}_root $root_x $end_y $clock_net]
  set end [feed_run clkbuf_trunk_${clock} [output_of $trunk_root] $root_x $end_y $end_x $end_y]
  set index 0
  foreach load $own_loads {
    lassign [box_centre [[$load getInst] getBBox]] load_x load_y
    $load disconnect
    set branch [feed_run clkbuf_trunk_${clock}_own$index $end $end_x $end_y $load_x $load_y]
    $load connect $branch
    incr index
  }
  dict set trunk_ends $clock [list $end $end_x $end_y]

  # The core clock's shared run is in the repair flavour. Every sink of both levels lies behind
  # it, and at SS it takes about 19 ps off the insertion that the 590 ps limit holds.
  if {$clock eq "clk"} {
    set fast_master [[ord::get_db] findMaster [string map [list _$base_vt _$repair_vt] $cts_root_buffer]]
    $trunk_root swapMaster $fast_master
    for {set hop 1} {[set inst [$block findInst clkbuf_trunk_${clock}_run$hop]] ne "NULL"} {incr hop} {
      $inst swapMaster $fast_master
    }
    puts "tree: $hop buffers of the clk trunk in the repair flavour"
  }
  if {[llength [loads_of $clock_net]] != 1} {
    error "$clock drives [llength [loads_of $clock_net]] loads beside its trunk's root"
  }
}


# Each macro's buffer stands just outside the macro's halo at its clock pins and joins the
# register tree as a sibling of a leaf buffer, so that it is one more leaf of that level. We
# pick the leaf whose flops are clocked nearest to the mean arrival of the flops that the macro
# exchanges data with, counting 0.5 ps for each um between the leaf and the macro. A net that
# already feeds a macro buffer counts 25 ps worse, since a crowded tap net gets slew buffers in
# front of the macro later. A macro whose clock had no tree below it hangs on its own net.
set ::clock_tree_built 1
read_sdc [sdc_file func]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port nets
# The SDC drives every input port with a small buffer, and the tree builder can put a root buffer
# at the centre of its tree, far from the pin, so that the port's own wire passes the clock
# limit. While a load of a clock port's net is over clock_split_target_ps, the buffer on that net
# farthest from the pin moves a tenth of its distance towards it, and then drives that distance
# itself. The target leaves room for the rise from this estimate to the extraction.
set clock_split_target_ps 40.0
proc worst_load_slew {net} {
  set worst 0.0
  foreach load [loads_of $net] {
    set pin [sta_pin $load]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set port_net_lines {}
foreach clock {clk ring_clk} {
  set bterm [$block findBTerm $clock]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$bterm getNet]
  set before [worst_load_slew $net]
  set moves 0
  while {[worst_load_slew $net] > $clock_split_target_ps && $moves < 20} {
    set farthest ""
    set reach 0
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [iterm_centre $load] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $reach} {
        set reach $distance
        set farthest $inst
      }
    }
    if {$farthest eq "" || $reach < [micron 5]} {
      break
    }
    lassign [$farthest getLocation] x y
    lassign [iterm_centre [$farthest findITerm A]] centre_x centre_y
    $farthest setLocation [expr {int($x + ($pin_x - $centre_x) / 10)}] [expr {int($y + ($pin_y - $centre_y) / 10)}]
    estimate_parasitics -placement
    incr moves
  }
  lappend port_net_lines [format "%-28s %s, loads at up to %.1f ps, %d moves towards the pin, then %.1f ps" \
    clock_port_net $clock $before $moves [worst_load_slew $net]]
}
sta::worst_slack_cmd max

proc mean_flop_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [sink_arrival $pin]
    foreach clock [dict keys $arrival] {
      if {[dict exists $arrival $clock SS min] && [dict exists $arrival $clock SS max]} {
        set total [expr {$total + ([dict get $arrival $clock SS min] + [dict get $arrival $clock SS max]) / 2}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

proc flop_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match SDF* [get_property $cell ref_name]]} {
      lappend found [get_pins [get_full_name $cell]/CLK]
    }
  }
  return $found
}

# Mean arrival of the flops that a macro's data pins meet
proc partner_arrival {inst} {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set partners {}
  if {[llength $inputs]} {
    lappend partners {*}[get_fanin -to $inputs -startpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend partners {*}[get_fanout -from $outputs -endpoints_only -flat]
  }
  return [mean_flop_arrival [flop_clock_pins $partners]]
}

set leaf_arrival {}
foreach group $macro_groups {
  foreach leaf [leaf_buffers [lindex $group 1]] {
    if {![dict exists $leaf_arrival [$leaf getName]]} {
      set sinks [lmap iterm [loads_of [output_of $leaf]] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      dict set leaf_arrival [$leaf getName] [mean_flop_arrival $sinks]
    }
  }
}

# A tap farther than 50 um put an unbuffered wire of up to 169 um in front of a macro, which
# came 91 ps after its leaf's flops (clock-plan review, C4). Only leaves within that reach are
# candidates, or the nearest one where none is. The partition's core is 84 um wide and keeps its
# signed-off choice.
set macro_tap_reach_um [expr {$level eq "rss_top" ? 50 : 1e9}]
proc near_leaves {leaves x y} {
  set near {}
  set nearest ""
  set least 1e30
  foreach leaf $leaves {
    lassign [box_centre [$leaf getBBox]] lx ly
    set distance [um [expr {int(abs($lx - $x) + abs($ly - $y))}]]
    if {$distance <= $::macro_tap_reach_um} {
      lappend near $leaf
    }
    if {$distance < $least} {
      set least $distance
      set nearest $leaf
    }
  }
  return [expr {[llength $near] ? $near : [list $nearest]}]
}

# At the top a macro is clocked 20 ps before the flops. Its inputs need about 50 ps of hold at
# every corner, and a hold buffer there cost its path about 2.5 times its FF delay in setup at
# SS, while the clock's lead costs about the same at both corners. A lead of 40 ps halved the
# macro pins that failed hold before repair, but after routing it put the macros up to 70 ps
# below the own sinks' median, more than the block's skew leaves for the own tree.
set macro_lead_ps [expr {$level eq "rss_top" ? 20 : 0}]
set macro_buffers {}
set tapped {}
foreach group $macro_groups {
  lassign $group inst net iterms
  lassign {0 0} pin_x pin_y
  foreach iterm $iterms {
    lassign [box_centre [$iterm getBBox]] x y
    set pin_x [expr {$pin_x + $x / double([llength $iterms])}]
    set pin_y [expr {$pin_y + $y / double([llength $iterms])}]
  }
  set master_name [dict get $macro_leaf_buffer [expr {min([llength $iterms], 2)}]]
  lassign [beside_pin $inst $pin_x $pin_y [[ord::get_db] findMaster $master_name]] x y
  set target [partner_arrival $inst]

  set tap $net
  set best 1e30
  set chosen ""
  foreach leaf [near_leaves [leaf_buffers $net] $x $y] {
    set input [[$leaf findITerm A] getNet]
    if {[drives_flop $input]} {
      continue
    }
    lassign [box_centre [$leaf getBBox]] lx ly
    set cost [expr {0.5 * [um [expr {int(abs($lx - $x) + abs($ly - $y))}]]}]
    set arrival [dict get $leaf_arrival [$leaf getName]]
    if {$target ne "" && $arrival ne ""} {
      set cost [expr {$cost + abs($arrival - $target + $macro_lead_ps)}]
    }
    if {[dict exists $tapped [$input getName]]} {
      set cost [expr {$cost + 25.0 * [dict get $tapped [$input getName]]}]
    }
    if {$cost < $best} {
      set best $cost
      set tap $input
      set chosen [list $arrival $target]
    }
  }
  dict incr tapped [$tap getName]
  set buffer [add_buffer $master_name clkbuf_macro_[regsub -all {[^A-Za-z0-9]} [$inst getName] _] $x $y $tap]
  foreach iterm $iterms {
    $iterm connect [output_of $buffer]
  }
  lappend macro_buffers [list $buffer $iterms [$tap getName] $chosen]
}

# A macro's buffer and its wire take longer than a leaf buffer with its flops. We measure each
# macro's arrival, take the difference from its leaf's flops as its own offset, and choose the
# leaf again with that offset.
estimate_parasitics -placement
sta::worst_slack_cmd max
set corrected {}
foreach entry $macro_buffers group $macro_groups {
  lassign $entry buffer iterms tap chosen
  lassign $group inst
  lassign $chosen leaf target
  set pins [lmap iterm $iterms {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
  set actual [mean_flop_arrival $pins]
  if {$leaf eq "" || $target eq "" || $actual eq ""} {
    lappend corrected $entry
    continue
  }
  set offset [expr {$actual - $leaf}]
  dict incr tapped $tap -1
  lassign [box_centre [$buffer getBBox]] x y
  set best 1e30
  set new_tap [$block findNet $tap]
  set new_leaf $leaf
  foreach candidate [near_leaves [leaf_buffers [lindex $group 1]] {*}[box_centre [$buffer getBBox]]] {
    set input [[$candidate findITerm A] getNet]
    lassign [box_centre [$candidate getBBox]] lx ly
    set arrival [dict get $leaf_arrival [$candidate getName]]
    if {$arrival eq "" || [drives_flop $input]} {
      continue
    }
    set cost [expr {0.5 * [um [expr {int(abs($lx - $x) + abs($ly - $y))}]] + abs($arrival + $offset - $target + $::macro_lead_ps)}]
    if {[dict exists $tapped [$input getName]] && [dict get $tapped [$input getName]] > 0} {
      set cost [expr {$cost + 25.0 * [dict get $tapped [$input getName]]}]
    }
    if {$cost < $best} {
      set best $cost
      set new_tap $input
      set new_leaf $arrival
    }
  }
  dict incr tapped [$new_tap getName]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $new_tap
  lappend corrected [list $buffer $iterms [$new_tap getName] [list $new_leaf $target $offset]]
}
set macro_buffers $corrected

# Balance the top's own tree unit by unit. A unit is a clock gate with its subtree, or a leaf
# buffer of the ungated tree. The tree builder leaves the units' mean arrivals up to 180 ps apart
# at SS, while the flops below one unit lie within about 10 ps, so each unit is moved as a whole
# towards the upper quartile of all arrivals. A late unit moves up to an earlier net of its own
# branch where that brings it nearer; an early one gets delay buffers in front of it.
proc is_clock_sink {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] ne "rss_port"}]
  }
  return [regexp {^(SDF|DFF|DLL)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_units {root} {
  set units {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [loads_of $net] {
      set inst [$load getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^clkbuf_(feed|ports)_|_delay} [$inst getName]]} {
        continue
      }
      if {[string match ICG* $name] || [string match clkbuf_macro_* [$inst getName]]} {
        lappend units $load
        continue
      }
      if {![regexp {^(BUF|INV)} $name]} {
        continue
      }
      set output [output_net $inst]
      if {$output eq "NULL"} {
        continue
      }
      set leaf 0
      foreach sink [loads_of $output] {
        if {[is_clock_sink [$sink getInst]]} {
          set leaf 1
          break
        }
      }
      if {$leaf} {
        lappend units $load
      } else {
        lappend nets $output
      }
    }
  }
  return $units
}

proc unit_sinks {unit} {
  set pins {}
  set nets [list [output_net [$unit getInst]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_clock_sink $inst]} {
        lappend pins [sta_pin $load]
      } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && ![string match clkbuf_macro_* [$inst getName]]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $pins
}

proc pin_mid {pin clock} {
  set arrival [sink_arrival $pin]
  if {![dict exists $arrival $clock SS min] || ![dict exists $arrival $clock SS max]} {
    return ""
  }
  return [expr {([dict get $arrival $clock SS min] + [dict get $arrival $clock SS max]) / 2}]
}

proc pins_mean {pins clock} {
  set mids {}
  foreach pin $pins {
    set mid [pin_mid $pin $clock]
    if {$mid ne ""} {
      lappend mids $mid
    }
  }
  if {![llength $mids]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
}

# Mean arrival of each unit's sinks: {unit {mean count}}
proc measure_units {units clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found {}
  foreach unit $units {
    set sinks [unit_sinks $unit]
    dict set found $unit [list [pins_mean $sinks $clock] [llength $sinks]]
  }
  return $found
}

set balance_delay_count 0
proc add_delay_ahead {unit} {
  lassign [iterm_centre $unit] x y
  set name clkbuf_unit_delay$::balance_delay_count
  incr ::balance_delay_count
  set buffer [add_buffer $::partition_delay_buffer $name [expr {$x + [micron 0.5]}] $y [$unit getNet]]
  $unit disconnect
  $unit connect [output_of $buffer]
  return $buffer
}

proc remove_delay_ahead {unit} {
  set buffer [[driver_of [$unit getNet]] getInst]
  set input [[$buffer findITerm A] getNet]
  set output [output_of $buffer]
  $unit disconnect
  $unit connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Early units get delay buffers in four rounds, each sized by the unit's own measured step.
# Returns the number of delay buffers that stay.
proc delay_early_units {units clock target} {
  set steps [dict create]
  set counts [dict create]
  set previous [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set measured [measure_units $units $clock]
    dict for {unit figures} $measured {
      set mean [lindex $figures 0]
      if {$mean eq ""} {
        continue
      }
      set step [expr {[dict exists $steps $unit] ? [dict get $steps $unit] : 20.0}]
      set count [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
      set own [unit_target $unit $target]
      if {$mean < $own - $::unit_tolerance_ps} {
        set more [expr {max(1, int(round(($own - $mean) / $step)))}]
        for {set i 0} {$i < $more} {incr i} {
          add_delay_ahead $unit
        }
        dict set counts $unit [expr {$count + $more}]
        dict set previous $unit [list $mean $more]
      } elseif {$mean > $own + $::unit_tolerance_ps && $count > 0} {
        set fewer [expr {min($count, max(1, int(round(($mean - $own) / $step))))}]
        for {set i 0} {$i < $fewer} {incr i} {
          remove_delay_ahead $unit
        }
        dict set counts $unit [expr {$count - $fewer}]
        dict set previous $unit [list $mean [expr {-$fewer}]]
      }
    }
    # each unit's step from what the last round added
    set measured [measure_units [dict keys $previous] $clock]
    dict for {unit change} $previous {
      lassign $change mean added
      set now [lindex [dict get $measured $unit] 0]
      if {$added != 0 && ($now - $mean) / $added > 5.0} {
        dict set steps $unit [expr {($now - $mean) / $added}]
      }
    }
    set previous [dict create]
  }
  return [tcl::mathop::+ 0 {*}[dict values $counts]]
}

# Target of a unit, earlier for a macro
proc unit_target {unit target} {
  if {[string match clkbuf_macro_* [[$unit getInst] getName]]} {
    return [expr {$target - $::macro_lead_ps}]
  }
  return $target
}

# Units are balanced to within 10 ps of their target. A move's predicted arrival counts 20 ps for
# its own buffer and 0.6 ps for each um of its run, which is what a BUFx24 every 55 um takes at SS.
set unit_tolerance_ps 10
set wire_ps_per_um 0.6
set move_buffer BUFx12_ASAP7_75t_L
set move_buffer_ps 20.0

# A late unit may also move to the input of any buffer of its clock's tree within move_reach_um.
# Up its own branch alone, the lockup latches in the channels found no net near enough, and
# u_port0's group stayed 83 ps after the target (clock-plan review, C7).
set move_reach_um 150.0

# Repeaters of a trunk ahead of its end, where the own side's balance delay goes in later
proc is_trunk {inst} {
  return [regexp {^clkbuf_trunk_(clk|ring_clk)_(root|run[0-9]+)$} [$inst getName]]
}
proc tree_taps {root clock} {
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [regexp {^clkbuf_(feed|ports)_|_delay} [$inst getName]]} {
        continue
      }
      if {[is_trunk $inst]} {
        lappend nets [output_net $inst]
        continue
      }
      set output [output_net $inst]
      if {$output eq "NULL"} {
        continue
      }
      set arrival [pin_mid [sta_pin $load] $clock]
      if {$arrival ne "" && ![llength [$net getBTerms]]} {
        lassign [iterm_centre $load] x y
        lappend taps [list $net $x $y $arrival]
      }
      set leaf 0
      foreach sink [loads_of $output] {
        if {[is_clock_sink [$sink getInst]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf} {
        lappend nets $output
      }
    }
  }
  return $taps
}

# Registers whose D comes from a port, or whose Q or QN drives one, through buffers and
# inverters only, by clock port: {register port}
proc port_registers {clock} {
  set found [dict create]
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      if {$current eq "NULL" || [dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          if {(($input && $pin eq "D") || (!$input && $pin in {Q QN}))
              && [clock_port [$inst findITerm CLK]] eq $clock} {
            dict set found [$inst getName] [$bterm getName]
          }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          if {$input && [$iterm isInputSignal]} {
            lappend nets [output_net $inst]
          } elseif {!$input && [$iterm isOutputSignal]} {
            lappend nets [[$inst findITerm A] getNet]
          }
        }
      }
    }
  }
  return $found
}

# Port-register feed. In the top's tree the two output gates came 27 ps apart at placement and
# 85 ps apart after routing, where qm0's gate hung on a long delay net. The units that hold the
# core clock's port registers therefore leave the tree for a feed of their own: a root where the
# gates' branches part, a run to a buffer midway between the gates, and a run from there to a
# leaf beside each unit, equally long for the two gates. The ring clock's port registers stay on
# its tree, since its 10 ns period leaves them 500 ps about their mean.
set port_units {}
set port_flops {}
set port_lines {}
if {$level eq "rss_top"} {
  set clock_pin [$block findBTerm clk]
  set port_flops [port_registers clk]
  set unit_of [dict create]
  foreach unit [clock_units [$clock_pin getNet]] {
    foreach pin [unit_sinks $unit] {
      set name [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {[dict exists $port_flops $name]} {
        dict set unit_of $name [[$unit getInst] getName]
      }
    }
    if {[lsearch -exact [dict values $unit_of] [[$unit getInst] getName]] >= 0} {
      lappend port_units $unit
    }
  }
  set gates {}
  foreach unit $port_units {
    if {[string match ICG* [[[$unit getInst] getMaster] getName]]} {
      lappend gates $unit
    }
  }
  if {![llength $gates]} {
    error "no clock gate among the [llength $port_units] units of the port registers"
  }

  # Tap: the last net that every gate's branch passes through. The gates keep the trunk that
  # they share with the rest of the tree, and with it the pessimism credit of their paths.
  set branches {}
  foreach unit $gates {
    set branch {}
    set net [$unit getNet]
    while {$net ne "NULL"} {
      lappend branch $net
      set driver [driver_of $net]
      if {[llength [$net getBTerms]] || $driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend branches $branch
  }
  foreach net [lindex $branches 0] {
    set shared [lmap branch $branches {expr {[lsearch -exact $branch $net] >= 0}}]
    if {[tcl::mathfunc::min {*}$shared]} {
      set feed_tap $net
      break
    }
  }

  # Units off the tree, and the buffers that are left without loads
  foreach unit $port_units {
    set net [$unit getNet]
    $unit disconnect
    while {$net ne $feed_tap && ![llength [loads_of $net]] && ![llength [$net getBTerms]]} {
      set driver [driver_of $net]
      if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
    }
  }

  # Midway buffer, below any macro whose halo it falls in, and placed so that its runs to the
  # westmost and eastmost gates are equally long
  set points [lsort -integer -index 0 [lmap unit $gates {iterm_centre $unit}]]
  lassign [lindex $points 0] west_x west_y
  lassign [lindex $points end] east_x east_y
  set mid_y [expr {($west_y + $east_y) / 2}]
  set mid_x [expr {($west_x + $east_x) / 2}]
  set master [[ord::get_db] findMaster $cts_root_buffer]
  set margin [micron [expr {$macro_keepout + 0.5}]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $mid_x > [$box xMin] - $margin - [$master getWidth] && $mid_x < [$box xMax] + $margin
        && $mid_y > [$box yMin] - $margin - [$master getHeight] && $mid_y < [$box yMax] + $margin} {
      set mid_y [expr {[$box yMin] - $margin - [$master getHeight]}]
    }
  }
  set mid_x [expr {($west_x + $east_x + abs($mid_y - $east_y) - abs($mid_y - $west_y)) / 2}]

  lassign [iterm_centre [driver_of $feed_tap]] root_x root_y
  set port_root [add_buffer $cts_root_buffer clkbuf_ports_clk_root $root_x [expr {$root_y + [micron 1]}] $feed_tap]
  set trunk [feed_run clkbuf_ports_clk_trunk [output_of $port_root] $root_x $root_y $mid_x $mid_y]
  set middle [add_buffer $cts_root_buffer clkbuf_ports_clk_middle $mid_x $mid_y $trunk]
  foreach unit $port_units {
    lassign [iterm_centre $unit] x y
    set name clkbuf_ports_clk_[regsub -all {[^A-Za-z0-9]} [[$unit getInst] getName] _]
    set net [feed_run $name [output_of $middle] $mid_x $mid_y $x $y]
    set leaf [add_buffer $partition_leaf_buffer $name [expr {$x - [micron 1]}] $y $net]
    $unit connect [output_of $leaf]
  }

  # Units of the feed meet its latest one. The leaves of the ungated tree have two buffer
  # levels fewer than the output gates.
  set measured [measure_units $port_units clk]
  set means [lmap figures [dict values $measured] {lindex $figures 0}]
  set port_target [tcl::mathfunc::max {*}$means]
  set buffers [delay_early_units $port_units clk $port_target]
  set after [lmap figures [dict values [measure_units $port_units clk]] {lindex $figures 0}]
  lappend port_lines [format "%-28s %d registers in %d units, unit means %.1f to %.1f ps before, %.1f to %.1f ps after; %d delay buffers" \
    clk_port_feed [dict size $port_flops] [llength $port_units] [tcl::mathfunc::min {*}$means] $port_target \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $buffers]
}

# Delay nets of the tree builder are split, one clone of the delay buffer for each group of at
# most eight loads. delaybuf_34_clk, which the moves below had given 15 loads over 133 um, took
# 113 ps after routing against 56 ps estimated. The clones stand beside the original, since at
# the centres of their groups they spread the net in front of it, which then took 134 ps in the
# global-route estimate.
set split_fanout 8

# Loads in groups of at most split_fanout, halved where the sum of squared distances along the
# wider side of their spread is least
proc split_groups {points} {
  if {[llength $points] <= $::split_fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set values [lmap point $points {lindex $point $axis}]
  set best 1e30
  for {set cut 1} {$cut < [llength $values]} {incr cut} {
    set cost 0.0
    foreach part [list [lrange $values 0 $cut-1] [lrange $values $cut end]] {
      set mean [expr {[tcl::mathop::+ {*}$part] / double([llength $part])}]
      foreach value $part {
        set cost [expr {$cost + ($value - $mean) ** 2}]
      }
    }
    if {$cost < $best} {
      set best $cost
      set chosen $cut
    }
  }
  return [concat [split_groups [lrange $points 0 $chosen-1]] [split_groups [lrange $points $chosen end]]]
}

# Returns a line for each net split
proc split_delay_nets {} {
  set lines {}
  foreach inst [$::block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set loads [loads_of [output_of $inst]]
    if {[llength $loads] <= $::split_fanout} {
      continue
    }
    set groups [split_groups [lmap load $loads {concat [iterm_centre $load] [list $load]}]]
    set input [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    for {set index 1} {$index < [llength $groups]} {incr index} {
      set clone [add_buffer [[$inst getMaster] getName] [$inst getName]_split$index \
        $x [expr {$y + $index * [[$inst getMaster] getHeight]}] $input]
      foreach point [lindex $groups $index] {
        set load [lindex $point 2]
        $load disconnect
        $load connect [output_of $clone]
      }
    }
    lappend lines "[$inst getName] [llength $loads] loads in [llength $groups] groups of [join [lmap members $groups {llength $members}] {, }]"
  }
  return $lines
}

# A lockup latch in a channel hung on a leaf net of the band through the tree builder's repair
# buffers, up to 120 ps after the other sinks of its unit (clock-plan review, C7). Each latch
# farther than 30 um from its driver gets a run of its own from its clock's trunk end and a leaf
# buffer beside it, which the balance below then treats as a unit. The repair buffers left
# without loads come out.
set lockup_leaves 0
if {$level eq "rss_top"} {
  foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set driver [driver_of $net]
    set clock [clock_port $clock_pin]
    if {$driver eq "" || ![dict exists $trunk_ends $clock]} {
      continue
    }
    lassign [iterm_centre $clock_pin] x y
    lassign [iterm_centre $driver] dx dy
    if {[um [expr {abs($dx - $x) + abs($dy - $y)}]] <= 30.0} {
      continue
    }
    lassign [dict get $trunk_ends $clock] end end_x end_y
    set name clkbuf_lockup_[$inst getName]
    set run [feed_run $name $end $end_x $end_y $x $y]
    set leaf [add_buffer $partition_delay_buffer $name [expr {$x + [micron 1]}] $y $run]
    $clock_pin disconnect
    $clock_pin connect [output_of $leaf]
    while {![llength [loads_of $net]]} {
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {^(wire|load_slew)} [[$driver getInst] getName]]} {
        break
      }
      set input [[[$driver getInst] findITerm A] getNet]
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      set net $input
    }
    incr lockup_leaves
  }
}

set unit_lines {}
set unit_rows {}
set macro_units {}
set split_lines {}
if {$level eq "rss_top"} {
  foreach clock {clk ring_clk} {
    set clock_root [[$block findBTerm $clock] getNet]
    set units [clock_units $clock_root]
    if {[llength $units] < 2} {
      continue
    }
    set measured [measure_units $units $clock]

    # Target: the upper quartile of the sinks' arrivals, weighting each unit by its sinks
    set weighted {}
    dict for {unit figures} $measured {
      lassign $figures mean count
      if {$mean ne ""} {
        lappend weighted [list $mean $count]
      }
    }
    set weighted [lsort -real -index 0 $weighted]
    set total [tcl::mathop::+ {*}[lmap item $weighted {lindex $item 1}]]
    set running 0
    foreach item $weighted {
      incr running [lindex $item 1]
      if {$running >= 0.75 * $total} {
        set target [lindex $item 0]
        break
      }
    }
    set before_low [lindex $weighted 0 0]
    set before_high [lindex $weighted end 0]

    # Late units: the net up the branch whose arrival, plus a buffer of their own there, its wire to
    # the unit and the unit's own delay, comes nearest the target. The buffer keeps the unit's load
    # off the earlier net. A move that leaves the unit no earlier is undone; one that overshoots is
    # mended by the delay buffers below. Two passes, since moves change their neighbours' arrivals.
    set moved 0
    for {set pass 0} {$pass < 2} {incr pass} {
      set moves {}
      set taps [tree_taps $clock_root $clock]
      dict for {unit figures} $measured {
        lassign $figures mean count
        set own [unit_target $unit $target]
        if {$mean eq "" || $mean <= $own + $unit_tolerance_ps} {
          continue
        }
        set inside [expr {$mean - [pin_mid [sta_pin $unit] $clock]}]
        lassign [iterm_centre $unit] x y
        set best [expr {abs($mean - $own)}]
        set chosen ""
        set net [$unit getNet]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
          set driver [driver_of $net]
          if {$driver eq "" || [is_trunk [$driver getInst]]} {
            break
          }
          set input [[$driver getInst] findITerm A]
          if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]]} {
            break
          }
          set net [$input getNet]
          lassign [iterm_centre $driver] dx dy
          set predicted [expr {[pin_mid [sta_pin $input] $clock] + $move_buffer_ps \
              + $wire_ps_per_um * [um [expr {abs($dx - $x) + abs($dy - $y)}]] + $inside}]
          if {abs($predicted - $own) < $best} {
            set best [expr {abs($predicted - $own)}]
            set chosen [list $net $dx $dy]
          }
        }
        foreach tap $taps {
          lassign $tap tap_net dx dy arrival
          set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
          if {$tap_net eq [$unit getNet] || $distance > $move_reach_um} {
            continue
          }
          set predicted [expr {$arrival + $move_buffer_ps + $wire_ps_per_um * $distance + $inside}]
          if {abs($predicted - $own) < $best} {
            set best [expr {abs($predicted - $own)}]
            set chosen [list $tap_net $dx $dy]
          }
        }
        if {$chosen eq ""} {
          continue
        }
        lassign $chosen net dx dy
        set old [$unit getNet]
        set name clkbuf_unit_move_${clock}${pass}_[llength $moves]
        # The run to the unit has repeaters: a move's single buffer drove up to 304 um of wire,
        # 241 ps of slew at the unit
        set buffer [add_buffer $move_buffer $name $dx [expr {$dy + [micron 0.5]}] $net]
        set end [feed_run $name [output_of $buffer] $dx $dy $x $y]
        $unit disconnect
        $unit connect $end
        lappend moves [list $unit $old $buffer $mean]
      }
      set measured [measure_units $units $clock]
      foreach move $moves {
        lassign $move unit old buffer before
        set now [lindex [dict get $measured $unit] 0]
        if {$now < $before - $unit_tolerance_ps} {
          incr moved
          continue
        }
        set run {}
        set inst [[driver_of [$unit getNet]] getInst]
        while {[string first [$buffer getName] [$inst getName]] == 0} {
          lappend run $inst
          if {$inst eq $buffer} {
            break
          }
          set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
        }
        $unit disconnect
        $unit connect $old
        foreach inst $run {
          set output [output_of $inst]
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output
        }
      }
      set measured [measure_units $units $clock]
    }
    lappend split_lines {*}[split_delay_nets]

    # Early units: delay buffers in front of them
    set buffers [delay_early_units $units $clock $target]

    # Macro trim
    # One delay buffer can move a macro by more than the 20 ps window, so a macro still outside it
    # tries each pair of sizes for the delay buffer in front of it and for its own buffer (never
    # one smaller than its own). An early macro also tries one more delay buffer in front, since
    # the delay rounds can end a step early when a buffer moves it by more than the window.
    set trim_masters [concat BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L $cts_buffers]
    set trimmed 0
    dict for {unit figures} [measure_units $units $clock] {
      set macro_buffer [$unit getInst]
      set mean [lindex $figures 0]
      set own [unit_target $unit $target]
      if {![string match clkbuf_macro_* [$macro_buffer getName]] || $mean eq ""
          || abs($mean - $own) <= $unit_tolerance_ps} {
        continue
      }
      set macro_original [[$macro_buffer getMaster] getName]
      set macro_masters [lrange $trim_masters [lsearch $trim_masters $macro_original] end]
      set best [list [expr {abs($mean - $own)}] 0 "" $macro_original]
      set extra_options [expr {$mean < $own ? {0 1} : {0}}]
      foreach extra $extra_options {
        if {$extra} {
          add_delay_ahead $unit
        }
        set front [[driver_of [$unit getNet]] getInst]
        set front_masters [expr {[string match clkbuf_unit_delay* [$front getName]] ? $trim_masters : {""}}]
        set front_original [expr {[llength $front_masters] > 1 ? [[$front getMaster] getName] : ""}]
        foreach front_master $front_masters {
          if {$front_master ne ""} {
            $front swapMaster [[ord::get_db] findMaster $front_master]
          }
          foreach macro_master $macro_masters {
            $macro_buffer swapMaster [[ord::get_db] findMaster $macro_master]
            set now [lindex [dict get [measure_units [list $unit] $clock] $unit] 0]
            if {abs($now - $own) < [lindex $best 0]} {
              set best [list [expr {abs($now - $own)}] $extra $front_master $macro_master]
            }
          }
        }
        $macro_buffer swapMaster [[ord::get_db] findMaster $macro_original]
        if {$front_original ne ""} {
          $front swapMaster [[ord::get_db] findMaster $front_original]
        }
        if {$extra} {
          remove_delay_ahead $unit
        }
      }
      lassign $best -> extra front_master macro_master
      if {$extra} {
        add_delay_ahead $unit
      }
      if {$front_master ne ""} {
        [[driver_of [$unit getNet]] getInst] swapMaster [[ord::get_db] findMaster $front_master]
      }
      $macro_buffer swapMaster [[ord::get_db] findMaster $macro_master]
      if {$extra || $front_master ne "" || $macro_master ne $macro_original} {
        incr trimmed
      }
    }
    set after [measure_units $units $clock]
    dict for {unit figures} $after {
      lassign $figures mean count
      if {$mean ne ""} {
        lappend unit_rows [format "%-9s %-52s %5d %8.1f %8.1f" $clock [[$unit getInst] getName] $count $mean [unit_target $unit $target]]
      }
      if {[string match clkbuf_macro_* [[$unit getInst] getName]]} {
        lappend macro_units [list [[$unit getInst] getName] $mean [unit_target $unit $target]]
      }
    }
    set means [lsearch -all -inline -not [lmap figures [dict values $after] {lindex $figures 0}] {}]
    lappend unit_lines [format "%-28s %d units, target %.1f ps, unit means %.1f to %.1f ps before, %.1f to %.1f ps after; %d moved up, %d delay buffers, %d macros trimmed" \
      ${clock}_units [llength $units] $target $before_low $before_high \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $moved $buffers $trimmed]
  }
}

# Partition feed: a buffer at the trunk's end above the row's centre, one above each pair of
# partitions and a leaf beside each partition's pin, all in the top's band or its channels. Then
# delay buffers go in front of whichever side arrives early, the partitions' feed or the top's
# own tree, until the top's own sinks come feed_drift_ps before the partitions' flops at SS.
# With routing by layer resistance the own sinks' mean moves about 27 ps later against the
# partitions' from this estimate to global route, and about 15 ps earlier again from global route
# to the extraction (release run), so an aim of 5 ps before the partitions ends near zero.
set feed_drift_ps 5.0
proc mean_mid {pins clock corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [sink_arrival $pin]
    if {[dict exists $arrival $clock $corner min] && [dict exists $arrival $clock $corner max]} {
      set total [expr {$total + ([dict get $arrival $clock $corner min] + [dict get $arrival $clock $corner max]) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "no arrival of $clock at $corner on [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc delay_ahead {net loads name x y {master ""}} {
  set buffer [add_buffer [expr {$master eq "" ? $::partition_delay_buffer : $master}] $name $x $y $net]
  foreach load $loads {
    $load disconnect
    $load connect [output_of $buffer]
  }
  return $buffer
}

proc undo_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [output_of $buffer]
  foreach load [loads_of $output] {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Mean arrival of the top's own sinks less that of the partitions' flops, at SS
proc balance_gap {own_pins partition_pins clock inside} {
  return [expr {[mean_mid $own_pins $clock SS] - [mean_mid $partition_pins $clock SS] - $inside}]
}

# Delay buffers on the early side, in front of a feed's root or of every other load of the net
# that the feed taps, until the feed's sinks plus their inside delay meet the own sinks at SS.
# Each buffer goes in at the input side of those already there, and one stays only while it
# brings the gap nearer zero: the first one drives the whole side and takes about twice the step
# of the next (52.5 against 25 ps on the ring clock's trunk end), so a count from the first step
# overshot. Returns {gap_before gap_after count first_step side}.
proc balance_feed {feed_root own_name clock own_pins feed_pins inside {shared ""}} {
  set port_net [expr {$shared eq "" ? [[$::block findBTerm $clock] getNet] : $shared}]
  lassign [$feed_root getLocation] root_x root_y
  set feed_name [regsub {_root$} [$feed_root getName] ""]
  estimate_parasitics -placement
  set gap [balance_gap $own_pins $feed_pins $clock $inside]
  set before $gap
  set side [expr {$gap > 0 ? "feed" : "own"}]
  if {$side eq "own" && [[$feed_root findITerm A] getNet] ne $port_net} {
    # a feed that taps the tree below the pin would be delayed with the own sinks
    return [list $before $gap 0 0.0 none]
  }
  if {$side eq "feed"} {
    set tap [[$feed_root findITerm A] getNet]
    set loads [list [$feed_root findITerm A]]
    set name ${feed_name}_delay
    set y [expr {$root_y + [micron 1]}]
  } else {
    set tap $port_net
    set loads {}
    foreach load [loads_of $port_net] {
      if {$load ne [$feed_root findITerm A]} {
        lappend loads $load
      }
    }
    set name ${own_name}_delay
    set y [expr {$root_y - [micron 1]}]
  }
  # On the own side the first buffer drives every root of the own tree, and a BUFx4 there left
  # 52.7 ps of slew, so it is a leaf buffer's size
  set delays {}
  set step 0.0
  while {[llength $delays] < $::partition_delay_limit} {
    set master [expr {$side eq "own" && ![llength $delays] ? $::partition_leaf_buffer : ""}]
    set buffer [delay_ahead $tap $loads $name[llength $delays] $root_x $y $master]
    estimate_parasitics -placement
    set next [balance_gap $own_pins $feed_pins $clock $inside]
    if {abs($next) >= abs($gap)} {
      undo_delay $buffer
      estimate_parasitics -placement
      break
    }
    if {![llength $delays]} {
      set step [expr {abs($next - $gap)}]
    }
    lappend delays $buffer
    set loads [list [$buffer findITerm A]]
    set gap $next
  }
  return [list $before $gap [llength $delays] $step $side]
}

# Port feed as a group, against the top's sinks outside it
if {[llength $port_units]} {
  set feed_pins {}
  foreach unit $port_units {
    lappend feed_pins {*}[unit_sinks $unit]
  }
  set feed_names [dict create]
  foreach pin $feed_pins {
    dict set feed_names [get_full_name $pin] 1
  }
  set own_pins {}
  foreach pin [clock_sinks] {
    if {![string match u_port*/* [get_full_name $pin]] && ![dict exists $feed_names [get_full_name $pin]]} {
      lappend own_pins $pin
    }
  }
  lassign [balance_feed $port_root clkbuf_ports_own_clk clk $own_pins $feed_pins 0.0] gap after count step side

  # The delay buffers come in steps of about 29 ps, so the root then takes the size of tree
  # buffer that brings the gap nearest zero
  set best [list [expr {abs($after)}] [[$port_root getMaster] getName] $after]
  foreach name $cts_buffers {
    $port_root swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set trial [balance_gap $own_pins $feed_pins clk 0.0]
    if {abs($trial) < [lindex $best 0]} {
      set best [list [expr {abs($trial)}] $name $trial]
    }
  }
  lassign $best -> root_master trimmed
  $port_root swapMaster [[ord::get_db] findMaster $root_master]
  lappend port_lines [format "%-28s %.1f ps" clk_ports_gap_before $gap]
  lappend port_lines [format "%-28s %.1f ps, %d delay buffers of %.1f ps on the %s side, then %.1f ps with a %s root" \
    clk_ports_gap_after $after $count $step $side $trimmed $root_master]
}

set balance_lines [concat $unit_lines $port_lines]
lappend balance_lines [format "%-28s %d" lockup_leaf_buffers $lockup_leaves]
dict for {clock pins} $partition_pins {
  # The feed's root is the buffer at the trunk's end, above the row's centre, and the runs from
  # it to each pair have a repeater every feed_hop_um
  lassign [dict get $trunk_ends $clock] trunk_end centre_x band_y
  set feed_root [add_buffer $cts_root_buffer clkbuf_feed_${clock}_root $centre_x $band_y $trunk_end]
  set ordered [lsort -integer -index 0 [lmap iterm $pins {list [lindex [box_centre [$iterm getBBox]] 0] $iterm}]]
  foreach pair {0 1} {
    set members [lrange $ordered [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_x [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2}]
    set run [feed_run clkbuf_feed_${clock}_pair${pair} [output_of $feed_root] $centre_x $band_y $pair_x $band_y]
    set pair_buffer [add_buffer $cts_root_buffer clkbuf_feed_${clock}_pair$pair $pair_x $band_y $run]

    # Each leaf has a run of its own, along the band and then down its channel, with as many
    # repeaters as the pair's longest run. One net from the pair buffer to both ring_clk leaves
    # in the channels got its Steiner point inside a partition and was routed under the row,
    # 290 um for a 150 um span, which gave 149 ps at a leaf's input.
    set leaves {}
    set hops 1
    foreach member $members {
      set iterm [lindex $member 1]
      lassign [box_centre [$iterm getBBox]] x y
      lassign [beside_pin [$iterm getInst] $x $y [[ord::get_db] findMaster $partition_leaf_buffer]] lx ly
      lappend leaves [list $iterm $lx $ly]
      set hops [expr {max($hops, int(ceil([um [expr {abs($lx - $pair_x) + abs($ly - $band_y)}]] / $feed_hop_um)))}]
    }
    foreach leaf $leaves {
      lassign $leaf iterm lx ly
      set name clkbuf_feed_${clock}_[[$iterm getInst] getName]
      set run [feed_run $name [output_of $pair_buffer] $pair_x $band_y $lx $ly $hops]
      set leaf_buffer [add_buffer $partition_leaf_buffer $name $lx $ly $run]
      $iterm connect [output_of $leaf_buffer]
    }
  }

  # Balance at SS against the partition's routed clock report
  estimate_parasitics -placement
  set inside [dict get [partition_clock_figures] $clock SS mean]
  set own_pins {}
  foreach pin [clock_sinks] {
    if {![string match u_port*/* [get_full_name $pin]]} {
      lappend own_pins $pin
    }
  }
  set partition_sta_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/$clock}]
  lassign [balance_feed $feed_root clkbuf_own_$clock $clock $own_pins $partition_sta_pins \
    [expr {$inside - $feed_drift_ps}] $trunk_end] gap after count step side
  set gap [expr {$gap - $feed_drift_ps}]
  set after [expr {$after - $feed_drift_ps}]
  lappend balance_lines [format "%-28s %.1f ps, partition inside %.1f ps" ${clock}_gap_before $gap $inside]
  lappend balance_lines [format "%-28s %.1f ps, %d delay buffers of %.1f ps on the %s side" \
    ${clock}_gap_after $after $count $step $side]
}
# The feeds run at double spacing on the top's clock layers, at the layers' own width. The deck
# forbids M6 and M7 wires at an even multiple of the minimum width (M6.W.3, M7.W.3), and a rule
# of double width left 46 such markers on the third top pass. create_ndr takes a layer range
# and a multiple of the layer's own spacing ({M6:M7 *2}).
if {[dict size $partition_pins] || [llength $port_units]} {
  set rule_layers [join [list [lindex $clock_layers($level) 0] [lindex $clock_layers($level) end]] :]
  create_ndr -name clock_feed -width [list $rule_layers *1] -spacing [list $rule_layers *2]
  set rule [$block findNonDefaultRule clock_feed]
  foreach name $clock_layers($level) {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] != [$layer getWidth]
        || [$layer_rule getSpacing] != 2 * [$layer getSpacing]} {
      error "clock_feed is not double spacing at the own width on $name"
    }
  }
  set feed_nets 0
  foreach net [$block getNets] {
    if {[regexp {^clkbuf_(feed|ports|trunk)_} [$net getName]]} {
      assign_ndr -ndr clock_feed -net [$net getName]
      incr feed_nets
    }
  }
  lappend balance_lines [format "%-28s %d nets at double spacing on %s" clock_feed_rule $feed_nets $rule_layers]
}

# Clock nets over the split target
# The tree builder can drive a gated clock's whole spread from one root buffer, whose farthest
# loads then pass the clock limit. A buffer's clock net whose loads' estimate passes
# clock_split_target_ps gets a clone of the buffer beside it, which takes the loads on one side of
# the cut where their spread along its wider side is least. Halves add one load to the net in
# front, a clock gate's output for a gated root, and leave the arrivals where they were. A half
# still over the target is halved again in the next round. A split is undone when it takes less
# than 1 ps off its worst load or puts the net in front over the target, and that buffer is not
# split again. The top's trunks and feeds keep their runs, which carry a rule of their own and
# are balanced as built.
lappend balance_lines {*}$port_net_lines
set delay_fanout $split_fanout
set split_kept 0
set split_undone 0
set unsplit {}
set splits {}
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  foreach split $splits {
    lassign $split inst clone moved before input_before
    set after [expr {max([worst_load_slew [output_of $inst]], [worst_load_slew [output_of $clone]])}]
    set input_after [worst_load_slew [[$inst findITerm A] getNet]]
    if {$after < $before - 1.0 && ($input_after <= $clock_split_target_ps || $input_after <= $input_before)} {
      incr split_kept
      continue
    }
    set clone_net [output_of $clone]
    foreach load $moved {
      $load disconnect
      $load connect [output_of $inst]
    }
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
    dict set unsplit [$inst getName] 1
    incr split_undone
    lappend balance_lines [format "%-28s %s, worst load %.1f ps, then %.1f ps, net in front %.1f ps, then %.1f ps" \
      clock_net_split_undone [$inst getName] $before $after $input_before $input_after]
  }
  set splits {}
  if {$round > 5} {
    break
  }
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"
        || [dict exists $unsplit [$inst getName]] || [regexp {^clkbuf_(feed|ports|trunk)_} [$inst getName]]} {
      continue
    }
    set net [output_of $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [loads_of $net]] < 2} {
      continue
    }
    set slew [worst_load_slew $net]
    if {$slew > $clock_split_target_ps} {
      lappend splits [list $inst $slew]
    }
  }

  # A buffer below another one that splits in this round waits for the next, since its clone
  # would add a load to the net being halved
  set chosen [dict create]
  foreach entry $splits {
    dict set chosen [[lindex $entry 0] getName] 1
  }
  set splits [lmap entry $splits {
    set front [driver_of [[[lindex $entry 0] findITerm A] getNet]]
    if {$front ne "" && [dict exists $chosen [[$front getInst] getName]]} {
      continue
    }
    set entry
  }]
  if {![llength $splits]} {
    break
  }
  set made {}
  foreach entry $splits {
    lassign $entry inst slew
    set loads [loads_of [output_of $inst]]
    set input [[$inst findITerm A] getNet]
    set input_before [worst_load_slew $input]
    set split_fanout [expr {[llength $loads] - 1}]
    lassign [split_groups [lmap load $loads {concat [iterm_centre $load] [list $load]}]] kept moved
    set split_fanout $delay_fanout
    lassign [$inst getLocation] x y
    set name [$inst getName]_split
    for {set index 1} {[$block findInst $name$index] ne "NULL"} {incr index} {}
    set clone [add_buffer [[$inst getMaster] getName] $name$index \
      $x [expr {$y + [[$inst getMaster] getHeight]}] $input]
    set moved_loads [lmap point $moved {lindex $point 2}]
    foreach load $moved_loads {
      $load disconnect
      $load connect [output_of $clone]
    }
    lappend made [list $inst $clone $moved_loads $slew $input_before]
    lappend balance_lines [format "%-28s round %d, %s, %d loads at up to %.1f ps, %d moved to %s" clock_net_split \
      $round [$inst getName] [llength $loads] $slew [llength $moved_loads] [$clone getName]]
  }
  set splits $made
}
lappend balance_lines [format "%-28s %d kept, %d undone" clock_net_splits $split_kept $split_undone]

global_connect
detailed_placement

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc [sdc_file func]
estimate_parasitics -placement
set sinks [clock_sinks]
write_clock_report $report.clock.rpt [clock_figures $sinks]

# Clock transition at the sinks
# The SDC's clock-path limit does not reach the clock pins in these sessions, which check them
# against the data limit, and set_max_transition takes no pins. The sinks above the clock limit
# are counted here instead, at the slower of the two corners (clock-plan review, C19).
set slow_sinks {}
foreach pin $sinks {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $::longlife::max_transition_clock} {
    lappend slow_sinks [list [get_full_name $pin] $slew]
  }
}
set slow_sinks [lsort -real -decreasing -index 1 $slow_sinks]
lappend balance_lines [format "%-28s %d of %d above %s ps%s" clock_sink_transition [llength $slow_sinks] [llength $sinks] \
  $::longlife::max_transition_clock [expr {[llength $slow_sinks] ? [format ", worst %.1f ps at %s" [lindex $slow_sinks 0 1] [lindex $slow_sinks 0 0]] : ""}]]

# Every load of the clock nets, buffers and clock gates as well as sinks
set worst_load 0.0
set worst_net none
set slow_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set slew [worst_load_slew $net]
  if {$slew > $::longlife::max_transition_clock} {
    incr slow_nets
  }
  if {$slew > $worst_load} {
    set worst_load $slew
    set worst_net [$net getName]
  }
}
lappend balance_lines [format "%-28s %d nets above %s ps, worst %.1f ps on %s" clock_load_transition $slow_nets \
  $::longlife::max_transition_clock $worst_load $worst_net]

# Port registers at SS, one line each, and their spread for the stage summary
if {[dict size $port_flops]} {
  set rows {}
  dict for {name port} $port_flops {
    set arrival [sink_arrival [get_pins $name/CLK]]
    set early [dict get $arrival clk SS min]
    set late [dict get $arrival clk SS max]
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "-"}]
    lappend rows [list $name $port $unit $early $late [expr {($early + $late) / 2}]]
  }
  set rows [lsort -real -index 5 $rows]
  set mids [lmap row $rows {lindex $row 5}]
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set worst [lindex [lsort -real -index 1 [lmap row $rows {list [lindex $row 0] [expr {abs([lindex $row 5] - $mean)}]}]] end]
  set handle [open $report.port_registers.rpt w]
  puts $handle [format "%-36s %-18s %-40s %8s %8s %8s" register port unit early_ps late_ps mid_ps]
  foreach row $rows {
    puts $handle [format "%-36s %-18s %-40s %8.1f %8.1f %8.1f" {*}$row]
  }
  close $handle
  lappend balance_lines [format "%-28s %d registers, mean %.1f ps, %.1f to %.1f ps at SS, spread %.1f ps, worst %.1f ps from the mean at %s" \
    clk_port_registers [llength $rows] $mean [lindex $mids 0] [lindex $mids end] \
    [expr {[lindex $mids end] - [lindex $mids 0]}] [lindex $worst 1] [lindex $worst 0]]
}
lappend balance_lines {*}[lmap line $split_lines {format "%-28s %s" split_delay_net $line}]

# Balance and macro leaf lines for the stage summary
# Each unit's mean arrival at SS against its target, latest first
if {[llength $unit_rows]} {
  set handle [open $report.units.rpt w]
  puts $handle [format "%-9s %-52s %5s %8s %8s" clock unit sinks mean_ps target_ps]
  foreach row [lsort -real -decreasing -index 3 $unit_rows] {
    puts $handle $row
  }
  close $handle
}

set handle [open $report.tree.rpt w]
foreach line $balance_lines {
  puts $handle $line
}
foreach entry $macro_buffers {
  lassign $entry buffer iterms tap chosen
  lassign [box_centre [$buffer getBBox]] bx by
  set far 0.0
  foreach iterm $iterms {
    lassign [box_centre [$iterm getBBox]] x y
    set far [expr {max($far, [um [expr {abs($bx - $x) + abs($by - $y)}]])}]
  }
  set driver [driver_of [$block findNet $tap]]
  if {$driver eq ""} {
    puts $handle [format "%-40s %.1f um to its pins, on %s" [$buffer getName] $far $tap]
    continue
  }
  lassign [box_centre [[$driver getInst] getBBox]] dx dy
  lassign $chosen leaf target offset
  puts $handle [format "%-40s %.1f um to its pins, on %s, %.1f um from its net's driver, leaf flops at %s ps, own offset %s ps, partners at %s ps" \
    [$buffer getName] $far $tap [um [expr {abs($bx - $dx) + abs($by - $dy)}]] \
    [expr {$leaf eq "" ? "-" : [format %.1f $leaf]}] [expr {$offset eq "" ? "-" : [format %.1f $offset]}] \
    [expr {$target eq "" ? "-" : [format %.1f $target]}]]
}
close $handle

# Macro units
# Every macro at the top must be a balance unit of its own and end within the balance's
# tolerance of its target, or the stage fails
if {$level eq "rss_top"} {
  set macros [llength [lsort -unique [lmap group $macro_groups {[lindex $group 0] getName}]]]
  set missed {}
  set worst 0.0
  foreach entry $macro_units {
    lassign $entry name mean target
    if {$mean eq ""} {
      lappend missed "$name (no arrival)"
      continue
    }
    set worst [expr {max($worst, abs($mean - $target))}]
    if {abs($mean - $target) > $unit_tolerance_ps} {
      lappend missed [format "%s (%.1f ps against %.1f ps)" $name $mean $target]
    }
  }
  set line [format "%-28s %d of %d macros, worst %.1f ps from the target" macro_units [llength $macro_units] $macros $worst]
  set handle [open $report.tree.rpt a]
  puts $handle $line
  close $handle
  puts "tree: $line"
  if {[llength $macro_units] < $macros || [llength $missed]} {
    error "tree: [llength $macro_units] macro units of $macros, more than $unit_tolerance_ps ps from the target: [join $missed {, }]"
  }
}

save_checkpoint 6_0_tree
