# Port timing of the level's Liberty models against the routed level, a session for each corner and side (CORNER, SIDE model, derated or block), or without SIDE the table
source [file join [file dirname [info script]] config.tcl]

set corners {SS TT FF}
set report_dir $build_dir/reports
file mkdir $report_dir

# Ports compared, by clock and direction: a stream input to its first register, the stream's
# ready, the descriptor stream and the ring
set compared(rss_top) {
  clk input {rx0_tdata[0] rx1_tuser[46] rx3_tvalid qm0_ready qm1_ready}
  clk output {rx0_tready rx3_tready qm0_desc[0] qm1_desc[127] qm1_valid}
  ring_clk input {ring_in[0] ring_in[47]}
  ring_clk output {ring_out[0] ring_out_ready}
}
set compared(rss_port) {
  clk input {rx_tdata[0] rx_tuser[46] rx_tvalid desc_credit[2]}
  clk output {rx_tready desc_data[0] desc_data[100] desc_valid}
  ring_clk input {ring_in[0] ring_ready_in}
  ring_clk output {ring_out[0] ring_ready_out}
}

# Table of the sessions
if {![info exists ::env(SIDE)]} {
  set sides {model derated block}
  set lines [list [format "%-16s %-6s %-6s %9s %9s %9s %9s %9s" port corner figure model derated block \
    model_diff derated_diff]]
  set failures 0
  foreach corner $corners {
    foreach side $sides {
      set file $report_dir/views_compare.$corner.$side.rpt
      if {![file exists $file]} {
        lappend lines "FAIL $file is missing"
        incr failures
        continue
      }
      set handle [open $file]
      foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+) (\S+) (\S+)$} $line -> port figure value]} {
          set value_of($corner,$side,$port,$figure) $value
        }
      }
      close $handle
    }
    foreach {clock direction ports} $compared($level) {
      foreach port $ports {
        foreach figure [expr {$direction eq "input" ? {setup hold} : {late early}}] {
          set values {}
          foreach side $sides {
            if {![info exists value_of($corner,$side,$port,$figure)]} {
              set value_of($corner,$side,$port,$figure) missing
            }
            lappend values $value_of($corner,$side,$port,$figure)
          }
          if {[llength [lmap value $values {expr {[string is double -strict $value] ? [continue] : $value}}]]} {
            lappend lines [format "FAIL %-11s %-6s %-6s %9s %9s %9s" $port $corner $figure {*}$values]
            incr failures
            continue
          }
          lassign $values model derated routed
          lappend lines [format "%-16s %-6s %-6s %9.1f %9.1f %9.1f %+9.1f %+9.1f" $port $corner $figure {*}$values \
            [expr {$model - $routed}] [expr {$derated - $routed}]]
        }
      }
    }
  }
  lappend lines "views_compare $level: [expr {$failures ? "FAIL ($failures figures missing)" : "PASS"}]"
  set handle [open $report_dir/views_compare.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  exit [expr {$failures > 0}]
}

# sta has no set_thread_count of its own, and load.tcl sets the flow's count: keep the command line's
set threads [sta::thread_count]
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source [file join [file dirname [info script]] backend.tcl]
set_thread_count $threads

set corner $::env(CORNER)
set side $::env(SIDE)
set report $report_dir/views_compare.$corner.$side

