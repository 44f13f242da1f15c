# Flat timing and clock transition of the routed level, a session for each mode and corner (MODE, CORNER), or without MODE their summary
source [file join [file dirname [info script]] config.tcl]

set modes {func shift}
set corners {SS FF}
set report_dir $build_dir/reports
set checks {parasitics clocks setup hold clk ring_clk clock_slew}

# Summary of the sessions
# Each session writes its PASS and FAIL lines. The summary gives a verdict for the timing checks,
# one for the clock checks and one for the clock transition. A session file that is missing,
# lacks one of the checks or holds a line that the summary does not read, and a failed annotation
# or clock check, leave all three without a figure to judge.
if {![info exists ::env(MODE)]} {
  set lines {}
  set worst [dict create]
  set unjudged {}
  set missed {timing {} clock {} transition {}}
  foreach mode $modes {
    foreach corner $corners {
      set file $report_dir/flat_timing.$mode.$corner.rpt
      set found {}
      if {[file exists $file]} {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
          if {$line eq ""} {
            continue
          }
          if {![regexp "^(PASS|FAIL| {4}) +$mode +$corner +(\\S+) " $line -> verdict check]} {
            lappend unjudged "unread line in [file tail $file]: $line"
            continue
          }
          lappend lines $line
          if {$verdict eq "    "} {
            continue
          }
          lappend found $check
          if {[regexp {WNS +(\S+) ps} $line -> wns]} {
            dict set worst $check [expr {[dict exists $worst $check] ? min($wns, [dict get $worst $check]) : $wns}]
          } elseif {[regexp {^\S+ +\S+ +\S+ +clock_slew +worst +(\S+) ps} $line -> slew]} {
            dict set worst $check [expr {[dict exists $worst $check] ? max($slew, [dict get $worst $check]) : $slew}]
          } elseif {[regexp {insertion +(\S+) ps.*skew +(\S+) ps} $line -> late skew]} {
            foreach {name value} [list $check.insertion $late $check.skew $skew] {
              dict set worst $name [expr {[dict exists $worst $name] ? max($value, [dict get $worst $name]) : $value}]
            }
          }
          if {$verdict eq "FAIL" && $check in {parasitics clocks}} {
            lappend unjudged "$mode $corner $check"
          } elseif {$verdict eq "FAIL"} {
            set group [expr {$check in {setup hold} ? "timing" : $check eq "clock_slew" ? "transition" : "clock"}]
            set figure [lindex [regexp -inline {WNS +\S+ ps|insertion.*\(limit \d+\)|worst.*pins over} $line] 0]
            dict lappend missed $group [regsub -all { +} "$mode $corner $check $figure" " "]
          }
        }
        close $handle
      }
      foreach check $checks {
        if {$check ni $found} {
          lappend lines [format "FAIL %-5s %-2s %-10s no figure in %s" $mode $corner $check $file]
          lappend unjudged "$mode $corner $check"
        }
      }
    }
  }
  set verdicts {}
  foreach {group name} {timing flat-timing clock flat-clock transition clock-transition} {
    set key $name-$level
    if {[llength $unjudged]} {
      lappend verdicts "$key: FAIL no figure to judge: [join [lrange $unjudged 0 4] "; "]"
    } elseif {[llength [dict get $missed $group]]} {
      lappend verdicts "$key: MISS [join [dict get $missed $group] "; "]"
    } elseif {$group eq "timing"} {
      lappend verdicts [format "%s: PASS setup WNS %.1f ps, hold WNS %.1f ps, worst of both modes at SS and FF" \
        $key [dict get $worst setup] [dict get $worst hold]]
    } elseif {$group eq "transition"} {
      lappend verdicts [format "%s: PASS worst clock transition %.1f ps (limit %s), both modes at SS and FF" \
        $key [dict get $worst clock_slew] $::longlife::max_transition_clock]
    } else {
      lappend verdicts [format "%s: PASS clk %.1f / %.1f ps, ring_clk %.1f / %.1f ps, worst insertion / skew at SS and FF" \
        $key {*}[lmap name {clk.insertion clk.skew ring_clk.insertion ring_clk.skew} {dict get $worst $name}]]
    }
  }
  set handle [open $report_dir/flat_timing.summary.rpt w]
  puts $handle [join [concat $lines $verdicts] \n]
  close $handle
  puts [join [concat $lines $verdicts] \n]
  exit [expr {[llength $unjudged] || [llength [concat {*}[dict values $missed]]]}]
}

