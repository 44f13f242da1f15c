# Clock leaf repair: far sinks of a slow leaf net move to a buffer of their own beside them

# Clock pins above the leaves are held to clock_net_target_ps on global-route parasitics and on
# the extraction. The extraction reads clock pins at up to 1.06 times the global-route estimate,
# and the limit is 45 ps.
set clock_net_target_ps 42

# Worst rising or falling slew at a pin in one scene, in ps
proc clock_pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [sta::time_ui_sta [$vertex slew_scenes_string $edge [list $scene] max false 6]]
      set worst [expr {max($worst, $slew * 1e12)}]
    }
  }
  return $worst
}

# Worst slew of some pins by scene: {scene ps}
proc worst_slews {pins} {
  set worst {}
  foreach scene [sta::scenes] {
    lappend worst $scene [tcl::mathfunc::max 0.0 {*}[lmap pin $pins {clock_pin_slew $pin $scene}]]
  }
  return $worst
}

# Mean of the pins' mid arrivals (early and late averaged) by corner: {corner ps}
proc mean_arrivals {pins} {
  set mids [dict create]
  foreach pin $pins {
    dict for {clock corners} [sink_arrival $pin] {
      dict for {corner sides} $corners {
        if {[dict exists $sides min] && [dict exists $sides max]} {
          dict lappend mids $corner [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
        }
      }
    }
  }
  set means {}
  dict for {corner values} $mids {
    lappend means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc figure_text {figures} {
  set words {}
  dict for {name value} $figures {
    lappend words [format "%s %.1f" $name $value]
  }
  return [join $words ", "]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc point_text {point} {
  return [format "(%.1f, %.1f)" [um [lindex $point 0]] [um [lindex $point 1]]]
}

proc point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Leaf nets with clock sinks over the target in any loaded scene: {net {sinks offending}}, each
# sink as {pin iterm}. Every net that clocks a sink must carry wire parasitics, or the slews
# would mean nothing.
proc clock_leaf_offenders {target_ps} {
  sta::worst_slack_cmd max
  set sinks_by_net [dict create]
  foreach pin [clock_sinks] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend sinks_by_net [$iterm getNet] [list $pin $iterm]
    }
  }
  set bare 0
  dict for {net sinks} $sinks_by_net {
    foreach scene [sta::scenes] {
      if {[[sta::find_net [$net getName]] wire_capacitance $scene max] <= 0} {
        incr bare
        break
      }
    }
  }
  if {$bare} {
    error "clock leaf repair: $bare of [dict size $sinks_by_net] clock sink nets have no wire parasitics"
  }
  set found [dict create]
  dict for {net sinks} $sinks_by_net {
    set offending {}
    foreach sink $sinks {
      foreach scene [sta::scenes] {
        if {[clock_pin_slew [lindex $sink 0] $scene] > $target_ps} {
          lappend offending $sink
          break
        }
      }
    }
    if {[llength $offending]} {
      dict set found $net [list $sinks $offending]
    }
  }
  return $found
}

# Offending sinks in groups no wider than the span, seeded farthest from the driver first. Each
# group then takes the net's other sinks that lie within its reach and nearer to it than to the
# driver, so that no short stub is left running out to the group.
proc sink_groups {sinks offending driver_point span} {
  set remaining [lsort -integer -decreasing -index 0 \
    [lmap sink $offending {list [point_distance [pin_point [lindex $sink 1]] $driver_point] $sink}]]
  set remaining [lmap item $remaining {lindex $item 1}]
  set groups {}
  while {[llength $remaining]} {
    set seed [pin_point [lindex $remaining 0 1]]
    set members {}
    set rest {}
    foreach sink $remaining {
      if {[point_distance [pin_point [lindex $sink 1]] $seed] <= $span} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $members
    set remaining $rest
  }

  set taken [dict create]
  foreach sink $offending {
    dict set taken [lindex $sink 1] 1
  }
  set grown {}
  foreach members $groups {
    set centre [centroid [lmap sink $members {pin_point [lindex $sink 1]}]]
    set reach [expr {[micron 5] + [tcl::mathfunc::max {*}[lmap sink $members {
      point_distance [pin_point [lindex $sink 1]] $centre}]]}]
    foreach sink $sinks {
      set point [pin_point [lindex $sink 1]]
      if {![dict exists $taken [lindex $sink 1]] && [point_distance $point $centre] <= $reach
          && [point_distance $point $centre] < [point_distance $point $driver_point]} {
        lappend members $sink
        dict set taken [lindex $sink 1] 1
      }
    }
    lappend grown $members
  }
  return $grown
}

proc unused_name {prefix} {
  set index 0
  while {[$::block findInst $prefix$index] ne "NULL" || [$::block findNet ${prefix}${index}_net] ne "NULL"} {
    incr index
  }
  return $prefix$index
}

# Nearest pin of a net to a point, the moved sinks aside: {point distance}
proc nearest_pin {net point skipped} {
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    if {[dict exists $skipped $iterm]} {
      continue
    }
    set pin [pin_point $iterm]
    set distance [point_distance $pin $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $pin
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A point some distance from one point towards another, along x first and then y
proc along_path {from to run} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$run <= abs($x1 - $x0)} {
    return [list [expr {round($x0 + ($x1 > $x0 ? $run : -$run))}] $y0]
  }
  set rest [expr {min($run - abs($x1 - $x0), abs($y1 - $y0))}]
  return [list $x1 [expr {round($y0 + ($y1 > $y0 ? $rest : -$rest))}]]
}

# A point inside a macro or partition moves just past the block's nearest edge and halo
proc outside_blocks {point} {
  lassign $point x y
  set clearance [micron [expr {$::macro_keepout + 0.5}]]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set exits [list \
      [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $clearance}] $y]] \
      [list [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $clearance}] $y]] \
      [list [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $clearance}]]] \
      [list [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $clearance}]]]]
    return [lindex [lsort -integer -index 0 $exits] 0 1]
  }
  return $point
}

