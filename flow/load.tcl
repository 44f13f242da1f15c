# Loading shared by the OpenROAD stages
source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count
set block ""

proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach cell $::level_macros {
    read_lef [macro_lef $cell]
  }
}

proc read_corner_liberty {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach flavour [list $::base_vt $::repair_vt] {
    foreach lib [kit_liberty $corner $flavour] {
      read_liberty $lib
    }
  }
  foreach cell $::level_macros {
    read_liberty [macro_liberty $cell $corner]
  }
}

proc load_checkpoint {name} {
  read_db $::build_dir/$name.odb
  set ::block [ord::get_db_block]
  set ::tech [ord::get_db_tech]
}

proc save_checkpoint {name} {
  write_db $::build_dir/$name.odb
}

proc micron {value} {
  return [ord::microns_to_dbu $value]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Scan twin of a plain flop: DFFHQNxN becomes SDFHxN, DFFLQNxN becomes SDFLxN
proc scan_twin_name {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_\w+)$} $master_name all edge drive suffix]} {
    return SDF$edge$drive$suffix
  }
  return ""
}

# Instances of a master name pattern, in name order
proc instances_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Ports of a name pattern, bus bits in ascending order
proc ports_matching {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

proc signal_ports {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {SIGNAL CLOCK RESET}} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc load_timing {corner} {
  read_corner_liberty $corner
  read_sdc [sdc_file func]
  source $::platform_dir/setRC.tcl
  # the kit's clock wire estimate is 51 ohm/um, the clock layers have far less
  set_wire_rc -clock -layer [lindex $::clock_layers($::level) 0]
  set_dont_use $::dont_use_cells
}

proc flavour_cells {flavour} {
  return [get_lib_cells *_ASAP7_75t_$flavour]
}

# Standard cells by flavour, taps and ties aside
proc flavour_share {flavour} {
  set total 0
  set count 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match TIE* $name]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_$flavour $name]} {
      incr count
    }
  }
  return [expr {$total ? double($count) / $total : 0.0}]
}

# Standard cells with taps, macros, and the core, in um2
proc area_figures {} {
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$::block getCoreArea]
  return [list $cells $macros [expr {[um [$core dx]] * [um [$core dy]]}]]
}