# sta has no set_thread_count of its own, and load.tcl sets the flow's count: keep the command line's
set threads [sta::thread_count]
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source [file join [file dirname [info script]] backend.tcl]
set_thread_count $threads

set mode $::env(MODE)
set corner $::env(CORNER)
set report $report_dir/flat_timing.$mode.$corner
file mkdir $report_dir

# Limits of the specification, which an environment variable can only tighten
set insertion_limit $max_insertion_ps($level)
if {[info exists ::env(MAX_INSERTION_PS)]} {
  set insertion_limit [expr {min($insertion_limit, $::env(MAX_INSERTION_PS))}]
}
set skew_limit $max_skew_ps($level)
if {[info exists ::env(MAX_SKEW_PS)]} {
  set skew_limit [expr {min($skew_limit, $::env(MAX_SKEW_PS))}]
}

# Inputs
set port_dir [expr {[info exists ::env(FLAT_PORT_DIR)] ? $::env(FLAT_PORT_DIR) : "$root/build/rss_port"}]
set top_dir [expr {[info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "$root/build/rss_top"}]
set liberty_files {}
foreach flavour [list $base_vt $repair_vt] {
  lappend liberty_files {*}[kit_liberty $corner $flavour]
}
foreach cell [lsort -unique [concat $macro_cells(rss_port) $macro_cells($level)]] {
  lappend liberty_files [macro_liberty $cell $corner]
}
set netlists [list $port_dir/6_final.v]
set spef_files [list $port_dir/6_final.spef]
if {$level eq "rss_top"} {
  lappend netlists $top_dir/6_final.v
  lappend spef_files $top_dir/6_final.spef
}
foreach file [concat $liberty_files $netlists $spef_files [sdc_file $mode] $root/constraints/rss_port.$mode.sdc] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# Design
define_corners $corner
foreach file $liberty_files {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
link_design $level

# Parasitics, each partition copy from the partition's own SPEF
set copies {}
if {$level eq "rss_top"} {
  read_spef $top_dir/6_final.spef
  foreach copy {u_port0 u_port1 u_port2 u_port3} {
    set cell [get_cells -quiet $copy]
    if {$cell eq "" || [get_property $cell ref_name] ne "rss_port"} {
      error "$copy is no instance of rss_port in $top_dir/6_final.v"
    }
    read_spef -path $copy $port_dir/6_final.spef
    lappend copies $copy
  }
} else {
  read_spef $port_dir/6_final.spef
}

# Constraints of the level's mode, clocks propagated
set ::clock_tree_built 1
read_sdc [sdc_file $mode]

# Loads that a driver pin reaches over its net
proc wire_loads {pin} {
  set loads {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      lappend loads [$edge to_pin]
    }
  }
  $edges finish
  return $loads
}

# Scan enable held at the loads
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every gated
# register untimed in shift mode. The value is therefore moved from the port to the loads of its
# buffer tree, and the clock gates' SE pins are left free, as a gate with SE at 1 passes the clock.
if {$mode eq "shift"} {
  set port_pin [sta::get_port_pin [get_ports scan_en]]
  if {[sta::pin_case_logic_value $port_pin] ne "1"} {
    error "shift mode expects scan_en held at 1 by its SDC"
  }
  unset_case_analysis [get_ports scan_en]
  set queue [list [list $port_pin 1]]
  set held 0
  set free 0
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry pin value
    foreach load [wire_loads $pin] {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {[regexp {^(BUF|HB)} $ref]} {
        lappend queue [list [get_pins -of_objects $cell -filter "direction == output"] $value]
      } elseif {[string match INV* $ref]} {
        lappend queue [list [get_pins -of_objects $cell -filter "direction == output"] [expr {!$value}]]
      } elseif {[string match ICG* $ref] && [get_property $load lib_pin_name] eq "SE"} {
        incr free
      } else {
        set_case_analysis $value $load
        incr held
      }
    }
  }
  puts "flat_timing: scan_en held at $held loads, $free clock gate SE pins left free"
}

