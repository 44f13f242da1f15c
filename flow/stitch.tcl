# Scan chains by location: scan_in[k], the level's own flops, then at the top the partitions, scan_out[k]
source [file join [file dirname [info script]] backend.tcl]

load_checkpoint 5_place
file mkdir $build_dir/reports

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan flops and their clocks
set flops {}
foreach inst [instances_of SDF*] {
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni $scan_chain_clock} {
    error "[$inst getName] is clocked from '$port', which no chain shifts on"
  }
  dict set clock_of $inst $port
  lappend flops $inst
}

# A synchronizer's first stage feeds its second stage alone, through one gate at most and the
# buffers that placement's repair put on the wire between them. The chain passes from the first
# stage straight to the second, so it never ends on a first stage and the first stage's output
# reaches no other flop.
set follower [dict create]
foreach inst $flops {
  if {![string match $synchronizer_first_stage [$inst getName]]} {
    continue
  }
  set reached {}
  set nets [list [list [[$inst findITerm QN] getNet] 0 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net depth logic
    set nets [lrange $nets 1 end]
    foreach load [loads_of $net] {
      set gate [$load getInst]
      set master [[$gate getMaster] getName]
      if {[string match SDF* $master]} {
        if {$depth == 0 || [[$load getMTerm] getName] eq "D"} {
          lappend reached $gate
        }
        continue
      }
      set gate_logic [expr {$logic + ![string match BUF* $master]}]
      if {$gate_logic > 1 || $depth >= 4} {
        continue
      }
      foreach output [$gate getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$depth + 1}] $gate_logic]
        }
      }
    }
  }
  set reached [lsort -unique $reached]
  if {[llength $reached] != 1} {
    error "synchronizer stage [$inst getName] reaches [llength $reached] flops"
  }
  set second [lindex $reached 0]
  if {[dict get $clock_of $second] ne [dict get $clock_of $inst]} {
    error "[$inst getName] and [$second getName] are on different clocks"
  }
  dict set follower $inst $second
}
set seconds [dict values $follower]

# Units to order: a flop, or a synchronizer's two stages at the first stage's place
set units [dict create]
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lassign [centre $inst] x y
  dict lappend units [dict get $clock_of $inst] [list $x $y $members]
}

