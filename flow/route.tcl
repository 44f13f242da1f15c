# Clock net splits on global-route parasitics (ROUTE_STEP=clock), global route with repair on its
# parasitics (ROUTE_STEP=global), then antennas, detailed route and fill (ROUTE_STEP=detail), each
# from its own checkpoint
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] trunk_guides.tcl]
source [file join [file dirname [info script]] clock_leaf.tcl]

set step $::env(ROUTE_STEP)
load_checkpoint [dict get {clock 6_1_cts global 6_2_clock detail 6_2_groute} $step]
set ::clock_tree_built 1
set ::scan_en_free 1
load_corners
file mkdir $build_dir/reports
set report $build_dir/reports/6_2_route

proc write_summary {file lines} {
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [exec cat $file]
}

if {$step ne "detail"} {
  # Overflow by layer from the router's final congestion table
  proc overflow_lines {text stage} {
    set lines {}
    set table [string range $text [string last "Final congestion report" $text] end]
    foreach line [split $table \n] {
      if {[regexp {^(M\d+|Total)\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> layer overflow]} {
        lappend lines [format "%-36s %d" ${stage}_overflow_$layer $overflow]
      }
    }
    return $lines
  }

  # Nets above the last buffer level stay on the clock layers
  set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
    -clock [join $clock_layers($level) -]
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($level) $route_layer_adjustment
  # Resistance-aware layer assignment puts long nets on the upper layers. Without it the top's
  # scan returns ran 100 um on M2 and M3, and clock nets beside the slot macros took detours that
  # left 150 to 200 ps at their loads. The partition has no such nets and keeps the plain mode.
  set layer_mode [expr {$level eq "rss_top" ? {-resistance_aware} : {}}]
  tee -variable route_text [list global_route {*}$layer_mode -congestion_report_file $report.congestion.rpt -verbose]
  set summary [overflow_lines $route_text global]
  estimate_parasitics -global_routing

  # Clock pins over the target, in a session ahead of the repairs, which then time the new
  # halves and gates. The resizer stops on the parasitics that database edits leave in its
  # session (EST-0104), even after a new estimate. The tree stage's estimate gave the top's
  # landing roots, each a BUFx24 with 16 BUFx24 loads, 49 ps, and the routed level 98 ps. A mend
  # in one round leaves the nets below it for the next, and a gate whose net a split loads again
  # can go up another size.
  if {$step eq "clock"} {
    for {set round 1} {$round <= 3} {incr round} {
      if {![dict size [clock_net_offenders $clock_net_target_ps]]} {
        break
      }
      global_route -start_incremental
      set records [split_clock_nets $clock_net_target_ps $report.clock_net$round.rpt "global-route parasitics"]
      lappend summary [format "%-36s %d" clock_net_splits_round_$round [llength $records]]
      global_connect
      detailed_placement
      global_route -end_incremental -congestion_report_file $report.congestion_clock$round.rpt
      estimate_parasitics -global_routing
      report_clock_net_splits $records $report.clock_net$round.rpt "global-route parasitics"
    }
    lappend summary [format "%-36s %d" clock_nets_over_target [dict size [clock_net_offenders $clock_net_target_ps]]]
    save_checkpoint 6_2_clock
    write_summary $report.clock_summary.rpt $summary
    exit
  }
  lappend summary {*}[lrange [split [string trim [exec cat $report.clock_summary.rpt]] \n] [llength $summary] end]

  # Repair on global-route parasitics, electrical in the base flavour first
  repair_electrical
  lappend summary {*}[slack_lines global]
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  repair_hold
  global_route -start_incremental
  detailed_placement
  tee -variable route_text [list global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt \
    -verbose]
  lappend summary {*}[overflow_lines $route_text repaired]
  estimate_parasitics -global_routing
  lappend summary {*}[slack_lines repaired]

  # Clock buffer and gate inputs over 80 ps here reach about 85 ps on the extraction, which
  # reads their slews at 0.94 of this estimate (p99 1.06), so they are counted before the
  # detailed route
  set clock_inputs_over 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach load [loads_of $net] {
      if {[regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]
          && [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max] > 80} {
        incr clock_inputs_over
      }
    }
  }
  lappend summary [format "%-36s %d" repaired_clock_inputs_over_80ps $clock_inputs_over]
  lappend summary [format "%-36s %d" repaired_clock_nets_over_target \
    [dict size [clock_net_offenders $clock_net_target_ps]]]

  # Clock sinks on the global route's layers, which the leaf nets' estimate before it lacks
  set figures [clock_figures [clock_sinks]]
  write_clock_report $report.global_clock.rpt $figures
  dict for {clock corners} $figures {
    dict for {corner values} $corners {
      lappend summary [format "%-36s %.1f" repaired_${clock}_insertion_${corner}_ps [dict get $values late]]
      lappend summary [format "%-36s %.1f" repaired_${clock}_skew_${corner}_ps [dict get $values skew]]
    }
  }

  save_checkpoint 6_2_groute
  write_summary $report.global_summary.rpt $summary
  exit
}

set summary [split [string trim [exec cat $report.global_summary.rpt]] \n]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock [join $clock_layers($level) -]
# The kit has no antenna rules and no diode cell, so the repair finds nothing to do here
repair_antennas

# The clock trunk's long guides below the clock layers go up to them
lassign [lift_trunk_guides $clock_layers($level)] lifted_nets lifted_guides lifted_um
lappend summary [format "%-36s %d guides, %.1f um, on %d nets" trunk_guides_lifted $lifted_guides $lifted_um \
  $lifted_nets]

if {[info exists ::env(ROUTE_THREADS)]} {
  set route_thread_count $::env(ROUTE_THREADS)
}
set_thread_count $route_thread_count
tee -file $report.route.log [list detailed_route -output_drc $report.drc.rpt -output_maze $report.maze.log -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} [exec cat $report.route.log]]
if {![llength $counts]} {
  error "no violation count in $report.route.log"
}
lappend summary [format "%-36s %d" router_violations [lindex $counts end]]
check_antennas -report_file $report.antenna.rpt
lappend summary [format "%-36s %s" antenna_report [file tail $report.antenna.rpt]]

# Fill every gap of every row in each gap's flavour; the taps stay where they are
filler_placement $fill_cells
check_placement -verbose
global_connect
lappend summary [format "%-36s %.1f%%" slvt_share [expr {100 * [logic_share $repair_vt]}]]
lappend summary [format "%-36s %d" instances [llength [$block getInsts]]]

# The figures on extracted parasitics come from the repair stage, which first renames the
# output registers
save_checkpoint 6_2_route

write_summary $report.summary.rpt $summary