# Places of the buffers from a net's nearest pin to a group's centre. A run longer than max_hop
# is cut into hops of at most max_hop, the first no longer than first_hop, so that the net the
# run leaves carries only a short stub. A place over a macro or partition moves out past its
# nearest edge, since the legalizer would otherwise move it by tens of um.
proc chain_points {start centre hop first_hop max_hop} {
  if {$hop <= $max_hop && $hop <= 2 * $first_hop} {
    return [list [outside_blocks $centre]]
  }
  set first [expr {min($first_hop, $hop)}]
  set count [expr {max(1, int(ceil(double($hop - $first) / $max_hop)))}]
  set points [list [outside_blocks [along_path $start $centre $first]]]
  for {set step 1} {$step < $count} {incr step} {
    lappend points [outside_blocks [along_path $start $centre [expr {$first + ($hop - $first) * $step / $count}]]]
  }
  lappend points [outside_blocks $centre]
  return $points
}

proc add_clock_buffer {master_name centre input} {
  set name [unused_name clkbuf_split_]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  set master [$buffer getMaster]
  $buffer setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] [expr {[lindex $centre 1] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Nets that can feed a group of far sinks, each with a penalty in dbu that stands for the change
# in arrival: the leaf net itself (a level more), the driver's input net where the driver is a
# buffer (the same level), and two nets further up through buffers (a level less each, about
# 30 ps). The climb stops at a port, an inverter or a clock gate.
proc attach_candidates {net driver_inst} {
  set candidates [list [list $net [micron 20] below]]
  set current $driver_inst
  for {set level 0} {$level < 3} {incr level} {
    if {![string match BUF* [[$current getMaster] getName]]} {
      break
    }
    set above [[$current findITerm A] getNet]
    if {$above eq "NULL" || [llength [$above getBTerms]]} {
      break
    }
    lappend candidates [list $above [micron [expr {40 * $level}]] [expr {$level ? "above" : "beside"}]]
    set driver [driver_of $above]
    if {$driver eq ""} {
      break
    }
    set current [$driver getInst]
  }
  return $candidates
}

# Split every leaf net whose clock sinks see more than target_ps. Each group of far sinks gets a
# buffer at its centre, fed from whichever net of the driver's own path comes nearest: most often
# the driver's input net, so that the far sinks keep their buffer level and the run to them lies
# on a net that routes on the clock layers. A run longer than 60 um gets repeaters, since even
# the clock layers give 30 ps of slew over 100 um. A net whose loads already see half the target
# keeps only a stub of 10 um to the first buffer, else 30 um. Buffers left without loads are
# removed. Writes the report and returns one record for each group, for report_clock_leaves.
proc split_clock_leaves {target_ps report parasitics} {
  set child_master BUFx12_ASAP7_75t_L
  set group_span [micron 20]
  set max_hop [micron 60]
  set short_stub [micron 10]
  set long_stub [micron 30]
  set offenders [clock_leaf_offenders $target_ps]
  set lines [list [format "Clock leaf repair at %.1f ps in %s, on %s: %d leaf nets with sinks over the target" \
    $target_ps [join [sta::scenes] " and "] $parasitics [dict size $offenders]]]

  # Plan every split and take its figures before the netlist changes
  set plans {}
  dict for {net entry} $offenders {
    lassign $entry sinks offending
    set driver [driver_of $net]
    lappend lines "" [format "net %s: %d sinks, %d over the target" [$net getName] [llength $sinks] [llength $offending]]
    if {$driver eq ""} {
      lappend lines "  left as it is: no cell drives it"
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    set driver_point [pin_point $driver]
    lappend lines [format "  driver %s (%s) at %s" [$driver_inst getName] $driver_master [point_text $driver_point]]
    set candidates [attach_candidates $net $driver_inst]

    set groups [sink_groups $sinks $offending $driver_point $group_span]
    set moved [dict create]
    foreach members $groups {
      foreach sink $members {
        dict set moved [lindex $sink 1] 1
      }
    }
    set staying [lmap sink $sinks {
      if {[dict exists $moved [lindex $sink 1]]} continue
      lindex $sink 0
    }]
    set staying_before [expr {[llength $staying] ? [worst_slews $staying] : {}}]
    foreach members $groups {
      set pins [lmap sink $members {lindex $sink 0}]
      set centre [centroid [lmap sink $members {pin_point [lindex $sink 1]}]]
      set best ""
      foreach candidate $candidates {
        lassign $candidate attach penalty kind
        lassign [nearest_pin $attach $centre $moved] start hop
        if {$start ne "" && ($best eq "" || $hop + $penalty < [lindex $best 0])} {
          set best [list [expr {$hop + $penalty}] $attach $kind $start $hop]
        }
      }
      lassign $best score attach kind start hop
      set master [expr {$kind eq "beside" && $driver_master in $::cts_buffers ? $driver_master : $child_master}]
      if {$master ni $::cts_buffers} {
        error "clock leaf repair: $master is not one of the tree's buffers"
      }
      set neighbours {}
      set neighbour_pins {}
      foreach iterm [loads_of $attach] {
        if {![dict exists $moved $iterm]} {
          lappend neighbours [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
          lappend neighbour_pins [sta_pin $iterm]
        }
      }
      set neighbours_before [expr {[llength $neighbour_pins] ? [worst_slews $neighbour_pins] : {}}]
      set attach_slew [tcl::mathfunc::max 0.0 {*}[dict values [worst_slews \
        [concat $neighbour_pins [expr {$attach eq $net ? $pins : {}}]]]]]
      set stub [expr {$attach_slew > $target_ps / 2 ? $short_stub : $long_stub}]
      lappend plans [dict create net $net driver $driver_inst attach $attach kind $kind master $master \
        members $members pins $pins staying $staying neighbours $neighbours \
        slews_before [worst_slews $pins] arrivals_before [mean_arrivals $pins] \
        staying_before $staying_before neighbours_before $neighbours_before \
        centre $centre start $start hop $hop stub $stub driver_point $driver_point]
    }
  }

  # Buffers and connections, marked as the tree builder marks its own
  set records {}
  set removed {}
  set marked {}
  foreach plan $plans {
    set net [dict get $plan net]
    set attach [dict get $plan attach]
    set centre [dict get $plan centre]
    if {[$attach getSigType] ne "CLOCK"} {
      $attach setSigType CLOCK
      lappend marked [$attach getName]
    }
    set points [chain_points [dict get $plan start] $centre [dict get $plan hop] [dict get $plan stub] $max_hop]
    set input $attach
    set chain {}
    foreach point $points {
      set buffer [add_clock_buffer [dict get $plan master] $point $input]
      set input [[$buffer findITerm Y] getNet]
      lappend chain [$buffer getName]
    }
    foreach sink [dict get $plan members] {
      set iterm [lindex $sink 1]
      $iterm disconnect
      $iterm connect $input
    }

    lappend lines "" [format "%s (%s) at %s, %.1f um from %s: %d sinks moved from %s" \
      [lindex $chain end] [dict get $plan master] [point_text $centre] \
      [um [point_distance $centre [dict get $plan driver_point]]] [[dict get $plan driver] getName] \
      [llength [dict get $plan pins]] [$net getName]]
    lappend lines [format "  fed from %s, %s the driver, %.1f um from its nearest pin" [$attach getName] \
      [dict get $plan kind] [um [dict get $plan hop]]]
    if {[llength $chain] > 1} {
      lappend lines "  through [expr {[llength $chain] - 1}] repeaters: [join [lrange $chain 0 end-1] {, }]"
    }
    lappend lines "  before: moved sinks' slew [figure_text [dict get $plan slews_before]] ps, mean arrival [figure_text [dict get $plan arrivals_before]] ps"
    if {[llength [dict get $plan staying]]} {
      lappend lines "  before: slew at the [llength [dict get $plan staying]] sinks that stay [figure_text [dict get $plan staying_before]] ps"
    }
    if {[llength [dict get $plan neighbours]]} {
      lappend lines "  before: slew at the other [llength [dict get $plan neighbours]] loads of [$attach getName] [figure_text [dict get $plan neighbours_before]] ps"
    }
    lappend records [dict create buffer [lindex $chain end] chain $chain net [$net getName] attach [$attach getName] \
      pins [dict get $plan pins] staying [dict get $plan staying] neighbours [dict get $plan neighbours] \
      slews_before [dict get $plan slews_before] arrivals_before [dict get $plan arrivals_before] \
      staying_before [dict get $plan staying_before] neighbours_before [dict get $plan neighbours_before]]

    # Buffers left without loads go, up to the net the new buffers hang on
    set left $net
    while {[lsearch -exact $removed $left] < 0 && $left ne $attach && ![llength [loads_of $left]]
           && ![llength [$left getBTerms]] && [driver_of $left] ne ""
           && [string match BUF* [[[[driver_of $left] getInst] getMaster] getName]]} {
      set unused [[driver_of $left] getInst]
      set above [[$unused findITerm A] getNet]
      lappend removed $left
      lappend lines "  [$unused getName] is left without loads and is removed with [$left getName]"
      odb::dbInst_destroy $unused
      odb::dbNet_destroy $left
      set left $above
    }
  }
  set added [tcl::mathop::+ 0 {*}[lmap record $records {llength [dict get $record chain]}]]
  lappend lines "" [format "%d buffers added, %d drivers removed" $added [llength $removed]]
  if {[llength $marked]} {
    lappend lines "nets marked as clock nets: [join $marked {, }]"
  }

  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  puts "clock leaf repair: [dict size $offenders] leaf nets over $target_ps ps, $added buffers added, [llength $removed] drivers removed"
  return $records
}

# Slews and arrivals after the splits on the parasitics now loaded, appended to the report, then
# every clock sink still over the target or over the limit by scene. Returns the count of sinks
# over the limit in any scene.
proc report_clock_leaves {records target_ps limit_ps report parasitics} {
  sta::worst_slack_cmd max
  set lines [list "" "After the splits, on $parasitics"]
  set inputs_over {}
  foreach record $records {
    set pins [dict get $record pins]
    set arrivals_after [mean_arrivals $pins]
    set change {}
    dict for {corner before} [dict get $record arrivals_before] {
      if {[dict exists $arrivals_after $corner]} {
        lappend change $corner [expr {[dict get $arrivals_after $corner] - $before}]
      }
    }
    lappend lines "" "[dict get $record buffer] from [dict get $record net]: [llength $pins] sinks"
    lappend lines "  slew at the moved sinks [figure_text [worst_slews $pins]] ps (before [figure_text [dict get $record slews_before]])"
    foreach name [dict get $record chain] {
      set slews [worst_slews [list [get_pins $name/A]]]
      lappend lines "  slew at the input of $name [figure_text $slews] ps"
      if {[tcl::mathfunc::max {*}[dict values $slews]] > $limit_ps} {
        lappend inputs_over $name
      }
    }
    lappend lines "  mean arrival at the moved sinks [figure_text $arrivals_after] ps, a change of [figure_text $change] ps"
    set staying [dict get $record staying]
    if {[llength $staying]} {
      lappend lines "  slew at the [llength $staying] sinks that stay [figure_text [worst_slews $staying]] ps (before [figure_text [dict get $record staying_before]])"
    }
    set neighbours {}
    foreach neighbour [dict get $record neighbours] {
      lassign $neighbour inst_name pin_name
      if {[$::block findInst $inst_name] ne "NULL"} {
        lappend neighbours [get_pins $inst_name/$pin_name]
      }
    }
    if {[llength $neighbours]} {
      lappend lines "  slew at the other [llength $neighbours] loads of [dict get $record attach] [figure_text [worst_slews $neighbours]] ps (before [figure_text [dict get $record neighbours_before]])"
    }
  }

  lappend lines "" [format "%d new buffers with an input over the limit of %.1f ps%s" [llength $inputs_over] $limit_ps \
    [expr {[llength $inputs_over] ? ": [join $inputs_over {, }]" : ""}]]

  set sinks [clock_sinks]
  set over_limit 0
  foreach scene [sta::scenes] {
    set over {}
    set beyond 0
    foreach pin $sinks {
      set slew [clock_pin_slew $pin $scene]
      if {$slew > $target_ps} {
        lappend over [list [get_full_name $pin] $slew]
      }
      if {$slew > $limit_ps} {
        incr beyond
      }
    }
    set over_limit [expr {max($over_limit, $beyond)}]
    lappend lines "" [format "%s: %d of %d clock sinks over the target of %.1f ps, %d over the limit of %.1f ps" \
      $scene [llength $over] [llength $sinks] $target_ps $beyond $limit_ps]
    foreach item [lsort -real -decreasing -index 1 $over] {
      lappend lines [format "  %-56s %6.1f ps" {*}$item]
    }
  }

  set handle [open $report a]
  puts $handle [join $lines \n]
  close $handle
  return $over_limit
}

# Clock nets whose worst load is over the target in any loaded scene: {net {worst_ps loads kind}}.
# A net above the leaves driven by a tree buffer is of the kind buffer, and any net driven by a
# clock gate of the kind gate. A net below another one found here waits for a later round, since
# the mend above moves or resizes its driver. The top's trunk, feed and port runs are balanced as
# built and stay out, and the leaf nets of buffers are left to split_clock_leaves.
proc clock_net_offenders {target_ps} {
  sta::worst_slack_cmd max
  set found [dict create]
  foreach net [$::block getNets] {
    set driver [driver_of $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "" || [llength [$net getBTerms]]} {
      continue
    }
    set inst [$driver getInst]
    set loads [loads_of $net]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set kind gate
    } elseif {[string match BUF* [[$inst getMaster] getName]] && ![regexp {^clkbuf_(feed|ports|trunk)_} [$inst getName]]} {
      set kind buffer
      set above_leaves 0
      foreach load $loads {
        if {[regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
          set above_leaves 1
        }
      }
      if {[llength $loads] < 2 || !$above_leaves} {
        continue
      }
    } else {
      continue
    }
    if {![llength $loads]} {
      continue
    }
    set worst [tcl::mathfunc::max {*}[dict values [worst_slews [lmap load $loads {sta_pin $load}]]]]
    if {$worst > $target_ps} {
      dict set found $net [list $worst $loads $kind]
    }
  }
  return [dict filter $found script {net entry} {
    set input [[[driver_of $net] getInst] findITerm [expr {[lindex $entry 2] eq "gate" ? "CLK" : "A"}]]
    expr {[$input getNet] eq "NULL" || ![dict exists $found [$input getNet]]}
  }]
}

# The kit's ICGx2 takes about 70 ps to drive 11.5 fF at SS, ICGx4 39 ps and ICGx5 34 ps, at
# about the same area
set clock_gate_upsize {ICGx1 ICGx2 ICGx2 ICGx4 ICGx3 ICGx4 ICGx4 ICGx5}

# Each buffer net found by clock_net_offenders gets a clone of its driver beside it, which takes
# the half of its loads on one side of the median along the wider side of their spread. The
# halves keep their level of the tree, and their arrivals move by the clone's share of the wire
# alone. Each clock gate found goes up one size. Writes the report and returns one record for
# each change, for report_clock_net_splits.
proc split_clock_nets {target_ps report parasitics} {
  set offenders [clock_net_offenders $target_ps]
  set lines [list [format "Clock net splits at %.1f ps in %s, on %s: %d nets" $target_ps \
    [join [sta::scenes] " and "] $parasitics [dict size $offenders]]]
  set records {}
  dict for {net entry} $offenders {
    lassign $entry worst loads kind
    set driver [[driver_of $net] getInst]
    set master [[$driver getMaster] getName]
    if {$kind eq "gate"} {
      if {![regexp {^(ICGx\d+)_(.*)$} $master -> size flavour] || ![dict exists $::clock_gate_upsize $size]} {
        lappend lines [format "%s (%s): %d loads at up to %.1f ps, left as it is: no larger gate" [$net getName] \
          $master [llength $loads] $worst]
        continue
      }
      set bigger [dict get $::clock_gate_upsize $size]_$flavour
      $driver swapMaster [[ord::get_db] findMaster $bigger]
      lappend lines [format "%s (%s): %d loads at up to %.1f ps, %s resized to %s" [$net getName] $master \
        [llength $loads] $worst [$driver getName] $bigger]
      lappend records [dict create net [$net getName] before $worst]
      continue
    }

    set input [[$driver findITerm A] getNet]
    set points [lmap load $loads {concat [pin_point $load] [list $load]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set moved [lmap point [lrange $points [expr {[llength $points] / 2}] end] {lindex $point 2}]

    set clone [add_clock_buffer $master [pin_point [$driver findITerm Y]] $input]
    set name [$clone getName]
    set output [[$clone findITerm Y] getNet]
    foreach load $moved {
      $load disconnect
      $load connect $output
    }
    lappend lines [format "%s (%s): %d loads at up to %.1f ps, %d moved to %s" [$net getName] \
      $master [llength $loads] $worst [llength $moved] $name]
    lappend records [dict create net [$net getName] clone $name input [$input getName] before $worst]
  }
  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  puts "clock net splits: [dict size $offenders] nets over $target_ps ps, [llength $records] changed"
  return $records
}

# Worst load of each split's two halves and of the net in front, or of a resized gate's net, on
# the parasitics now loaded, appended to the report
proc report_clock_net_splits {records report parasitics} {
  set lines [list "" "After the splits, on $parasitics"]
  foreach record $records {
    set nets [list [dict get $record net]]
    if {[dict exists $record clone]} {
      lappend nets [dict get $record clone]_net [dict get $record input]
    }
    set worst [lmap name $nets {
      tcl::mathfunc::max {*}[dict values [worst_slews [lmap load [loads_of [$::block findNet $name]] {sta_pin $load}]]]
    }]
    if {[dict exists $record clone]} {
      lappend lines [format "%s: worst load %.1f ps, then %.1f and %.1f ps; net in front %s, worst load %.1f ps" \
        [dict get $record net] [dict get $record before] {*}[lrange $worst 0 1] [dict get $record input] [lindex $worst 2]]
    } else {
      lappend lines [format "%s: worst load %.1f ps, then %.1f ps with the larger gate" [dict get $record net] \
        [dict get $record before] [lindex $worst 0]]
    }
  }
  set handle [open $report a]
  puts $handle [join $lines \n]
  close $handle
}