# Snake through columns of the given width, eastwards or westwards
proc snake {items direction} {
  if {![llength $items]} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set west [tcl::mathfunc::min {*}$xs]
  set columns [dict create]
  foreach item $items {
    dict lappend columns [expr {int(([lindex $item 0] - $west) / $::scan_column_width)}] $item
  }
  set order [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set order [lreverse $order]
  }
  set result {}
  set upward 1
  foreach column $order {
    set sorted [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend result {*}$sorted
    set upward [expr {!$upward}]
  }
  return $result
}

# Equal bands by height, lowest first
proc bands {items count} {
  set sorted [lsort -real -index 1 $items]
  set result {}
  set total [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

# A partition's chains run from its west pins to its east pins. The top's pins and the first
# partition's scan inputs are all on the west edge, so each of the top's chains goes east along
# the lower half of its band and comes back along the upper half.
proc route_band {items} {
  if {$::level eq "rss_port"} {
    return [snake $items east]
  }
  set halves [bands $items 2]
  return [concat [snake [lindex $halves 0] east] [snake [lindex $halves 1] west]]
}

set core_chains [expr {[llength [lsearch -all $scan_chain_clock clk]]}]
set core_units [expr {[dict exists $units clk] ? [dict get $units clk] : {}}]
set ring_units [expr {[dict exists $units ring_clk] ? [dict get $units ring_clk] : {}}]
set chains {}
foreach band [bands $core_units $core_chains] {
  lappend chains [route_band $band]
}
lappend chains [route_band $ring_units]

# Wiring helpers
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_near {inst x y} {
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
}

# Buffers and ties whose outputs now drive nothing
proc prune {net} {
  while {$net ne "NULL" && [llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      return
    }
    set input [$inst findITerm A]
    set upstream [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set buffer_master [[ord::get_db] findMaster $scan_buffer_cell]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set core [$block getCoreArea]

# Head of each chain: the port's input buffer, which placement added at the top and which a
# partition gets here, since its scan inputs drove nothing before stitching
proc chain_head {k} {
  set bterm [$::block findBTerm scan_in\[$k\]]
  set port_net [$bterm getNet]
  foreach load [loads_of $port_net] {
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [output_net $inst Y]
    }
  }
  set buffer [odb::dbInst_create $::block $::buffer_master scan_in_buffer$k]
  lassign [pin_centre $bterm] x y
  place_near $buffer [expr {max($x, [um [$::core xMin]])}] $y
  [$buffer findITerm A] connect $port_net
  set net [new_net scan_in_buffered$k]
  [$buffer findITerm Y] connect $net
  return $net
}

# Tail: the port's output buffer, whose input was tied low in synthesis
proc chain_tail {k} {
  set port_net [[$::block findBTerm scan_out\[$k\]] getNet]
  set driver [driver_of $port_net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$k\] has no output buffer"
  }
  return [[$driver getInst] findITerm A]
}

# The low tie that holds SI until now was kept from buffering in placement
set scan_tie_net [$block findNet scan_in_tie]
if {$scan_tie_net ne "NULL"} {
  $scan_tie_net setDoNotTouch 0
}
# At the top each chain leaves the last partition at the die's east end and returns to its
# scan_out pin on the west edge. The return runs west along the band just above the partitions,
# where cells can stand, with a repeater every 50 um, since over the partitions and the north
# macros a repair has nowhere to put its buffers.
proc return_repeaters {k net tail} {
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set row_top 0
  foreach partition [instances_of rss_port] {
    set row_top [expr {max($row_top, [[$partition getBBox] yMax])}]
  }
  set band_y [expr {[um $row_top] + $::macro_keepout + 0.5 + 0.3 * $k}]
  set tail_x [um [lindex [[$tail getInst] getLocation] 0]]
  set start_x [expr {[um [[$::block getCoreArea] xMax]] - 4.0}]
  set count 0
  for {set x $start_x} {$x > $tail_x + 25.0} {set x [expr {$x - 50.0}]} {
    set buffer [odb::dbInst_create $::block $master scan_return${k}_$count]
    place_near $buffer $x $band_y
    [$buffer findITerm A] connect $net
    set net [new_net scan_return${k}_${count}_y]
    [$buffer findITerm Y] connect $net
    incr count
  }
  return $net
}

set report_lines {}
set partitions [instances_of rss_port]
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set clock_net [[$block findBTerm [lindex $scan_chain_clock $k]] getNet]
  set net [chain_head $k]

  # Old links from the head: at the top it fed the first partition directly
  set old_links {}
  if {[llength $partitions]} {
    set first_input [[lindex $partitions 0] findITerm scan_in\[$k\]]
    lappend old_links [$first_input getNet]
    $first_input disconnect
  }

  set length 0
  set wire 0.0
  set previous ""
  foreach unit [lindex $chains $k] {
    lassign $unit x y members
    foreach inst $members {
      attach [$inst findITerm SI] $net
      set net [output_net $inst QN]
      if {$previous ne ""} {
        lassign [centre $previous] px py
        lassign [centre $inst] cx cy
        set wire [expr {$wire + abs($cx - $px) + abs($cy - $py)}]
      }
      set previous $inst
      incr length
    }
  }
  set own_length $length
  set first_flop [lindex $chains $k 0 2 0]

  # At the top, a lockup latch on the launching segment's clock ahead of each partition
  set latches 0
  foreach partition $partitions {
    set input [$partition findITerm scan_in\[$k\]]
    if {[$input getNet] ne "NULL"} {
      lappend old_links [$input getNet]
      $input disconnect
    }
    set latch [odb::dbInst_create $block $lockup_master scan_lockup${k}_[$partition getName]]
    set box [[$input getMTerm] getBBox]
    set origin [$partition getLocation]
    set pin_x [um [expr {[lindex $origin 0] + [$box xMin]}]]
    set pin_y [um [expr {[lindex $origin 1] + ([$box yMin] + [$box yMax]) / 2}]]
    place_near $latch [expr {max($pin_x - 4.0, [um [$core xMin]])}] $pin_y
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $net
    set net [new_net scan_lockup${k}_[$partition getName]_q]
    [$latch findITerm Q] connect $net
    $input connect $net
    set net [output_net $partition scan_out\[$k\]]
    incr latches
  }

  set tail [chain_tail $k]
  set old_tail [$tail getNet]
  if {[llength $partitions]} {
    set net [return_repeaters $k $net $tail]
  }
  attach $tail $net
  lappend old_links $old_tail
  foreach old $old_links {
    if {$old ne "NULL" && $old ne $net} {
      prune $old
    }
  }

  # First stages never end a chain
  if {[string match $synchronizer_first_stage [$previous getName]]} {
    error "chain $k ends on synchronizer stage [$previous getName]"
  }
  lappend report_lines [format "%-5d %-8s %6d %6d %4d %9.1f  %s  %s" $k [lindex $scan_chain_clock $k] \
    $own_length [expr {$own_length % 2}] $latches $wire [$first_flop getName] [$previous getName]]
}

# The tie must be free now
if {$scan_tie_net ne "NULL"} {
  if {[llength [loads_of $scan_tie_net]]} {
    error "[llength [loads_of $scan_tie_net]] scan inputs are still tied low"
  }
  prune $scan_tie_net
}

# Every scan flop on a chain, every first stage followed by its second
foreach inst $flops {
  set si_net [[$inst findITerm SI] getNet]
  set driver [driver_of $si_net]
  set source ""
  if {$driver ne ""} {
    set source [[$driver getInst] getName]
  } elseif {[llength [$si_net getBTerms]]} {
    set source port
  }
  if {$source eq ""} {
    error "[$inst getName]/SI is not on a chain"
  }
}
dict for {first second} $follower {
  set si_net [[$second findITerm SI] getNet]
  if {[[driver_of $si_net] getInst] ne $first} {
    error "[$second getName] does not follow [$first getName] on its chain"
  }
}

global_connect

# New nets: electrical repair, then legalization
set ::scan_en_free 1
load_timing SS
estimate_parasitics -placement
repair_electrical
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Chain report: own flops of this level; at the top each chain also runs through every
# partition's chain of the same number after its lockup latch
set report $build_dir/reports/5_stitch
set handle [open $report.chains.rpt w]
puts $handle [format "%-5s %-8s %6s %6s %4s %9s  %s  %s" chain clock flops parity latch hops_um first last]
puts $handle [join $report_lines \n]
close $handle
puts [exec cat $report.chains.rpt]

set handle [open $report.summary.rpt w]
puts $handle [format "%-28s %d" scan_flops [llength $flops]]
puts $handle [format "%-28s %d" synchronizer_pairs [dict size $follower]]
puts $handle [format "%-28s %.1f" wns_ps [sta::worst_slack -max]]
puts $handle [format "%-28s %.1f" tns_ps [sta::total_negative_slack -max]]
puts $handle [format "%-28s %d" instances [llength [$block getInsts]]]
close $handle
puts [exec cat $report.summary.rpt]

save_checkpoint 5_stitch
write_verilog -remove_cells [physical_only_masters] $build_dir/5_stitch.v