# Partition exceptions in every copy
# The partition's exceptions between its cells and clocks are read from its own SDC and applied to
# each copy by prefixing the cell names. Those that start at a partition port are the reset bounds,
# which need a flat form: the top's bounds end on the partitions' pins, which are hierarchical here,
# so OpenSTA drops them. Flat, a release has both levels' bounds (600 and 400 ps), one core period,
# from the block's reset pin to each partition's synchronizer.
if {$level eq "rss_top"} {
  namespace eval ::partition_copy {
    variable copy ""
    proc get_cells {patterns} {
      variable copy
      return [::get_cells [lmap pattern $patterns {string cat $copy / $pattern}]]
    }
  }
  set handle [open $root/constraints/rss_port.$mode.sdc]
  set exceptions {}
  set command ""
  foreach line [split [read $handle] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*(set_max_delay|set_false_path|set_multicycle_path)\s} $command]} {
      lappend exceptions [string trim $command]
    }
    set command ""
  }
  close $handle
  set copied 0
  foreach exception $exceptions {
    if {[string match *get_ports* $exception]} {
      if {![regexp {get_ports (rst_n|ring_rst_n)\]} $exception]} {
        error "the partition's exception has no flat form: $exception"
      }
      continue
    }
    foreach copy $copies {
      set ::partition_copy::copy $copy
      namespace eval ::partition_copy $exception
    }
    incr copied
  }
  puts "flat_timing: $copied of [llength $exceptions] partition exceptions copied to $copies"

  set core_stages [get_cells [lmap copy $copies {string cat $copy /u_core_reset.stage}]]
  set ring_stages [get_cells [lmap copy $copies {string cat $copy /u_ring_reset.stage}]]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_stages
  # An asynchronous pin has no hold check.
  set_false_path -hold -from [get_ports rst_n] -to $core_stages
  set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_stages
  # An asynchronous pin has no hold check.
  set_false_path -hold -from [get_ports ring_rst_n] -to $ring_stages
}

set lines {}
proc result {check ok detail} {
  lappend ::lines [format "%-4s %-5s %-2s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $::mode $::corner $check $detail]
}

# Annotation: every driver whose net has a load must have parasitics
report_parasitic_annotation -report_unannotated > $report.parasitics.rpt
set handle [open $report.parasitics.rpt]
set text [read $handle]
close $handle
if {[regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers\.\n(.*)$} $text \
      -> unannotated partial]} {
  set missing {}
  set loadless 0
  foreach line [split "$unannotated$partial" \n] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    if {[$edges has_next]} {
      lappend missing $name
    } else {
      incr loadless
    }
    $edges finish
  }
  result parasitics [expr {[llength $missing] == 0}] \
    [string trim [format "%d drivers of loaded nets unannotated, %d of loadless nets %s" [llength $missing] $loadless \
      [join [lrange $missing 0 4] " "]]]
} else {
  result parasitics 0 "report_parasitic_annotation not understood, see $report.parasitics.rpt"
}

