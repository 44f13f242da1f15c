# Final database, DEF and netlist, then extraction to one SPEF for both corners
source [file join [file dirname [info script]] backend.tcl]

load_checkpoint 6_2_route
global_connect

# An output register is named after its port bit, escaped (desc_data\[22\] beside the port net
# desc_data[22]). SPEF readers then take the net's nodes for pins of the register and leave the
# net without parasitics, so the register takes a suffix.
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
puts "final: $renamed registers renamed apart from their ports"

# Written before extraction, which drops the router's patches
save_checkpoint 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v

# The kit has one set of extraction rules, so both corners read the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