# Design: the model in a wrapper of the level's own ports, or the routed netlists with their parasitics
define_corners $corner
set port_dir $root/build/rss_port
if {$side in {model derated}} {
  set wrapper $report_dir/views_compare.wrapper.v
  set ports {}
  set handle [open $build_dir/6_final.v]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|\S+\s+\S+\s*\()} $line] && [llength $ports]} {
      break
    }
  }
  close $handle
  if {![llength $ports]} {
    error "no port declarations found in $build_dir/6_final.v"
  }
  set handle [open $wrapper w]
  puts $handle "module ${level}_model ([join [lmap port $ports {lindex $port 2}] ", "]);"
  foreach port $ports {
    puts $handle "  [lindex $port 0] [lindex $port 1][lindex $port 2];"
  }
  puts $handle "  $level u_model ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] ", "]);"
  puts $handle "endmodule"
  close $handle
  read_liberty $build_dir/views/${level}_$corner.lib
  read_verilog $wrapper
  link_design ${level}_model
} else {
  foreach flavour [list $base_vt $repair_vt] {
    foreach lib [kit_liberty $corner $flavour] {
      read_liberty $lib
    }
  }
  foreach cell [lsort -unique [concat $macro_cells(rss_port) $macro_cells($level)]] {
    read_liberty [macro_liberty $cell $corner]
  }
  read_verilog $port_dir/6_final.v
  if {$level eq "rss_top"} {
    read_verilog $build_dir/6_final.v
  }
  link_design $level
  read_spef $build_dir/6_final.spef
  if {$level eq "rss_top"} {
    foreach copy {u_port0 u_port1 u_port2 u_port3} {
      read_spef -path $copy $port_dir/6_final.spef
    }
  }
}

# Clocks at the level's pins, each port timed against its clock edge at the pin
# The views step writes each delay arc of the model for a parent that derates it, so the derated
# side applies the long-life cell derates to the model as a parent level does.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]
if {$side eq "derated"} {
  set_timing_derate -late -cell_delay $::longlife::derate(cell_late)
  set_timing_derate -early -cell_delay $::longlife::derate(cell_early)
}
if {$side eq "block"} {
  set_case_analysis 0 [get_ports scan_en]
  set_timing_derate -late -cell_delay $::longlife::derate(cell_late)
  set_timing_derate -early -cell_delay $::longlife::derate(cell_early)
  set_timing_derate -late -net_delay $::longlife::derate(net_late)
  set_timing_derate -early -net_delay $::longlife::derate(net_early)
  foreach macro [lsort -unique [concat $macro_cells(rss_port) $macro_cells($level)]] {
    set_timing_derate -late -cell_delay $::longlife::derate(macro_late) [get_lib_cells */$macro]
    set_timing_derate -early -cell_delay $::longlife::derate(macro_early) [get_lib_cells */$macro]
  }
}
foreach {clock direction ports} $compared($level) {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $ports]
  } else {
    set_output_delay 0 -clock $clock [get_ports $ports]
  }
}

# Figures in ps: an input's setup and hold requirement at the pin, as a Liberty constraint is
# stated, and an output's latest and earliest clock to output
set handle [open $report.rpt w]
set paths_file $report.paths.rpt
file delete $paths_file
foreach {clock direction ports} $compared($level) {
  set period [get_property [get_clocks $clock] period]
  foreach port $ports {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side_delay {max min} {
      set path [lindex [find_timing_paths $through [get_ports $port] -path_delay $side_delay] 0]
      if {$path eq ""} {
        puts $handle "$port $side_delay no_path"
        continue
      }
      set slack [get_property $path slack]
      if {$direction eq "input"} {
        set figure [expr {$side_delay eq "max" ? "setup" : "hold"}]
        set value [expr {$side_delay eq "max" ? $period - 30 - $slack : -$slack - 8}]
      } else {
        set figure [expr {$side_delay eq "max" ? "late" : "early"}]
        set value [expr {$side_delay eq "max" ? $period - 30 - $slack : $slack + 8}]
      }
      puts $handle [format "%s %s %.1f" $port $figure $value]
      report_checks $through [get_ports $port] -path_delay $side_delay -format full_clock_expanded \
        -fields {slew cap} -digits 1 >> $paths_file
    }
  }
}

# Clock arrival at every register clock pin of the routed level, for the integration notes
if {$side eq "block"} {
  set sinks {}
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical] || [get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  dict for {clock values} [clock_figures $sinks] {
    set values [dict get $values $corner]
    puts $handle [format "clock %s %s sinks %d earliest %.1f mean %.1f latest %.1f skew %.1f" $clock $corner \
      [llength [dict get $values sinks]] {*}[lmap key {early mean late skew} {dict get $values $key}]]
  }
}
close $handle
puts [exec cat $report.rpt]
