# Room above the partitions' north pins at the top: no supply wire on M5 within the halo above a
# north signal pin, counted at one M5 pitch on each side of the pin. A core strap that ended at
# the partition's edge stood 0.19 um above the pins in its column, and the detailed route could
# not leave them.
proc check_north_pins {halo_um} {
  set m5 [$::tech findLayer M5]
  set halo [micron $halo_um]
  set clear [micron 0.048]
  set blocked {}
  set north_pins 0
  foreach inst [instances_of rss_port] {
    set top [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
      set pin [$iterm getBBox]
      if {[$pin yMax] != $top || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr north_pins
      foreach net {VDD VSS} {
        foreach wire [[$::block findNet $net] getSWires] {
          foreach shape [$wire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m5 && [$shape yMin] < $top + $halo
                && [$shape yMax] > $top && [$shape xMin] < [$pin xMax] + $clear
                && [$shape xMax] > [$pin xMin] - $clear} {
              lappend blocked [$inst getName]/[[$iterm getMTerm] getName]
            }
          }
        }
      }
    }
  }
  puts "North pins of the partitions: $north_pins, with M5 supply within the halo: [llength $blocked]"
  if {!$north_pins} {
    error "no north pins found on the partitions"
  }
  if {[llength $blocked]} {
    error "M5 supply within $halo_um um above [llength $blocked] north pins: [lrange $blocked 0 9]"
  }
}
