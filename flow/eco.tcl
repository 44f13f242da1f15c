# Post-route repair of clock leaves, slew, capacitance, setup and hold on extracted parasitics, then a detailed route of the changed nets
set threads [sta::thread_count]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] clock_leaf.tcl]
source [file join [file dirname [info script]] trunk_guides.tcl]
set_thread_count $threads

file mkdir $build_dir/reports
set report $build_dir/reports/6_3_eco
set routed_spef $build_dir/6_3_eco.routed.spef

load_checkpoint 6_2_route

# An output register is named after its port bit, escaped (desc_data\[22\] beside the port net
# desc_data[22]). SPEF readers then take the net's nodes for pins of the register and leave the
# net without parasitics, so the register takes a suffix before the first extraction.
set port_names [dict create]
foreach bterm [$block getBTerms] {
  dict set port_names [$bterm getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first \\ $name] >= 0 && [dict exists $port_names [string map {\\ {}} $name]]} {
    regexp {^(.*)\\\[(\d+)\\\]$} $name -> base index
    $inst rename "${base}_q\\\[$index\\\]"
    incr renamed
  }
}
puts "eco: $renamed registers renamed apart from their ports"

# Extraction rewrites the wires and drops the router's patches, so the routed database is
# extracted in a session of its own (ECO_STEP=extract) and the repair session only reads the SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $routed_spef
  exit
}

if {![file exists $routed_spef]} {
  error "$routed_spef is missing: run the extraction first (ECO_STEP=extract)"
}
set ::clock_tree_built 1
set ::scan_en_free 1
load_corners func $routed_spef

proc slew_cap_violators {stage} {
  report_check_types -max_slew -max_capacitance -violators > $::report.$stage.electrical.rpt
  return [llength [regexp -all -inline -line {VIOLATED} [exec cat $::report.$stage.electrical.rpt]]]
}

proc write_summary {lines} {
  set handle [open $::report.summary.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [exec cat $::report.summary.rpt]
}

# Figures before the repair, with scan_en at 0 as sign-off times func mode
set_case_analysis 0 [get_ports scan_en]
set summary [slack_lines before]
set violators [slew_cap_violators before]
lappend summary [format "%-36s %d" before_slew_cap_violations $violators]
set misses 0
foreach corner {SS FF} {
  foreach side {max min} {
    if {[lindex [corner_slack $corner $side] 0] < 0} {
      incr misses
    }
  }
}

# Clock leaves are held to 40 ps at SS and FF, under the 45 ps limit that sign-off reads at TT.
# On the routed top, every clock pin above 20 ps had a TT slew within 0.4% of its SS slew or
# below it, because the wire rather than the driver sets these slews.
set clock_leaf_target_ps 40
set leaf_nets [dict size [clock_leaf_offenders $clock_leaf_target_ps]]
lappend summary [format "%-36s %d" before_clock_leaf_nets_over_target $leaf_nets]
set clock_nets [dict size [clock_net_offenders $clock_net_target_ps]]
lappend summary [format "%-36s %d" before_clock_nets_over_target $clock_nets]

# A macro's clock buffer, already a BUFx24, drives the macro's write and read clock pins, and at
# the top of b1a8044 three of them read 47.6 to 47.8 ps at their own output at SS. Each one whose
# output or loads read over the limit on the extraction gets a copy beside it for one of the pins.
proc slow_macro_buffers {limit_ps} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} {
      continue
    }
    set loads [loads_of [[$inst findITerm Y] getNet]]
    set pins [concat [list [sta_pin [$inst findITerm Y]]] [lmap load $loads {sta_pin $load}]]
    if {[llength $loads] > 1 && [tcl::mathfunc::max {*}[dict values [worst_slews $pins]]] > $limit_ps} {
      lappend found $inst
    }
  }
  return $found
}
set slow_macro_buffers [slow_macro_buffers $::longlife::max_transition_clock]
lappend summary [format "%-36s %d" before_macro_buffers_over_limit [llength $slow_macro_buffers]]

