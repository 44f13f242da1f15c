# Clock tree, macro leaf buffers, then setup and hold repair at SS and FF with the port budgets of the built tree
source [file join [file dirname [info script]] backend.tcl]

load_checkpoint 5_stitch
set ::scan_en_free 1
load_corners
file mkdir $build_dir/reports
set report $build_dir/reports/6_1_cts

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

# Clock cells in the base flavour only
set_dont_use [flavour_cells $repair_vt]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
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

# Each macro's buffer stands just outside the macro's halo at its clock pins and joins the
# register tree as a sibling of the nearest leaf buffer, so that it is one more leaf of that
# level. A macro whose clock had no tree below it hangs on its own net.
set macro_buffers {}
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

  set nearest ""
  set best 1e30
  foreach leaf [leaf_buffers $net] {
    lassign [box_centre [$leaf getBBox]] lx ly
    set distance [expr {abs($lx - $pin_x) + abs($ly - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set tap [expr {$nearest eq "" ? $net : [[$nearest findITerm A] getNet]}]
  set buffer [add_buffer $master_name clkbuf_macro_[regsub -all {[^A-Za-z0-9]} [$inst getName] _] $x $y $tap]
  foreach iterm $iterms {
    $iterm connect [output_of $buffer]
  }
  lappend macro_buffers [list $buffer $iterms [$tap getName]]
}

# Partition feed: a root buffer at the clock pin, a buffer above the row's centre, one above
# each pair of partitions and a leaf beside each partition's pin, all in the top's band or its
# channels. Then delay buffers go in front of whichever side arrives early, the partitions'
# feed or the top's own tree, until the partitions' flops and the top's own sinks meet at SS.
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

proc delay_ahead {net loads name x y} {
  set buffer [add_buffer $::partition_delay_buffer $name $x $y $net]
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

set balance_lines {}
dict for {clock pins} $partition_pins {
  set port_net [[$block findBTerm $clock] getNet]
  lassign [box_centre [[$block findBTerm $clock] getBBox]] port_x port_y
  set core_x [[$block getCoreArea] xMin]

  set row_top 0
  foreach iterm $pins {
    set row_top [expr {max($row_top, [[[$iterm getInst] getBBox] yMax])}]
  }
  set band_y [expr {$row_top + [micron [expr {$macro_keepout + 0.5}]]}]
  set pin_x [lmap iterm $pins {lindex [box_centre [$iterm getBBox]] 0}]
  set centre_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]

  set root [add_buffer $cts_root_buffer clkbuf_feed_${clock}_root [expr {$core_x + [micron 1]}] $port_y $port_net]
  set centre [add_buffer $cts_root_buffer clkbuf_feed_${clock}_centre $centre_x $band_y [output_of $root]]
  set ordered [lsort -integer -index 0 [lmap iterm $pins {list [lindex [box_centre [$iterm getBBox]] 0] $iterm}]]
  foreach pair {0 1} {
    set members [lrange $ordered [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_x [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2}]
    set pair_buffer [add_buffer $cts_root_buffer clkbuf_feed_${clock}_pair$pair $pair_x $band_y [output_of $centre]]
    foreach member $members {
      set iterm [lindex $member 1]
      lassign [box_centre [$iterm getBBox]] x y
      lassign [beside_pin [$iterm getInst] $x $y [[ord::get_db] findMaster $partition_leaf_buffer]] lx ly
      set leaf [add_buffer $partition_leaf_buffer clkbuf_feed_${clock}_[[$iterm getInst] getName] $lx $ly \
        [output_of $pair_buffer]]
      $iterm connect [output_of $leaf]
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
  set gap [balance_gap $own_pins $partition_sta_pins $clock $inside]
  lappend balance_lines [format "%-28s %.1f ps, partition inside %.1f ps" ${clock}_gap_before $gap $inside]

  # One delay buffer on the early side measures the step, and the count follows from it
  set side [expr {$gap > 0 ? "feed" : "own"}]
  set own_net $port_net
  set delays {}
  set needed 1
  set step 0.0
  while {[llength $delays] < min($needed, $partition_delay_limit)} {
    set name clkbuf_${side}_${clock}_delay[llength $delays]
    if {$side eq "feed"} {
      set buffer [delay_ahead [[$root findITerm A] getNet] [list [$root findITerm A]] $name \
        [expr {$core_x + [micron 1]}] [expr {$port_y + [micron 1]}]]
    } else {
      set loads {}
      foreach load [loads_of $own_net] {
        if {$own_net ne $port_net || ![string match clkbuf_feed_* [[$load getInst] getName]]} {
          lappend loads $load
        }
      }
      set buffer [delay_ahead $own_net $loads $name [expr {$core_x + [micron 1]}] [expr {$port_y - [micron 1]}]]
      set own_net [output_of $buffer]
    }
    lappend delays $buffer
    estimate_parasitics -placement
    set next [balance_gap $own_pins $partition_sta_pins $clock $inside]
    if {[llength $delays] == 1} {
      set step [expr {abs($next - $gap)}]
      set needed [expr {int(round(abs($gap) / $step))}]
      if {$needed == 0} {
        undo_delay $buffer
        set delays {}
        estimate_parasitics -placement
        set next $gap
      }
    }
    set gap $next
  }
  lappend balance_lines [format "%-28s %.1f ps, %d delay buffers of %.1f ps on the %s side" \
    ${clock}_gap_after $gap [llength $delays] $step $side]
}
global_connect
detailed_placement

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc [sdc_file func]
estimate_parasitics -placement
set sinks [clock_sinks]
write_clock_report $report.clock_before_repair.rpt [clock_figures $sinks]

# Hold misses before repair by endpoint pin: scan inputs, data inputs, macro pins
proc hold_census {file} {
  set counts [dict create]
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match SDF* $cell] ? [get_property $pin lib_pin_name] : ([string match fake* $cell] ? "macro" : $cell)}]
    dict incr counts $kind
  }
  set handle [open $file w]
  puts $handle "[llength $paths] hold endpoints below 0 ps at either corner: $counts"
  close $handle
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
}
repair_electrical
hold_census $report.hold_before_repair.rpt
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports at SS and FF in func
set figures [clock_figures $sinks]
write_clock_report $report.clock.rpt $figures
report_clock_skew -setup > $report.skew.rpt
report_clock_skew -hold >> $report.skew.rpt
foreach corner {SS FF} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -violators > $report.electrical.rpt

set handle [open $report.summary.rpt w]
foreach corner {SS FF} {
  lassign [corner_slack $corner max] wns tns
  puts $handle [format "%-28s %.1f" setup_wns_${corner}_ps $wns]
  puts $handle [format "%-28s %.1f" setup_tns_${corner}_ps $tns]
  lassign [corner_slack $corner min] wns tns
  puts $handle [format "%-28s %.1f" hold_wns_${corner}_ps $wns]
  puts $handle [format "%-28s %.1f" hold_tns_${corner}_ps $tns]
}
dict for {clock corners} $figures {
  dict for {corner values} $corners {
    puts $handle [format "%-28s %.1f" ${clock}_insertion_${corner}_ps [dict get $values late]]
    puts $handle [format "%-28s %.1f" ${clock}_skew_${corner}_ps [dict get $values skew]]
  }
}
foreach line $balance_lines {
  puts $handle $line
}
foreach entry $macro_buffers {
  lassign $entry buffer iterms tap
  lassign [box_centre [$buffer getBBox]] bx by
  set far 0.0
  foreach iterm $iterms {
    lassign [box_centre [$iterm getBBox]] x y
    set far [expr {max($far, [um [expr {abs($bx - $x) + abs($by - $y)}]])}]
  }
  puts $handle [format "%-28s %.1f um to its pins, on %s" [$buffer getName] $far $tap]
}
puts $handle [format "%-28s %d" slew_cap_violations [llength [regexp -all -inline -line {VIOLATED} [exec cat $report.electrical.rpt]]]]
puts $handle [format "%-28s %.1f%%" slvt_share [expr {100 * [flavour_share $repair_vt]}]]
puts $handle [format "%-28s %d" instances [llength [$block getInsts]]]
close $handle
puts [exec cat $report.summary.rpt]

save_checkpoint 6_1_cts
