Repair stage with a route of the changed nets only
==================================================

The repair stage on the routed database used to destroy every signal and clock wire after its
repairs and route the level again from the guides. At the top that took 73 minutes and about
30 GB, and it made setup at SS worse, from -36.6 to -182.7 ps on the new extraction. The slew
repair had built chains of up to eight BUFx2 and BUFx3 cells on the scan return nets from the
east partitions to the west ``scan_out`` pins. Those nets carried no wire parasitics in the
repair session (EST-0027), so neither the sizing nor the setup repair saw their delay.

Changes to the stage
--------------------

A rewrite of ``flow/eco.tcl`` changes four things. It is not in the flow, because its detailed
route did not complete at either level (below), and its diff closes this record:

- Every net keeps its extraction until the repair changes it, and a changed net is then
  estimated from its Steiner tree on the wire RC of the routing layers
  (``est::set_parasitics_src placement`` after ``read_spef``). We tried the global-route source
  first, with the routed guides loaded, but the resizer stopped with RSZ-0074 because the
  guides of some nets reach only part of their pins.
- The slew repair may not use BUFx2 or BUFx3 and works with a 10% slew margin, since the nets
  it reads are extracted. Setup is repaired with 10 ps in hand and hold with 5 ps, against the
  flow's 10 ps for estimates. Buffer removal is skipped in the setup repair, because merging
  two nets made the incremental global router stop with GRT-0703.
- Wires are destroyed only on the nets whose pins changed and on the nets of added, resized or
  moved cells. The incremental global route gives those nets new guides, and every other wire
  is kept.
- The stage now fails when the router leaves violations or stops. If the first detailed route
  stops with DRT-1231 or leaves violations, the nets named by the violations or by DRT-1231
  also lose their wires, and the router runs once more. A second failure ends the stage without
  a checkpoint, after the summary has been written.

A level with nothing to repair is still saved unchanged. For ``rss_port`` the stage wrote a
``6_3_eco.odb`` that is byte for byte the one the flow had written before (``cmp``), in 22 s
and 1.0 GB.

Repair at the top
-----------------

On the routed database of the second pass, at 4 threads, the repair session took 2 min 17 s
and 3.8 GB. Figures after the repair are on the extraction for the 75,370 kept nets and on the
layer estimate for the 942 changed ones, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - before (extraction)
     - after the repair (mixed)
     - previous stage, after its full reroute
   * - ``func`` setup WNS / TNS at SS
     - -36.6 / -381.8 ps
     - -26.7 / -28.3 ps
     - -182.7 / -482.1 ps
   * - ``func`` hold WNS at FF
     - -19.0 ps
     - +5.1 ps
     - +5.9 ps
   * - cells added / resized / removed
     -
     - 384 / 189 / 12
     - 1,657 / 223 / 12
   * - nets without wires before the detailed route
     -
     - 942 of 76,312
     - every net

The slew repair found 27 slew and 2 fanout misses, against 262 with the 30% margin, and
inserted 36 buffers in 24 nets. The added cells are 326 BUFx4 hold buffers, 22 clock leaf
buffers and 36 slew buffers (BUFx4 and larger). The setup repair resized 223 instances, 187 of
them to SLVT, and left some endpoints below its 10 ps margin (RSZ-0062). The incremental global
route rerouted 715 nets with no overflow.

Detailed route at the top
-------------------------

The detailed route was started twice at 4 threads. The first start was stopped in its first
iteration, when other jobs left the machine short of memory. In the second, with about 18 GB
free beside it, pin access took 6.6 minutes, and the router's first two iterations took 37.6 and 36.7 minutes with 2,014 and
769 violations at a peak of 30.4 GB. The third iteration stopped on an unchanged pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_registers.counter\[231\]/SI does not have access point

The stage then cleared that pin's net and started the second route. We stopped it during pin
access, about 85 minutes after the first route began, to free the memory. A route that keeps
the wires takes longer here than the whole reroute did (68 minutes), because each iteration
still works over the whole die.

Why the router stops
--------------------