# A level that meets timing and the electrical limits keeps its routed database as it is
if {$misses == 0 && $violators == 0 && $leaf_nets == 0 && $clock_nets == 0 && ![llength $slow_macro_buffers]} {
  split_clock_leaves $clock_leaf_target_ps $report.clock_leaf.rpt "extracted parasitics (6_3_eco.routed.spef)"
  save_checkpoint 6_3_eco
  lappend summary [format "%-36s %s" eco "nothing to repair, the routed database is saved unchanged but for the renamed registers"]
  write_summary $summary
  exit
}
unset_case_analysis [get_ports scan_en]

# Masters, places and pins before the repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Every net keeps its extraction until the repair changes it. A changed net is then estimated
# on the wire RC of the routing layers, where before it had no parasitics at all (EST-0027) and
# the slew repair built chains of BUFx2 on the scan return nets that the reroute made slow.
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock [join $clock_layers($level) -]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($level) $route_layer_adjustment
est::set_parasitics_src placement
global_route -start_incremental

# Clock pins over the target, then far clock sinks, so that the repairs below time them on
# their new nets
set clock_net_splits [split_clock_nets $clock_net_target_ps $report.clock_net.rpt \
  "extracted parasitics (6_3_eco.routed.spef)"]
lappend summary [format "%-36s %d" clock_net_splits [llength $clock_net_splits]]

# A clock gate in front of a split now drives one more BUFx24, so it goes up one size. At the top
# of b1a8044 two ICGx2 outputs read 56 ps at SS after the splits and the route.
set resized_gates [dict create]
foreach split $clock_net_splits {
  if {![dict exists $split input]} {
    continue
  }
  set driver [driver_of [$block findNet [dict get $split input]]]
  if {$driver eq "" || [dict exists $resized_gates [[$driver getInst] getName]]} {
    continue
  }
  set gate [$driver getInst]
  if {[regexp {^(ICGx\d+)_(.*)$} [[$gate getMaster] getName] -> size flavour] && [dict exists $clock_gate_upsize $size]} {
    $gate swapMaster [[ord::get_db] findMaster [dict get $clock_gate_upsize $size]_$flavour]
    dict set resized_gates [$gate getName] 1
  }
}
lappend summary [format "%-36s %d" clock_gates_resized_in_front [dict size $resized_gates]]

set clock_leaf_splits [split_clock_leaves $clock_leaf_target_ps $report.clock_leaf.rpt \
  "extracted parasitics (6_3_eco.routed.spef)"]
lappend summary [format "%-36s %d" clock_leaf_buffers \
  [tcl::mathop::+ 0 {*}[lmap split $clock_leaf_splits {llength [dict get $split chain]}]]]

# The macros' clock buffers after the leaf repair, which needs wire parasitics on every sink's net
foreach inst $slow_macro_buffers {
  set loads [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
    [loads_of [[$inst findITerm Y] getNet]]]
  set clone [add_clock_buffer [[$inst getMaster] getName] [pin_point [$inst findITerm Y]] [[$inst findITerm A] getNet]]
  foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
    $load disconnect
    $load connect [[$clone findITerm Y] getNet]
  }
}
lappend summary [format "%-36s %d" macro_clock_buffer_splits [llength $slow_macro_buffers]]

# Slew, capacitance and fanout in the base flavour, on extracted nets with a 10% margin, and
# without the smallest buffers
set eco_slew_margin_percent 10
set eco_small_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
set_max_fanout $repair_max_fanout [current_design]
set_dont_use [flavour_cells $repair_vt]
set_dont_use $eco_small_buffers
repair_design -slew_margin $eco_slew_margin_percent
unset_dont_use [flavour_cells $repair_vt]
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports scan_en]

