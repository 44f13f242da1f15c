# Flat synthesis of one level with Yosys
yosys -import
source [file join [file dirname [info script]] config.tcl]

set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "$root/rtl"}]
set out_dir [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : $build_dir}]
file mkdir $out_dir $build_dir/kit

# Run-time copies of the slow-corner Liberty, unpacked for ABC
set std_libs {}
foreach lib [kit_liberty $synth_corner $base_vt] {
  set copy $build_dir/kit/[file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    if {![file exists $copy]} {
      exec gzip -dc $lib > $copy
    }
  } else {
    set copy $lib
  }
  lappend std_libs $copy
}
set seq_lib [lsearch -inline $std_libs *SEQ*]

foreach lib $std_libs {
  read_liberty -lib $lib
}
# Macros of both levels, since the partition's RTL is parsed at the top too
foreach cell [lsort -unique [concat $macro_cells(rss_port) $macro_cells(rss_top)]] {
  read_liberty -lib [macro_liberty $cell $synth_corner]
}

# Elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --no-implicit-memories --top $level]
foreach module $synth_blackboxes($level) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[lsort [glob $rtl_dir/*.sv]]
hierarchy -check -top $level

# Coarse and fine synthesis, flat, with fast carry chains in place of the stock adder map
synth -top $level -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Registers keep their RTL names
splitnets
yosys rename -wire -move-to-cell t:*DFF*

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Delay mapping at the slow corner
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$base_vt"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $std_libs {
  lappend liberty_args -liberty $lib
}
abc -D $synth_clock_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$base_vt A Y

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Cell counts
proc count_cells {pattern} {
  set text [tee -q -s result.string select -count {*}$pattern]
  regexp {(\d+)} $text all count
  return $count
}
set total [count_cells [list t:*_ASAP7_75t_* t:fake* t:rss_port]]
set buffers [count_cells t:BUF*]
set ties [count_cells t:TIE*]
set flops [count_cells [list t:DFF* t:SDF*]]
set macros [count_cells [list t:fake* t:rss_port]]
tee -q -o $out_dir/1_synth.stat stat {*}$liberty_args
set stat_text [read [set handle [open $out_dir/1_synth.stat]]]
close $handle
regexp {Chip area for [^:]*:\s*([0-9.]+)} $stat_text all chip_area

set handle [open $out_dir/1_synth.cells.rpt w]
puts $handle [format "%-32s %s" level $level]
puts $handle [format "%-32s %d" cells_without_buffers_ties [expr {$total - $buffers - $ties}]]
puts $handle [format "%-32s %d" cells_total $total]
puts $handle [format "%-32s %d" buffers $buffers]
puts $handle [format "%-32s %d" ties $ties]
puts $handle [format "%-32s %d" flops $flops]
puts $handle [format "%-32s %d" macros $macros]
puts $handle [format "%-32s %.1f" std_cell_area_um2 $chip_area]
close $handle
puts [read [set handle [open $out_dir/1_synth.cells.rpt]]]
close $handle
