# Placed design checks for CI: constraints that match, constrained endpoints, legal macros, connected supplies
source [file join [file dirname [info script]] load.tcl]

load_checkpoint 5_place
file mkdir $build_dir/reports
set failures {}
set lines {}

proc result {name ok detail} {
  lappend ::lines [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend ::failures $name
  }
}

# Constraints: each name in the SDC matches an object
set sdc_log $build_dir/reports/check_place.sdc.log
tee -file $sdc_log -quiet {load_timing SS}
set handle [open $sdc_log]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} [read $handle]]
close $handle
result sdc_names [expr {[llength $unmatched] == 0}] "[llength $unmatched] unmatched in [sdc_file func]"
foreach line $unmatched {
  lappend lines "     $line"
}

# Every endpoint constrained, every register clocked
tee -variable setup_text -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set warnings [regexp -all -inline -line {^Warning: .*$} $setup_text]
result check_setup [expr {[llength $warnings] == 0}] [expr {[llength $warnings] ? [join $warnings "; "] : "clean"}]

# Macros: inside the core, on the site grid, apart from each other, in an orientation the LEF allows
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend problems "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend problems "$name is off the site grid"
  }
  if {[$inst getOrient] in {MY R180} && ![[$inst getMaster] getSymmetryY]} {
    lappend problems "$name is mirrored without Y symmetry"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {[$other getName] > $name && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] legal"}]

# Standard cells legal
set placement_ok [expr {![catch {check_placement} message]}]
result placement $placement_ok [expr {$placement_ok ? "legal" : $message}]

# Supplies: every supply pin on its net, macro pins reached by vias, one connected grid per net
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin_layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    set vias 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
            || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] in $pin_layers} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend problems "[$inst getName]/[$mterm getName] has no via to the grid"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "$net: $message"
  }
}
result supplies [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "all connected"}]

# SLVT is for repair only, capped at a share of the cells
set share [flavour_share $repair_vt]
result slvt_share [expr {$share <= $max_slvt_share}] [format "%.1f%% of cells, cap %.0f%%" [expr {100 * $share}] [expr {100 * $max_slvt_share}]]

set handle [open $build_dir/reports/check_place.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures]} {
  puts "check_place: FAIL ($failures)"
  exit 1
}
puts "check_place: PASS"