# Setup is repaired with 10 ps in hand, which the reroute may take back. Buffers stay, since the
# incremental global router stops on two merged nets whose guides it does not hold (GRT-0703).
set eco_setup_margin_ps 10
# The resizer builds a buffered net's tree from the incremental global routes, and stops
# (RSZ-0074) on a net whose driver and a load share one gcell: at the top of 20a1394, an output
# register, its slew buffer and its wire buffer. The repair then runs again without buffering
# and cloning, and the summary says so.
set setup_moves all
if {[catch {repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_buffer_removal} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "eco: setup repair stopped ($message); again without buffering and cloning"
  set setup_moves "no buffering or cloning, after RSZ-0074"
  repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_buffer_removal \
    -skip_buffering -skip_gate_cloning
}
lappend summary [format "%-36s %s" setup_repair_moves $setup_moves]
repair_hold
unset_dont_use $eco_small_buffers
lappend summary {*}[slack_lines repaired]

# Only new and resized cells move: the rest is locked while the placer legalizes
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cells added, resized or moved
set changed_insts [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    dict set changed_insts $name 1
    continue
  }
  lassign [dict get $before $name] master origin
  dict unset before $name
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed_insts $name 1
  } elseif {$origin ne [$inst getOrigin]} {
    incr moved
    dict set changed_insts $name 1
  }
}
lappend summary [format "%-36s %d" cells_added $added]
lappend summary [format "%-36s %d" cells_resized $resized]
lappend summary [format "%-36s %d" cells_moved $moved]
lappend summary [format "%-36s %d" cells_removed [dict size $before]]
# Overflow is allowed here and left to the detailed route: at the top of 20a1394 the reroute of
# 602 nets after the repair read one overflow on M2 (of 905,671 tracks) and stopped (GRT-0116)
global_route -end_incremental -allow_congestion -congestion_report_file $report.congestion.rpt -verbose
# The clock trunk's long guides below the clock layers go up to them, for the nets routed again
lassign [lift_trunk_guides $clock_layers($level)] lifted_nets lifted_guides lifted_um
lappend summary [format "%-36s %d guides, %.1f um, on %d nets" trunk_guides_lifted $lifted_guides $lifted_um \
  $lifted_nets]