The same stop is seen on the partition without any change. A detailed route of the unchanged
``rss_port`` routed database, with the fill removed, read 185 violations (42 M1 and 143 M2
spacing) in iterations 0 and 1, and then stopped in iteration 2 with DRT-1231 on
``u_hash.window\[138\]/SE``. The flow's own route of that database had ended with 0 violations.
So the router does not read back this database as clean, and any route that keeps its wires
inherits that.

A scratch copy of the stage on ``rss_port``, with the nothing-to-repair exit taken out and a hold
margin of 8 ps, inserted 12 hold buffers and left 17 nets without wires. Its route read 199
violations (186 of them the same M1 and M2 spacing), then 190, and stopped on the same pin. The
second route, with the violation and DRT-1231 nets cleared, read 392, 396 and 389 and was
stopped by hand. A run at a 20 ps margin added 2,666 buffers and stopped twice with DRT-1231, on
``SE`` pins and then on ``u_parser.beat_data\[42\]/D``. The stage ended there with an error, as
it should. Each partition route held about 9 GB.

What is open
------------

The repair itself now changes few cells and sees the wire delay of every net that it changes.
The route of the changed nets has not yet finished at either level, so the after-route figures
on extraction, antennas and fill of this stage are not measured, and with this change ``make
eco`` at the top would stop at the detailed route. The flow keeps the stage that routes the
whole level again. The next step is to find why a routed database read back shows
spacing violations and pins without access. One candidate is the access points that the router
recomputes for pins whose nets are already routed.

Change to flow/eco.tcl
----------------------

