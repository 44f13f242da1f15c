# Power grid
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] north_pins.tcl]

load_checkpoint 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: M1 and M2 rails under M5 and M6 straps. The supply pins are the
# partition's M6 straps and the top's M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins [dict get {rss_port M6 rss_top M9} $level]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Runs pdngen with every grid layer closed over the given rectangles, so that a pass adds
# straps and vias only outside them
proc pdngen_outside {closed} {
  set blockages {}
  foreach name {M2 M3 M4 M5 M6 M7 M8} {
    foreach rect $closed {
      lappend blockages [odb::dbObstruction_create $::block [$::tech findLayer $name] {*}$rect]
    }
  }
  suppress_message PDN 110
  pdngen
  unsuppress_message PDN 110
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# Top mesh on M8 and M9. Outside the partitions it reaches the M5 straps by stacked vias, which
# leaves M7 free for signals there. Cuts at 0.08 um pitch on V5 to V7 and 0.114 um on V8 keep the
# via spacing of the rule deck, which pdngen's default arrays break.
if {$level eq "rss_top"} {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 5
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# SRAMs: their M4 supply pins take vias from the M5 straps that cross them. At the top each
# macro has M5 straps of its own at a fifth of the core pitch, joined to the M6 straps and the
# M8 mesh, so that the 6 um context store is crossed by six straps of each net and not by one.
# This grid clears the core's M5 straps from each macro and its halo, and its offset keeps every
# strap clear of the pin ends. The straps stay 0.12 um wide: at 0.216 um pdngen makes vias of
# three cut columns, whose 192 nm M7 and 96 nm M4 widths break M7.W.3 and M4.W.3 of the deck.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells $macro_cells($level) -halo [lrepeat 4 $macro_keepout]
add_pdn_connect -grid memories -layers {M4 M5}
if {$level eq "rss_top"} {
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.172
  add_pdn_connect -grid memories -layers {M5 M6}
  add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.08 -max_rows 5
}

# Partitions at the top: M7 straps over each one join its M6 supply pins to the M8 mesh.
# M6 to M7 and M7 to M8 cuts at 0.08 um pitch keep the 45 nm via spacing of the rule deck.
if {$level eq "rss_top"} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rss_port
  add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08
  add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.08
}

# The strip under the partitions gets no core M5 straps. Each partition's south pins are reached
# only on M5 from straight below, so a strap under a pin column shorts that signal, and the gaps
# between the columns are too narrow for a core strap.
# Above each partition the core's M5 straps stop at its halo. Ended at the partition's edge,
# a strap stood 0.19 um above any north pin in its column, with no room to leave the pin: the
# top's detailed route then kept 18 to 24 M5 spacing violations at such pins and never ended.
set strip_blockages {}
if {$level eq "rss_top"} {
  set m5 [$tech findLayer M5]
  set halo [micron $macro_keepout]
  foreach inst [instances_of rss_port] {
    set box [$inst getBBox]
    lappend strip_blockages [odb::dbObstruction_create $block $m5 \
      [expr {[$box xMin] - $halo}] [[$block getDieArea] yMin] [expr {[$box xMax] + $halo}] [$box yMin]]
    lappend strip_blockages [odb::dbObstruction_create $block $m5 \
      [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

pdngen

foreach blockage $strip_blockages {
  odb::dbObstruction_destroy $blockage
}

# Strip stubs: a second pass puts M5 stubs of the minimum width on free tracks between the south
# pin columns, VSS and VDD in turn every 2.7 um, and joins them to the strip's rails and to the
# M6 straps that run along it. A free track has a track on each side between it and the nearest
# column. Without the stubs the rails are fed only from the channels, 88 um apart.
if {$level eq "rss_top"} {
  set track_pitch [lindex [[$block findTrackGrid $m5] getGridPatternX 0] 2]
  set stub_step [micron 2.7]
  set stubs {}
  foreach inst [instances_of rss_port] {
    set columns {}
    foreach iterm [$inst getITerms] {
      set shapes [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
      set box [$iterm getBBox]
      if {[$box yMin] == [[$inst getBBox] yMin] && [[[lindex $shapes 0] getTechLayer] getName] eq "M5"} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    set columns [lsort -integer $columns]

    set free {}
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
      set x [expr {$left + 2 * $track_pitch}]
      if {$right - $x >= 2 * $track_pitch} {
        lappend free $x
      }
    }

    set target [expr {[lindex $columns 0] + $stub_step / 2}]
    set index 0
    while {$target < [lindex $columns end]} {
      set nearest [lindex $free 0]
      foreach x $free {
        if {abs($x - $target) < abs($nearest - $target)} {
          set nearest $x
        }
      }
      lappend stubs [lindex {VSS VDD} [expr {$index % 2}]] $nearest
      incr index
      set target [expr {$target + $stub_step}]
    }
  }

  # M7 straps of each partition, to be carried down over its strip
  set m7 [$tech findLayer M7]
  set drops {}
  foreach inst [instances_of rss_port] {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
      foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
          if {![$shape isVia] && [$shape getTechLayer] eq $m7 && [$shape xMin] >= [$box xMin]
              && [$shape xMax] <= [$box xMax] && [$shape yMin] < [$box yMin] + [micron 5.4]} {
            lappend drops $net [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] $wire
          }
        }
      }
    }
  }

  pdngen -reset
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name strip -voltage_domains CORE
  set core [$block getCoreArea]
  foreach {net x} $stubs {
    add_pdn_stripe -grid strip -layer M5 -width 0.024 -pitch [um [$core dx]] -number_of_straps 1 \
      -offset [um [expr {$x - [$core xMin]}]] -nets $net -extend_to_boundary
  }
  foreach {net x bottom wire} $drops {
    if {$net eq "VSS"} {
      add_pdn_stripe -grid strip -layer M7 -width 0.544 -pitch [um [$core dx]] -number_of_straps 1 \
        -offset [um [expr {$x - [$core xMin]}]] -nets $net -extend_to_boundary
    }
  }
  add_pdn_connect -grid strip -layers {M2 M5}
  add_pdn_connect -grid strip -layers {M5 M6}
  add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch 0.08
  add_pdn_connect -grid strip -layers {M7 M8} -cut_pitch 0.08

  # This pass sees the whole grid again and would add vias wherever the first pass left none,
  # so every layer is closed to it outside the strips. The stubs stay 0.24 um or more below the
  # partitions and reach 0.1 um below the core, so that the bottom rail keeps its vias. The
  # pass also reports each of the first pass's stacked vias that it cannot double (PDN-0110),
  # and those reports are left out.
  set die [$block getDieArea]
  set strip_top [expr {[[[lindex [instances_of rss_port] 0] getBBox] yMin] - [micron 0.24]}]
  set closed [list \
    [list [$die xMin] $strip_top [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] [expr {[$core yMin] - [micron 0.1]}]]]
  set x [$die xMin]
  foreach inst [instances_of rss_port] {
    lappend closed [list $x [$die yMin] [[$inst getBBox] xMin] $strip_top]
    set x [[$inst getBBox] xMax]
  }
  lappend closed [list $x [$die yMin] [$die xMax] $strip_top]
  pdngen_outside $closed

  # pdngen drops a VDD piece, since its one new via would be the M6 one, so each VDD strap is
  # carried down by hand to the strip's M6 VDD strap with the VSS drops' own M6 to M7 via
  set m6 [$tech findLayer M6]
  set strip_rail ""
  set drop_via ""
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape yMax] >= $strip_top} {
          continue
        }
        if {$net eq "VDD" && ![$shape isVia] && [$shape getTechLayer] eq $m6 && [$shape getDX] > [$core dx] / 2} {
          set strip_rail $shape
        }
        if {$net eq "VSS" && [$shape isVia] && [$shape getBlockVia] ne "NULL"
            && [[$shape getBlockVia] getBottomLayer] eq $m6 && [$shape getDX] == [micron 0.544]} {
          set drop_via [$shape getBlockVia]
        }
      }
    }
  }
  set half_width [micron 0.272]
  foreach {net x bottom wire} $drops {
    if {$net eq "VDD"} {
      odb::dbSBox_create $wire $m7 [expr {$x - $half_width}] [$strip_rail yMin] [expr {$x + $half_width}] $bottom STRIPE
      odb::dbSBox_create $wire $drop_via $x [expr {([$strip_rail yMin] + [$strip_rail yMax]) / 2}] STRIPE
    }
  }

  # pdngen leaves the M3 of each stub's stacked via at 18 x 34 nm, below the 666 nm2 minimum
  # area of the technology LEF, so each gets an M3 patch of 18 x 38 nm
  set m3 [$tech findLayer M3]
  set half_width [micron 0.009]
  set half_length [micron 0.019]
  set patches 0
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] && [$box getTechVia] ne "NULL" && [[$box getTechVia] getName] eq "VIA34"
            && [$box yMax] < $strip_top} {
          lassign [$box getViaXY] x y
          odb::dbSBox_create $wire $m3 [expr {$x - $half_width}] [expr {$y - $half_length}] \
            [expr {$x + $half_width}] [expr {$y + $half_length}] STRIPE
          incr patches
        }
      }
    }
  }
  # Halo edges: the core straps stop at every macro halo, and where a halo cuts the VDD strap of
  # a pair the rails run on for up to 5.4 um with no feed, which left clock leaf buffers at the
  # west edge of bank 2's slot macro 1.58% down. A third pass puts a pair of core straps at the
  # half pitch outside each side of every macro halo, with the core's stacks to the M8 mesh.
  # Every layer is closed to it outside those columns and inside every halo.
  set pitch [micron 5.4]
  set first [expr {[$core xMin] + [micron 3.0]}]
  set half_width [micron 0.06]
  set pair [micron 0.192]
  set margin [micron 0.2]
  set edge_straps {}
  set windows {}
  set halos {}
  foreach cell $macro_cells($level) {
    foreach inst [instances_of $cell] {
      set box [$inst getBBox]
      set low [expr {max([$box yMin] - $halo, [$core yMin])}]
      set high [expr {min([$box yMax] + $halo, [$core yMax])}]
      lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      set west [expr {[$box xMin] - $halo - $pair - $half_width}]
      set east [expr {[$box xMax] + $halo + $half_width}]
      foreach x [list \
          [expr {$first + int(floor(double($west - $first) / $pitch)) * $pitch}] \
          [expr {$first + int(ceil(double($east - $first) / $pitch)) * $pitch}]] {
        if {$x - $half_width < [$core xMin] || $x + $pair + $half_width > [$core xMax]} {
          continue
        }
        lappend edge_straps $x
        lappend windows [list [expr {$x - $half_width - $margin}] $low \
          [expr {$x + $pair + $half_width + $margin}] $high]
      }
    }
  }

  pdngen -reset
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name edges -voltage_domains CORE
  foreach x $edge_straps {
    add_pdn_stripe -grid edges -layer M5 -width 0.12 -spacing 0.072 -pitch [um [$core dx]] \
      -number_of_straps 1 -offset [um [expr {$x - [$core xMin]}]] -extend_to_boundary
  }
  add_pdn_connect -grid edges -layers {M2 M5}
  add_pdn_connect -grid edges -layers {M5 M6}
  add_pdn_connect -grid edges -layers {M5 M8} -cut_pitch 0.08 -max_rows 5

  # closed area: the die less the columns, by vertical slabs, and every halo
  set xs [list [$die xMin] [$die xMax]]
  foreach rect $windows {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -integer -unique $xs]
  set closed $halos
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rect $windows {
      if {[lindex $rect 0] <= $left && [lindex $rect 2] >= $right} {
        lappend spans [list [lindex $rect 1] [lindex $rect 3]]
      }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $y} {
        lappend closed [list $left $y $right [lindex $span 0]]
      }
      set y [expr {max($y, [lindex $span 1])}]
    }
    if {$y < [$die yMax]} {
      lappend closed [list $left $y $right [$die yMax]]
    }
  }
  pdngen_outside $closed
  puts "Halo edge strap pairs: [llength $edge_straps]"

  puts "Strip stubs: [expr {[llength $stubs] / 2}], M7 drops: [expr {[llength $drops] / 4}], M3 patches: $patches"
}

if {$level eq "rss_top"} {
  check_north_pins $macro_keepout
}

# Every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_checkpoint 3_pdn
