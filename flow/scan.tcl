# Scan flops: every plain flop becomes its SDFH or SDFL twin, enable on scan_en
source [file join [file dirname [info script]] load.tcl]

load_checkpoint 3_pdn

# Next state of a Liberty ff group, read from the slow-corner file of the base flavour
proc liberty_sequential {cell} {
  set lib [lsearch -inline [kit_liberty $::synth_corner $::base_vt] *SEQ*]
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    error "$cell is not in $lib"
  }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set next_state ""
  set clock ""
  set output ""
  regexp {next_state\s*:\s*"([^"]+)"} $body all next_state
  regexp {clocked_on\s*:\s*"([^"]+)"} $body all clock
  regexp {pin \(QN?\)\s*\{[^\}]*?\sfunction\s*:\s*"([^"]+)"} $body all output
  return [list $next_state $clock $output]
}

proc evaluate {function values} {
  set expression [string map {* && + || ! !} $function]
  dict for {name value} $values {
    set expression [regsub -all "\\m$name\\M" $expression $value]
  }
  return [expr $expression]
}

# The twin with SE low must store what the plain flop stores, and drive it on the same pin
proc check_twin {plain twin} {
  lassign [liberty_sequential $plain] plain_next plain_clock plain_output
  lassign [liberty_sequential $twin] twin_next twin_clock twin_output
  if {$plain_output ne $twin_output || $plain_clock ne $twin_clock} {
    error "$plain drives $plain_output on $plain_clock, $twin drives $twin_output on $twin_clock"
  }
  foreach d {0 1} {
    foreach si {0 1} {
      set plain_state [evaluate $plain_next [dict create D $d]]
      set twin_state [evaluate $twin_next [dict create D $d SE 0 SI $si]]
      if {$plain_state != $twin_state} {
        error "$twin with SE=0 does not store what $plain stores (D=$d)"
      }
    }
    if {[evaluate $twin_next [dict create D $d SE 1 SI 0]] == [evaluate $twin_next [dict create D $d SE 1 SI 1]]} {
      error "$twin with SE=1 ignores SI"
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]

# SI is tied low until the chains are stitched after global placement
set tie_master [[ord::get_db] findMaster $tie_low_cell]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm L] connect $tie_net

set checked {}
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  set twin_name [scan_twin_name $plain]
  if {$twin_name eq ""} {
    continue
  }
  if {$twin_name ni $checked} {
    check_twin $plain $twin_name
    lappend checked $twin_name
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect $tie_net
  incr swapped
}
puts "Scan: $swapped flops swapped, twins checked against Liberty: $checked"

# Nothing without a scan twin may remain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]
      && ![$master isBlock]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}

global_connect
save_checkpoint 4_scan