.. code-block:: diff

   diff --git a/flow/eco.tcl b/flow/eco.tcl
   index 4183625..89213f4 100644
   --- a/flow/eco.tcl
   +++ b/flow/eco.tcl
   @@ -1,4 +1,4 @@
   -# Post-route repair of clock leaves, slew, capacitance, setup and hold on extracted parasitics, then a new detailed route
   +# Post-route repair of clock leaves, slew, capacitance, setup and hold on extracted parasitics, then a detailed route of the changed nets only
    set threads [sta::thread_count]
    source [file join [file dirname [info script]] backend.tcl]
    source [file join [file dirname [info script]] summary.tcl]
   @@ -91,18 +91,31 @@ if {$misses == 0 && $violators == 0 && $leaf_nets == 0} {
    }
    unset_case_analysis [get_ports scan_en]

   -# Masters and places before the repair
   +# Masters, places and pins before the repair
    remove_fillers
   +proc net_pins {net} {
   +  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
   +  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
   +}
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
    }
   +set pins_before [dict create]
   +foreach net [$block getNets] {
   +  if {![$net isSpecial]} {
   +    dict set pins_before [$net getName] [net_pins $net]
   +  }
   +}

   -# Repair on the extracted parasitics, electrical in the base flavour first. The resizer warns
   -# EST-0027 here: the nets it changes carry no wire parasitics until the extraction below.
   +# Every net keeps its extraction until the repair changes it. A changed net is then estimated
   +# on the wire RC of the routing layers, where before it had no parasitics at all (EST-0027).
   +# The routed guides are not loaded for this: they reach only part of the pins of some nets, and
   +# the resizer stops on those (RSZ-0074).
    set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
      -clock [join $clock_layers($level) -]
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($level) $route_layer_adjustment
   +est::set_parasitics_src placement
    global_route -start_incremental

    # Far clock sinks first, so that the repairs below time them on their new leaves
   @@ -110,12 +123,30 @@ set clock_leaf_splits [split_clock_leaves $clock_leaf_target_ps $report.clock_le
      "extracted parasitics (6_3_eco.routed.spef)"]
    lappend summary [format "%-36s %d" clock_leaf_buffers \
      [tcl::mathop::+ 0 {*}[lmap split $clock_leaf_splits {llength [dict get $split chain]}]]]
   -repair_electrical

   -# Setup is repaired with 10 ps in hand, which the reroute of the changed nets may take back
   +# Slew, capacitance and fanout in the base flavour. The smallest buffers stay out: with them
   +# the resizer built chains of eight BUFx2 and BUFx3 cells on the top's long scan return nets.
   +set eco_slew_margin_percent 10
   +set eco_small_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
   +set_max_fanout $repair_max_fanout [current_design]
   +set_dont_use [flavour_cells $repair_vt]
   +set_dont_use $eco_small_buffers
   +repair_design -slew_margin $eco_slew_margin_percent
   +unset_dont_use [flavour_cells $repair_vt]
   +set_dont_use $dont_use_cells
   +set_case_analysis 0 [get_ports scan_en]
   +
   +# Setup with 10 ps in hand, which the detailed route of the changed nets may take back. Hold
   +# keeps 5 ps: the unchanged nets are timed on their extraction, so the flow's 10 ps margin for
   +# estimates would only add buffers. Buffers are not removed, because the incremental global
   +# router then merges two nets whose routed guides it does not hold and stops (GRT-0703).
    set eco_setup_margin_ps 10
   -repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100
   -repair_timing -hold -hold_margin $hold_margin_ps
   +set eco_hold_margin_ps 5
   +repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_buffer_removal
   +repair_timing -hold -hold_margin $eco_hold_margin_ps
   +unset_dont_use $eco_small_buffers
   +set_dont_use $dont_use_cells
   +lappend summary {*}[slack_lines repaired]

    # Only new and resized cells move: the rest is locked while the placer legalizes
    set locked {}
   @@ -133,6 +164,7 @@ foreach inst $locked {
    }

    # Cells added, resized or moved
   +set changed_insts [dict create]
    set added 0
    set resized 0
    set moved 0
   @@ -140,45 +172,142 @@ foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} {
        incr added
   +    dict set changed_insts $name 1
        continue
      }
      lassign [dict get $before $name] master origin
      dict unset before $name
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
   +    dict set changed_insts $name 1
      } elseif {$origin ne [$inst getOrigin]} {
        incr moved
   +    dict set changed_insts $name 1
      }
    }
    lappend summary [format "%-36s %d" cells_added $added]
    lappend summary [format "%-36s %d" cells_resized $resized]
    lappend summary [format "%-36s %d" cells_moved $moved]
    lappend summary [format "%-36s %d" cells_removed [dict size $before]]
   -global_route -end_incremental -congestion_report_file $report.congestion.rpt -verbose
   +tee -variable route_text [list global_route -end_incremental -congestion_report_file $report.congestion.rpt -verbose]

   -# Every signal and clock wire is destroyed, and the router works from the guides alone. With
   -# the wires of unchanged nets kept, the new cells' pins met those wires: the top's first
   -# iteration ended with 4,686 violations after 23 minutes, and the partition's route stopped
   -# with DRT-1231 (a pin without access point) on nets that the repair had not touched.
   +# Wires go only on the nets whose pins changed, or whose cells were added, resized or moved.
   +# The incremental global route has already cut most of them.
   +proc routable {net} {
   +  return [expr {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
   +}
   +set reroute [dict create]
    foreach net [$block getNets] {
   -  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
   -    odb::dbWire_destroy [$net getWire]
   +  if {![routable $net]} {
   +    continue
   +  }
   +  set name [$net getName]
   +  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
   +  foreach iterm [$net getITerms] {
   +    if {$touched} {
   +      break
   +    }
   +    set touched [dict exists $changed_insts [[$iterm getInst] getName]]
   +  }
   +  if {$touched} {
   +    dict set reroute $name 1
   +    if {[$net getWire] ne "NULL"} {
   +      odb::dbWire_destroy [$net getWire]
   +    }
      }
    }
   +set unrouted 0
   +set routed 0
   +foreach net [$block getNets] {
   +  if {[routable $net]} {
   +    if {[$net getWire] eq "NULL"} {
   +      incr unrouted
   +    } else {
   +      incr routed
   +    }
   +  }
   +}
   +lappend summary [format "%-36s %d" nets_changed [dict size $reroute]]
   +lappend summary [format "%-36s %d" nets_without_wires $unrouted]
   +lappend summary [format "%-36s %d" nets_with_wires_kept $routed]
   +
    if {[info exists ::env(ROUTE_THREADS)]} {
      set route_thread_count $::env(ROUTE_THREADS)
    }
    set_thread_count $route_thread_count

   -# The router stops after its 20th iteration, and what is left counts in the summary
   +# Violation count of the router's last iteration, or an error when the log holds none
   +proc router_violations {log} {
   +  set counts [regexp -all -inline {Number of violations = (\d+)} [exec cat $log]]
   +  if {![llength $counts]} {
   +    error "no violation count in $log"
   +  }
   +  return [lindex $counts end]
   +}
   +
   +# Nets named as sources of the violations in a router report
   +proc violation_nets {drc_report} {
   +  set names [dict create]
   +  if {![file exists $drc_report]} {
   +    return {}
   +  }
   +  foreach {all sources} [regexp -all -inline -line {srcs:\s*(.*)$} [exec cat $drc_report]] {
   +    foreach name $sources {
   +      set net [$::block findNet $name]
   +      if {$net ne "NULL" && [routable $net]} {
   +        dict set names $name 1
   +      }
   +    }
   +  }
   +  return [dict keys $names]
   +}
   +
   +# The router stops after its 20th iteration. A pin without access (DRT-1231) or violations
   +# left on the kept wires of neighbours take a second pass, in which those nets lose their wires
   +# too: the new cells' pins can sit under a kept wire that only a new route can clear.
   +file delete -force $report.drc.rpt
    set start [clock seconds]
   -tee -file $report.route.log [list detailed_route -droute_end_iter 20 -output_drc $report.drc.rpt -verbose 1]
   -set route_minutes [expr {([clock seconds] - $start) / 60.0}]
   -set counts [regexp -all -inline {Number of violations = (\d+)} [exec cat $report.route.log]]
   -if {![llength $counts]} {
   -  error "no violation count in $report.route.log"
   +set failed [catch {tee -file $report.route.log \
   +  [list detailed_route -droute_end_iter 20 -output_drc $report.drc.rpt -verbose 1]} message]
   +set violations [expr {$failed ? -1 : [router_violations $report.route.log]}]
   +lappend summary [format "%-36s %s" first_pass_router_violations [expr {$failed ? "stopped" : $violations}]]
   +if {$failed && ![string match *DRT-1231* $message]} {
   +  write_summary $summary
   +  error "detailed route stopped: $message"
   +}
   +if {$failed || $violations > 0} {
   +  puts "eco: detailed route [expr {$failed ? "stopped: $message" : "left $violations violations"}]"
   +  set second [violation_nets $report.drc.rpt]
   +  if {$failed} {
   +    foreach {all name pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+)/(\S+) does not have access point} \
   +        [exec cat $report.route.log]] {
   +      set inst [$block findInst $name]
   +      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
   +        set net [[$inst findITerm $pin] getNet]
   +        if {$net ne "NULL" && [routable $net]} {
   +          lappend second [$net getName]
   +        }
   +      }
   +    }
   +  }
   +  set second [lsort -unique $second]
   +  foreach name $second {
   +    set net [$block findNet $name]
   +    if {[$net getWire] ne "NULL"} {
   +      odb::dbWire_destroy [$net getWire]
   +    }
   +  }
   +  lappend summary [format "%-36s %d" second_pass_nets_cleared [llength $second]]
   +  if {[catch {tee -file $report.route2.log \
   +      [list detailed_route -droute_end_iter 20 -output_drc $report.drc.rpt -verbose 1]} message]} {
   +    lappend summary [format "%-36s %s" router_violations "stopped ($message)"]
   +    write_summary $summary
   +    error "second detailed route stopped: $message"
   +  }
   +  set violations [router_violations $report.route2.log]
    }
   -lappend summary [format "%-36s %d" router_violations [lindex $counts end]]
   +set route_minutes [expr {([clock seconds] - $start) / 60.0}]
   +lappend summary [format "%-36s %d" router_violations $violations]
    lappend summary [format "%-36s %.1f" detailed_route_minutes $route_minutes]
    check_antennas -report_file $report.antenna.rpt
    lappend summary [format "%-36s %s" antenna_report [file tail $report.antenna.rpt]]
   @@ -190,6 +319,12 @@ check_placement -verbose
    lappend summary [format "%-36s %.1f%%" slvt_share [expr {100 * [logic_share $repair_vt]}]]
    lappend summary [format "%-36s %d" instances [llength [$block getInsts]]]

   +# A level that the router left with violations is not saved
   +if {$violations > 0} {
   +  write_summary $summary
   +  error "detailed route left $violations violations ($report.drc.rpt)"
   +}
   +
    # Saved before extraction, which drops the router's patches
    save_checkpoint 6_3_eco


