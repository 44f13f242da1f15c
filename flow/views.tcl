# Views of the routed level: abstract LEF with copies of its netlist, SPEF and constraints, or a timing model of one corner (VIEW)
source [file join [file dirname [info script]] load.tcl]

set view $::env(VIEW)
set out_dir $build_dir/views
file mkdir $out_dir
load_checkpoint 6_final

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  file copy -force $build_dir/6_final.v $out_dir/$level.v
  file copy -force $build_dir/6_final.spef $out_dir/$level.spef
  foreach mode {func shift} {
    file copy -force [sdc_file $mode] $out_dir/$level.$mode.sdc
  }
  exit
}

# One corner per session, and no driving cell on the inputs: write_timing_model would count the
# driver into every arc of the model, and with several corners loaded every view would get the
# slow corner's clock-to-output.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_corner_liberty $view
read_sdc [sdc_file func]
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

read_spef $build_dir/6_final.spef
write_timing_model -library_name ${level}_$view -cell_name $level $out_dir/${level}_$view.lib
