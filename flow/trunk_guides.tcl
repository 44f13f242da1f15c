# Route guides of the clock trunk on the level's clock layers
#
# The global router keeps a clock net on the clock layers only when no register's clock pin is
# on it, and lays some of the rest on M2 to M4 where it finds room there. The detailed router
# follows those guides, so a trunk net between two buffer levels can run along a row on M4
# for 10 um or more. Before each detailed route, every guide of a trunk net that runs along
# more than one gcell below the clock layers moves to the clock layer of its direction, and
# each of its two end gcells gets a stack of via guides between the two layers. Guides inside
# one gcell, which reach the pins, stay where they are.
#
# The trunk is the clock network above its leaf nets, as the trunk-layer check counts it: nets
# from the clock ports through buffers, inverters and clock gates, without those that reach a
# flop, a latch or a memory. A partition's clock pin is no leaf at the top. The trunk-layer check
# takes the trunk from here too.

proc trunk_sink {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] ne "rss_port"}]
  }
  return [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]
}

proc clock_trunk_nets {} {
  set trunk {}
  set ::clock_leaf_nets 0
  set queue {}
  foreach port {clk ring_clk} {
    set bterm [$::block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[trunk_sink $inst]} {
        set leaf 1
      } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$leaf} {
      incr ::clock_leaf_nets
    } else {
      lappend trunk $net
    }
  }
  return $trunk
}

proc guide_rect {x0 y0 x1 y1} {
  set rect [odb::Rect]
  $rect init $x0 $y0 $x1 $y1
  return $rect
}

# Moves the trunk's long guides below the clock layers; returns {nets guides moved_um}
proc lift_trunk_guides {clock_layers} {
  set routing_layers {}
  foreach layer [$::tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers $layer
    }
  }
  set level_of [dict create]
  foreach layer $routing_layers {
    dict set level_of [$layer getName] [$layer getRoutingLevel]
  }
  set lowest [dict get $level_of [lindex $clock_layers 0]]
  foreach name $clock_layers {
    set target([[$::tech findLayer $name] getDirection]) [$::tech findLayer $name]
  }
  if {![info exists target(HORIZONTAL)] || ![info exists target(VERTICAL)]} {
    error "clock layers $clock_layers do not give both directions"
  }

  set nets 0
  set moved 0
  set moved_length 0
  foreach net [clock_trunk_nets] {
    set guides [$net getGuides]
    # the gcell is the narrow side of the net's guides
    set gcell 0
    foreach guide $guides {
      set box [$guide getBox]
      set side [expr {min([$box dx], [$box dy])}]
      if {$gcell == 0 || $side < $gcell} {
        set gcell $side
      }
    }
    set changed 0
    foreach guide $guides {
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      if {[$layer getRoutingLevel] >= $lowest || $via_layer ne $layer} {
        continue
      }
      set box [$guide getBox]
      set direction [$layer getDirection]
      set length [expr {$direction eq "HORIZONTAL" ? [$box dx] : [$box dy]}]
      if {$length <= $gcell} {
        continue
      }
      set new_layer $target($direction)
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$direction eq "HORIZONTAL"} {
        set ends [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
      } else {
        set ends [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
      }
      set is_congested [$guide isCongested]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $new_layer $new_layer [guide_rect $x0 $y0 $x1 $y1] $is_congested
      foreach end $ends {
        set end_rect [guide_rect {*}$end]
        for {set level [$layer getRoutingLevel]} {$level < [$new_layer getRoutingLevel]} {incr level} {
          odb::dbGuide_create $net [$::tech findRoutingLayer $level] [$::tech findRoutingLayer [expr {$level + 1}]] \
            $end_rect $is_congested
        }
      }
      incr moved
      incr moved_length $length
      set changed 1
    }
    incr nets $changed
  }
  return [list $nets $moved [um $moved_length]]
}