Read-back violations and the stage that keeps wires
---------------------------------------------------

The routed partition reads back dirty because of the tree's non-default rules. The tree gives
82 nets of ``rss_port`` a rule of its own (``CTS_NDR_0`` to ``CTS_NDR_37``, the layer's own
width at double spacing on M1 to M6). When the router builds such a net, it tapers the wire to
the default rule near each pin and checks the tapered pieces at the default spacing. The
database does not record the taper. A routed net that the router reads back from the database
is checked at the rule's spacing over its whole length, so every tapered end beside a rail or a
neighbouring pin becomes a spacing violation. The reader of routed wires in the OpenROAD source
sets no taper on the shapes it reads, and OpenROAD pull request 10805 ("drt: allow NDR
auto-taper to be disabled per net") describes the taper near pins as the router's default.

We compared the flow's detailed route (``flow/route.tcl``) with the session of the stage. Both
route signals on M2 to M6 and clocks on M5 and M6 (routing levels 2 to 6 in the database),
neither sets via-in-pin layers, and both call ``detailed_route`` with the same options but the
iteration limit. The checkpoint ``6_2_route.odb`` is saved after fill, and with its 82,634 fill
cells removed, pin access reads the same 26,795 instances and finds the same access points as
the flow's route (5,662 via and 36 planar access points, no pin without one). Every one of the
26,151 routed nets keeps its guides in the checkpoint, and the router reads the same 207,389
guides. The flow routes at 8 threads and these runs at 4. The rules are the one difference that
matters. The two read-backs below ran at 4 threads on a copy of the checkpoint, with fill
removed and nothing changed:

.. list-table::
   :header-rows: 1

   * - read-back
     - violations after iteration 0
     - iteration 0
     - session, peak memory
   * - as saved
     - 185 (42 M1 and 143 M2 metal spacing), each one on a net with a rule
     - 8.0 min
     - 16.0 min for the two iterations allowed, 8.3 GB
   * - with the rule taken off the 82 nets
     - 0, route complete
     - 4.2 min
     - 7.2 min, 7.8 GB

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 185.
   Viol/Layer          M1     M2
   Metal Spacing       42    143
   violation type: Metal Spacing
           srcs: net:VDD net:clknet_0_u_parser.side_clock
           bbox = (24.8620, 8.9190) - (24.8990, 8.9460) on Layer M2

So ``flow/eco.tcl`` now takes the rule off every net that keeps its wire before the detailed
route and puts it back after it, before the checkpoint is saved. A changed net keeps its rule
and is routed with the taper as in the flow. The stage destroys the wires of the nets whose pins
changed and of the nets of added, resized or moved cells, and routes. If the router stops on
DRT-1231 or leaves violations, the nets named there lose their wires too (and get their rule
back), and the router runs once more. After a second stop, or violations after the second
route, every wire goes and the level is routed again from its guides, as the stage did before.
Only a stop of that last route ends the stage with an error and no checkpoint.

Forced repair on rss_port
-------------------------

The partition has nothing to repair, so we forced one in a scratch copy of the stage, with the
nothing-to-repair exit taken out and a hold margin of 8 ps (not committed). Both runs started
from the same ``6_2_route.odb`` and its extraction, at 4 threads. The repair inserted the same
12 hold buffers in both (RSZ-0032), and the incremental global route rerouted 17 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - changed nets only (this change)
     - every wire destroyed (stage before)
   * - cells added / resized / moved
     - 12 / 0 / 0
     - 12 / 0 / 0
   * - nets without wires before the route
     - 24 of 26,163
     - 26,163 of 26,163
   * - violations by iteration
     - 14, 5, 9, 0
     - 4,220, 706, 437, 8, 0
   * - detailed route (with pin access)
     - 9.7 min
     - 26.7 min
   * - whole session, peak memory
     - 11.0 min, 8.7 GB
     - 27.9 min, 8.9 GB
   * - ``func`` setup WNS at SS after (extraction)
     - +27.5 ps
     - +28.3 ps
   * - ``func`` hold WNS at FF after
     - +8.1 ps
     - +7.8 ps
   * - ``func`` hold WNS at SS after
     - +22.4 ps
     - +22.1 ps
   * - antenna, slew and capacitance misses after
     - 0, 0
     - 0, 0

Before the repair the extraction read +27.5 ps setup at SS and +6.1 ps hold at FF. The first
route of the changed nets ended clean, so the second route was not needed and DRT-1231 did not
appear:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

A comparison of the routed nets in DEF before and after the stage found 26,133 nets with the
same wires. Besides the 24 changed nets, the router's repair iterations rerouted six kept nets
near its markers, one of them the clock leaf ``clknet_leaf_6_u_hash.data_clock``, which has no
rule. The 82 rule nets are back on their rules in the saved database.

The route of the changed nets took 9.7 min against 26.7 for the whole partition, and timing
after it is within 1 ps of the full reroute's. Most of the 9.7 min is fixed cost. Pin access
takes 2.3 min, and the router's first iterations run in incremental mode but still visit every
tile of the die (3.5 and 3.4 min at 4 threads here, for 24 nets without wires).

Still open
----------

The forced run was repeated with the fallback to a whole route in the stage, with the same
result (12 buffers, 24 nets without wires, 0 violations after the first route, 9.4 minutes of
route, 8.9 GB). The second route, on DRT-1231 or on violations, and the fallback were not
exercised, because the first route
ended clean. Only its choice of nets was tried, on the read-back report above: it names 104
nets (72 of them with a rule), and it finds the pin of the earlier DRT-1231 line
(``u_hash.window\[138\]/SE``) and its net. A kept net with a rule that the router reroutes
near a marker is routed without its rule, and none of the six was such a net here. The stage has not been run at the top, where
the feed nets carry the ``clock_feed`` rule and each full-die iteration costs more. Sign-off was
not run on the forced result.

At the top
----------

The stage ran at the top in the seventh pass (``runs/top_seventh_pass.rst``), on a repair of 364
hold buffers, 2 slew buffers and 167 resized cells (690 nets routed again). Neither route of
the changed nets finished. The first read 380 violations after its first iteration and stopped
in its second on ``g_bank[2].u_bank.ctx_data[46]/SI`` (DRT-1231). The second, with those nets
cleared too, read 677 and 314 violations and stopped in its third on
``g_bank[3].u_bank.rd_data[10]/D``. Neither pin belonged to a changed net. The whole route that
follows as the last resort was stopped for time. Each full-die iteration took 10 to 12 minutes
at 8 threads and held about 30 GB.

Both failing pins are on ``SDFHx1`` scan registers, whose SI and D pins have an M2 shape beside
their access point (read from the routed database of the seventh pass). From 8537fb9 the stage
repeats the route up to four times within 60 minutes, each time clearing the nets that the stop
or the violations name together with every net on the instance of a pin without access, and
only then routes the whole level again.

In the clean build of 8537fb9 (``runs/top_eighth_pass.rst``) the stage repaired the top on its
extraction with 534 hold buffers, one slew buffer and 152 resized cells, and routed 1,239
changed nets while 287 rule nets kept their wires. The first route read 446, 13 and 11
violations after its first three iterations and ended clean (0 violations) in 27.6 minutes, so
no retry was needed and the retries are still untried on a route that stops.

The clean build of 63d1946 (``runs/clean_signoff_63d1946.rst``), with the same flow, repeated
this: the same 535 added and 152 resized cells and 1,239 changed nets. The first route was
clean in 23.9 minutes. No retry ran.