# Clocks: both propagated, and every clock pin of a flop, latch or macro reached by one
# These are the sinks of clock_sinks, but leaf pins are picked first: sta crashes when is_clock is
# asked of a hierarchical pin.
set sinks {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical] || [get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
    continue
  }
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
set figures [clock_figures $sinks]
set reached {}
dict for {clock values} $figures {
  foreach sink [dict get $values $corner sinks] {
    dict set reached [lindex $sink 0] 1
  }
}
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
result clocks [expr {[llength $ideal] == 0 && [dict size $figures] == 2 && [dict size $reached] == [llength $sinks]}] \
  [format "%s propagated, ideal: %s, %d of %d clock sinks reached" [join [dict keys $figures] " "] \
    [expr {[llength $ideal] ? [join $ideal " "] : "none"}] [dict size $reached] [llength $sinks]]

# Clock transition at every pin of the clock networks
# The networks are traced from each clock's source through buffers, inverters and the clock
# gates' CLK to GCLK arc, down to the sinks. Every pin met is held to the long-life clock limit,
# which the SDC sets with -clock_path.
set clock_limit $::longlife::max_transition_clock
set network [dict create]
set queue {}
foreach clock [all_clocks] {
  lappend queue {*}[get_property $clock sources]
}
while {[llength $queue]} {
  set queue [lassign $queue driver]
  dict set network [get_full_name $driver] $driver
  foreach load [wire_loads $driver] {
    if {[dict exists $network [get_full_name $load]]} {
      continue
    }
    dict set network [get_full_name $load] $load
    if {[$load is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $load]
    set ref [get_property $cell ref_name]
    set passes [regexp {^(BUF|HB|INV|CKINV)} $ref]
    if {[string match ICG* $ref]} {
      set passes [expr {[get_property $load lib_pin_name] eq "CLK"}]
    }
    if {$passes} {
      lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
}
set slow_pins {}
set worst_slew 0.0
set worst_pin none
dict for {name pin} $network {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$slew > $clock_limit} {
    lappend slow_pins [list $name $slew]
  }
}
set handle [open $report.clock_slew.rpt w]
foreach entry [lsort -real -decreasing -index 1 $slow_pins] {
  puts $handle [format "%-70s %6.1f" {*}$entry]
}
close $handle
result clock_slew [expr {[dict size $network] > 0 && [llength $slow_pins] == 0}] \
  [format "worst %6.1f ps at %s (limit %s), %d of %d clock network pins over" $worst_slew $worst_pin $clock_limit \
    [llength $slow_pins] [dict size $network]]

# Setup and hold, with the worst paths
foreach side {max min} check {setup hold} {
  lassign [corner_slack $corner $side] wns tns
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set where [expr {$path eq "" ? "no path" : "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"}]
  result $check [expr {$path ne "" && $wns >= 0}] [format "WNS %7.1f ps, TNS %8.1f ps (%s)" $wns $tns $where]
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.$check.rpt
}

# Clock insertion and skew across the whole level, and the spread in each partition copy
write_clock_report $report.clock.rpt $figures
dict for {clock values} $figures {
  set values [dict get $values $corner]
  set late [dict get $values late]
  set skew [dict get $values skew]
  result $clock [expr {$late <= $insertion_limit && $skew <= $skew_limit}] \
    [format "insertion %6.1f ps (limit %d), skew %6.1f ps (limit %d), %d sinks" \
      $late $insertion_limit $skew $skew_limit [llength [dict get $values sinks]]]
  set regions {}
  foreach sink [dict get $values sinks] {
    lassign $sink name early arrival
    set region [lindex [split $name /] 0]
    if {$region ni $copies} {
      set region $level
    }
    dict lappend regions $region [list [expr {($early + $arrival) / 2}] $arrival]
  }
  foreach region [lsort [dict keys $regions]] {
    set mids [lmap sink [dict get $regions $region] {lindex $sink 0}]
    lappend lines [format "     %-5s %-2s %-10s %-9s %5d sinks, mid arrival %6.1f to %6.1f ps, latest %6.1f ps" \
      $mode $corner $clock $region [llength $mids] [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] \
      [tcl::mathfunc::max {*}[lmap sink [dict get $regions $region] {lindex $sink 1}]]]
  }
}

set handle [open $report.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