# Wires go only on the nets whose pins changed, or whose cells were added, resized or moved
proc routable {net} {
  return [expr {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}
set reroute [dict create]
foreach net [$block getNets] {
  if {![routable $net]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} {
      break
    }
    set touched [dict exists $changed_insts [[$iterm getInst] getName]]
  }
  if {$touched} {
    dict set reroute $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[routable $net] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
lappend summary [format "%-36s %d" nets_changed [dict size $reroute]]
lappend summary [format "%-36s %d" nets_without_wires $unrouted]

# The router reads a kept wire of a net with a non-default rule at the rule's spacing over its
# whole length, also where it had tapered the wire to the default rule beside a pin. The routed
# partition then read 185 M1 and M2 spacing violations, all on the tree's 82 rule nets, and the
# router stopped later on a pin without access (DRT-1231). A kept net therefore routes without
# its rule, which it gets back after the route.
set held_rules [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    dict set held_rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
lappend summary [format "%-36s %d" kept_rule_nets [dict size $held_rules]]

proc restore_rule {name} {
  if {[dict exists $::held_rules $name]} {
    [$::block findNet $name] setNonDefaultRule [dict get $::held_rules $name]
    dict unset ::held_rules $name
  }
}

if {[info exists ::env(ROUTE_THREADS)]} {
  set route_thread_count $::env(ROUTE_THREADS)
}
set_thread_count $route_thread_count

# Violation count of the router's last iteration
proc router_violations {log} {
  set counts [regexp -all -inline {Number of violations = (\d+)} [exec cat $log]]
  if {![llength $counts]} {
    error "no violation count in $log"
  }
  return [lindex $counts end]
}

# A net or an instance by the name that a router message gives, escaped or not
proc find_named {kind name} {
  set found [$::block find$kind $name]
  if {$found eq "NULL"} {
    set found [$::block find$kind [string map {\\ {}} $name]]
  }
  return $found
}

# Nets named by the violations of a router report
proc violation_nets {drc_report} {
  set names [dict create]
  if {![file exists $drc_report]} {
    return {}
  }
  foreach {all sources} [regexp -all -inline -line {srcs:\s*(.*)$} [exec cat $drc_report]] {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [find_named Net $name]
        if {$net ne "NULL" && [routable $net]} {
          dict set names [$net getName] 1
        }
      }
    }
  }
  return [dict keys $names]
}

# The router stops after its 20th iteration. A pin without access (DRT-1231) or violations left
# on kept wires take another route, in which those nets lose their wires too, with every other
# kept net on the instance of that pin. At the top, a route of the changed nets stopped twice on
# DRT-1231, each time at a pin of a kept net on a scan register (SDFHx1 pins have an M2 shape
# beside their access point), and at a different pin the second time: so the routes repeat,
# up to four of them, a new one starting only within 120 minutes of the first. At the top of
# a87e2a7 the first route stopped on DRT-1231 after 34 minutes and the second kept 18 violations
# from its 4th iteration to its 20th, after 33 more, so a budget of 60 minutes left no third route.
# Should they fail, every wire goes and the level is routed again from its guides.
proc route_pass {log} {
  global report
  if {[catch {tee -file $log [list detailed_route -droute_end_iter 20 -output_drc $report.drc.rpt -verbose 1]} message]} {
    return [list -1 $message]
  }
  return [list [router_violations $log] ""]
}

# Nets that lose their wires before the next route: those of the violations, and every net on the
# instance of a pin without access
proc nets_to_clear {log message} {
  global report
  set names [violation_nets $report.drc.rpt]
  foreach {all name pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+)/(\S+) does not have access point} \
      "$message\n[exec cat $log]"] {
    set inst [find_named Inst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "eco: the pin without access $name/$pin is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [routable $net]} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

set eco_max_routes 4
set eco_route_budget_s 7200
file delete -force $report.drc.rpt
set start [clock seconds]
set route 1
set log $report.route.log
lassign [route_pass $log] violations message
lappend summary [format "%-36s %s" route_1_violations [expr {$violations < 0 ? "stopped" : $violations}]]
while {$violations != 0} {
  puts "eco: detailed route $route [expr {$violations < 0 ? "stopped: $message" : "left $violations violations"}]"
  if {$route >= $eco_max_routes || [clock seconds] - $start >= $eco_route_budget_s} {
    break
  }
  set cleared [nets_to_clear $log $message]
  if {![llength $cleared]} {
    break
  }
  foreach name $cleared {
    set net [$block findNet $name]
    restore_rule $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr route
  lappend summary [format "%-36s %d" route_${route}_nets_cleared [llength $cleared]]
  set log $report.route$route.log
  lassign [route_pass $log] violations message
  lappend summary [format "%-36s %s" route_${route}_violations [expr {$violations < 0 ? "stopped" : $violations}]]
}
foreach name [dict keys $held_rules] {
  restore_rule $name
}
if {$violations != 0} {
  puts "eco: $route routes of the changed nets did not finish clean, routing every net again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lassign [route_pass $report.route_all.log] violations message
  lappend summary [format "%-36s %s" full_route_violations [expr {$violations < 0 ? "stopped" : $violations}]]
  if {$violations < 0} {
    write_summary $summary
    error "detailed route of every net stopped: $message"
  }
}
set route_minutes [expr {([clock seconds] - $start) / 60.0}]
lappend summary [format "%-36s %d" router_violations $violations]
lappend summary [format "%-36s %.1f" detailed_route_minutes $route_minutes]
if {$violations > 0} {
  puts "eco: $violations violations left after the route, see $report.drc.rpt"
}
check_antennas -report_file $report.antenna.rpt
lappend summary [format "%-36s %s" antenna_report [file tail $report.antenna.rpt]]

# Fill again, and the checks of the legal placement
filler_placement $fill_cells
global_connect
check_placement -verbose
lappend summary [format "%-36s %.1f%%" slvt_share [expr {100 * [logic_share $repair_vt]}]]
lappend summary [format "%-36s %d" instances [llength [$block getInsts]]]

# Saved before extraction, which drops the router's patches
save_checkpoint 6_3_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_3_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_3_eco.spef
}
set_case_analysis 0 [get_ports scan_en]
lappend summary {*}[slack_lines after]
lappend summary [format "%-36s %d" after_slew_cap_violations [slew_cap_violators after]]
lappend summary [format "%-36s %d" after_clock_sinks_over_limit [report_clock_leaves $clock_leaf_splits \
  $clock_leaf_target_ps $::longlife::max_transition_clock $report.clock_leaf.rpt "extracted parasitics (6_3_eco.spef)"]]
write_summary $summary
