# Abstract of the placed partition: LEF, or a Liberty timing model of one corner (ABSTRACT_VIEW)
source [file join [file dirname [info script]] load.tcl]

set view $::env(ABSTRACT_VIEW)
set out_dir $build_dir/abstract
file mkdir $out_dir
load_checkpoint 5_place

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  exit
}

# One corner per session, and no driving cell on the inputs: write_timing_model would
# count the driver into every arc of the model.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
load_timing $view
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

estimate_parasitics -placement
write_timing_model -library_name ${level}_$view -cell_name $level $out_dir/${level}_$view.lib
