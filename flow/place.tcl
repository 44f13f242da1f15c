# Placement: global placement, electrical and setup repair at SS, legalization
source [file join [file dirname [info script]] load.tcl]

load_checkpoint 4_scan

# scan_en left free, so that repair sees the shift paths too
set ::scan_en_free 1
load_timing SS
file mkdir $build_dir/reports

# The SI tie is temporary and is not buffered
set_dont_touch [get_nets -quiet scan_in_tie]

global_placement -timing_driven -routability_driven -density $place_density

# A buffer at every port, which at the top stands in the strip south of the partitions
buffer_ports -inputs -outputs

# One tie cell beside each constant input, in place of synthesis' single tie of each kind
foreach tie [list $tie_low_cell/L $tie_high_cell/H] {
  repair_tie_fanout -separation 0.5 $tie
}
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Electrical repair in the base flavour only, SLVT is kept for setup repair
proc repair_electrical {} {
  set_dont_use [flavour_cells $::repair_vt]
  repair_design
  unset_dont_use [flavour_cells $::repair_vt]
  set_dont_use $::dont_use_cells
}
repair_electrical
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# Timing repair trades slew on the scan_en tree for its 1 GHz setup, which only this flow
# times, so slew and load are repaired once more and have the last word
repair_electrical

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports at SS in func
set report $build_dir/reports/5_place
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $report.paths.rpt

proc report_worst {file} {
  set handle [open $file w]
  puts $handle [format "%9s  %-44s %-44s %s" slack_ps endpoint startpoint clock]
  foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
    if {[catch {get_name [get_property $path endpoint_clock]} clock]} {
      set clock -
    }
    puts $handle [format "%9.1f  %-44s %-44s %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] $clock]
  }
  close $handle
}
report_worst $report.worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
set handle [open $report.electrical.rpt]
set violations [regexp -all -inline -line {^\S+.*VIOLATED.*$} [read $handle]]
close $handle
set tie_violations [llength [lsearch -all -regexp $violations {/SI\s|^scan_tie_low/}]]

set handle [open $report.summary.rpt w]
puts $handle [format "%-28s %.1f" wns_ps [sta::worst_slack -max]]
puts $handle [format "%-28s %.1f" tns_ps [sta::total_negative_slack -max]]

# The same with scan_en held low, as sign-off times the functional mode
set_case_analysis 0 [get_ports scan_en]
report_worst $report.worst_func.rpt
puts $handle [format "%-28s %.1f" wns_scan_en_low_ps [sta::worst_slack -max]]
puts $handle [format "%-28s %.1f" tns_scan_en_low_ps [sta::total_negative_slack -max]]
unset_case_analysis [get_ports scan_en]
puts $handle [format "%-28s %d" electrical_violations [expr {[llength $violations] - $tie_violations}]]
puts $handle [format "%-28s %d" electrical_on_scan_tie $tie_violations]
puts $handle [format "%-28s %.1f%%" slvt_share [expr {100 * [flavour_share $repair_vt]}]]
puts $handle [format "%-28s %d" instances [llength [$block getInsts]]]
lassign [area_figures] cell_area macro_area core_area
puts $handle [format "%-28s %.1f" cell_area_um2 $cell_area]
puts $handle [format "%-28s %.1f" macro_area_um2 $macro_area]
puts $handle [format "%-28s %.1f" core_area_um2 $core_area]
puts $handle [format "%-28s %.3f" utilization [expr {($cell_area + $macro_area) / $core_area}]]
close $handle
puts [exec cat $report.summary.rpt]

save_checkpoint 5_place
write_def $build_dir/5_place.def
