# Long-life timing set-up, derived from the installed ASAP7 kit (tclsh flow/longlife.tcl [folder])

proc fail {message} {
    puts stderr "longlife: $message"
    exit 1
}

if {![info exists env(FLOW_HOME)]} { fail "FLOW_HOME is not set, so the ASAP7 kit cannot be found" }
set platform [file join $env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set out [expr {$argc ? [lindex $argv 0] : "build/setup"}]

# We read every Liberty file through zcat and grep, since most of the kit's are compressed
# and only the header and the transition limits matter here.
proc liberty_figures {path} {
    set pattern {^\s*(library ?\(|time_unit|capacitive_load_unit|nom_voltage|nom_temperature|(default_)?max_transition|.*ocv)}
    set figures [dict create path $path transitions {} ocv 0]
    foreach line [split [exec zcat -f $path | grep -i -E $pattern] "\n"] {
        if {[regexp {library ?\((\S+)\)} $line -> name]} {
            dict set figures name $name
        } elseif {[regexp {time_unit : "1(\w+)"} $line -> unit]} {
            dict set figures time $unit
        } elseif {[regexp {capacitive_load_unit ?\(1,(\w+)\)} $line -> unit]} {
            dict set figures cap [string tolower $unit]
        } elseif {[regexp {nom_voltage : ([0-9.]+)} $line -> value]} {
            dict set figures voltage $value
        } elseif {[regexp {nom_temperature : ([-0-9.]+)} $line -> value]} {
            dict set figures temperature $value
        } elseif {[regexp {max_transition : ([0-9.]+)} $line -> value]} {
            dict lappend figures transitions $value
        } elseif {[regexp -nocase {ocv} $line]} {
            dict incr figures ocv
        }
    }
    foreach key {name time cap voltage temperature} {
        if {![dict exists $figures $key]} { fail "$path has no $key in its header" }
    }
    return $figures
}

# Smallest transition limit of a library, in ps.
proc tightest_transition_ps {figures} {
    set scale [dict get {ps 1.0 ns 1000.0} [dict get $figures time]]
    set least {}
    foreach value [dict get $figures transitions] {
        set value [expr {$value * $scale}]
        if {$least eq "" || $value < $least} { set least $value }
    }
    return $least
}

# Cell libraries
set corners {SS TT FF}
set threshold_flavours {LVT SLVT}
set families {AO INVBUF OA SEQ SIMPLE}
set kit_transition_ps {}
set kit_transition_source {}
set pvt {}
foreach corner $corners {
    foreach flavour $threshold_flavours {
        set files {}
        foreach family $families {
            set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*]
            if {[llength $found] != 1} { fail "expected one $family $flavour $corner library in $lib_dir, found [llength $found]" }
            set figures [liberty_figures [lindex $found 0]]
            if {[dict get $figures time] ne "ps" || [dict get $figures cap] ne "ff"} {
                fail "[dict get $figures name] is not in ps and fF, which the constraints are written in"
            }
            if {[dict get $figures ocv]} { fail "[dict get $figures name] carries OCV data, which the flat derates below do not combine with" }
            set point [list [dict get $figures voltage] [dict get $figures temperature]]
            if {[dict exists $pvt $corner] && [dict get $pvt $corner] ne $point} {
                fail "[dict get $figures name] is at $point, other $corner libraries at [dict get $pvt $corner]"
            }
            dict set pvt $corner $point
            set least [tightest_transition_ps $figures]
            if {$kit_transition_ps eq "" || $least < $kit_transition_ps} {
                set kit_transition_ps $least
                set kit_transition_source [file tail [lindex $found 0]]
            }
            lappend files [lindex $found 0]
        }
        set liberty($flavour,$corner) $files
    }
    set liberty($corner) [concat $liberty(LVT,$corner) $liberty(SLVT,$corner)]
}

# The core clock is specified at SS, 0.63 V and 100 C, so the slow libraries must be exactly that.
lassign [dict get $pvt SS] volts degrees
if {$volts != 0.63 || $degrees != 100} { fail "the SS libraries are characterised at $volts V and $degrees C, not 0.63 V and 100 C" }

# Macro libraries
set macros {fakeram7_256x32 fakeregfile_128x64 fakeram_256x128 fakeregfile_32x46}
set macro_liberty {}
set macro_lef {}
foreach macro $macros {
    set views [glob -nocomplain -directory $lib_dir ${macro}.lib ${macro}_*.lib*]
    if {$views ne [list [file join $lib_dir $macro.lib]]} { fail "$macro should have exactly one Liberty view, found: $views" }
    set figures [liberty_figures [lindex $views 0]]
    if {[dict get $figures name] ne $macro} { fail "[lindex $views 0] holds library [dict get $figures name]" }
    if {[dict get $figures ocv]} { fail "$macro carries OCV data" }
    set least [tightest_transition_ps $figures]
    if {$least < $kit_transition_ps} {
        set kit_transition_ps $least
        set kit_transition_source [file tail [lindex $views 0]]
    }
    dict set macro_pvt $macro [list [dict get $figures voltage] [dict get $figures temperature]]
    lappend macro_liberty [lindex $views 0]
    set lef [file join $platform lef $macro.lef]
    if {![file exists $lef]} { fail "$macro has no LEF at $lef" }
    lappend macro_lef $lef
}

# Derates
# Each macro ships one typical view, as checked above, so it takes the doubled OCV. The 4%
# aging derate is late only. It slows cells, so it tightens setup on the data path and hold
# on the capture clock alike.
set ocv_percent 5
set typical_ocv_percent 10
set aging_percent 4
set net_percent 5
set derate(cell_late) [format %.2f [expr {1.0 + ($ocv_percent + $aging_percent) / 100.0}]]
set derate(cell_early) [format %.2f [expr {1.0 - $ocv_percent / 100.0}]]
set derate(macro_late) [format %.2f [expr {1.0 + ($typical_ocv_percent + $aging_percent) / 100.0}]]
set derate(macro_early) [format %.2f [expr {1.0 - $typical_ocv_percent / 100.0}]]
set derate(net_late) [format %.2f [expr {1.0 + $net_percent / 100.0}]]
set derate(net_early) [format %.2f [expr {1.0 - $net_percent / 100.0}]]
foreach kind {cell macro net} {
    if {$derate(${kind}_late) < 1.05 || $derate(${kind}_early) > 0.95} { fail "$kind derates are looser than 5% OCV" }
}

# Maximum transition
# The kit allows 320 ps on cells and 227 ps at the macro pins, so the long-life limits
# bind. A tighter kit limit would be kept as it is.
set requested_clock_ps 45
set requested_data_ps 90
set clock_transition_ps [expr {min($requested_clock_ps, $kit_transition_ps)}]
set data_transition_ps [expr {min($requested_data_ps, $kit_transition_ps)}]

# Routing layers
set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set handle [open $tech_lef]
set routing_layers {}
set layer ""
while {[gets $handle line] >= 0} {
    if {[regexp {^LAYER (\w+)} $line -> layer]} {
        set routing 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE ROUTING} $line]} {
        set routing 1
    } elseif {$layer ne "" && $routing && [regexp {^\s*DIRECTION (\w+)} $line -> direction]} {
        lappend routing_layers $layer
        set layer_direction($layer) $direction
    } elseif {[regexp "^END $layer\$" $line]} {
        set layer ""
    }
}
close $handle
set handle [open [file join $platform config.mk]]
set config [read $handle]
close $handle
if {![regexp -line {^export MAX_ROUTING_LAYER\s*\?=\s*(\w+)} $config -> kit_top_layer]} { fail "no MAX_ROUTING_LAYER in the platform's config.mk" }

# Clock-layer rule
# Nets above the last clock buffer level run on a horizontal and a vertical layer at or
# below the level's top routing layer.
set top_layer(rss_port) M6
set top_layer(rss_top) M7
set clock_layers(rss_port) {M5 M6}
set clock_layers(rss_top) {M6 M7}
set clock_layer_share 0.90
foreach level {rss_port rss_top} {
    set highest [lsearch $routing_layers $top_layer($level)]
    if {$highest < 0 || $highest > [lsearch $routing_layers $kit_top_layer]} {
        fail "$level routes up to $top_layer($level), beyond the kit's $kit_top_layer"
    }
    set directions {}
    foreach layer $clock_layers($level) {
        set index [lsearch $routing_layers $layer]
        if {$index < 0 || $index > $highest} { fail "$level clock layer $layer is not a routing layer at or below $top_layer($level)" }
        lappend directions $layer_direction($layer)
    }
    if {[lsort $directions] ne {HORIZONTAL VERTICAL}} { fail "$level clock layers $clock_layers($level) do not give both directions" }
}

# Physical views
set cell_lef {}
set cell_gds {}
foreach tag {L SL} {
    lappend cell_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    lappend cell_gds [file join $platform gds asap7sc7p5t_28_${tag}_220121a.gds]
}
foreach path [concat $tech_lef $cell_lef $cell_gds] {
    if {![file exists $path]} { fail "missing kit file $path" }
}

# Tcl set-up
file mkdir $out
set handle [open [file join $out longlife.tcl] w]
puts $handle "# Long-life set-up written by flow/longlife.tcl from $platform"
puts $handle "namespace eval ::longlife {}"
puts $handle ""
puts $handle "# views"
puts $handle [list set ::longlife::platform $platform]
puts $handle [list set ::longlife::tech_lef $tech_lef]
puts $handle [list set ::longlife::cell_lef $cell_lef]
puts $handle [list set ::longlife::macro_lef $macro_lef]
puts $handle [list set ::longlife::cell_gds $cell_gds]
puts $handle ""
puts $handle "# Liberty by corner, cells only; the typical macro views serve every corner"
foreach corner $corners {
    puts $handle "# $corner at [lindex [dict get $pvt $corner] 0] V, [lindex [dict get $pvt $corner] 1] C"
    puts $handle [list set ::longlife::liberty($corner) $liberty($corner)]
    foreach flavour $threshold_flavours {
        puts $handle [list set ::longlife::liberty($flavour,$corner) $liberty($flavour,$corner)]
    }
}
puts $handle [list set ::longlife::macro_liberty $macro_liberty]
puts $handle [list set ::longlife::typical_only $macros]
puts $handle ""
puts $handle "# derates: $ocv_percent% OCV on cells, $typical_ocv_percent% on typical-only macros, $net_percent% on nets, $aging_percent% aging late"
foreach key [lsort [array names derate]] {
    puts $handle [list set ::longlife::derate($key) $derate($key)]
}
puts $handle ""
puts $handle "# maximum transition in ps; the kit's tightest is [format %g $kit_transition_ps] ps ($kit_transition_source)"
puts $handle [list set ::longlife::max_transition_clock $clock_transition_ps]
puts $handle [list set ::longlife::max_transition_data $data_transition_ps]
puts $handle ""
puts $handle "# routing and the clock-layer rule"
foreach level {rss_port rss_top} {
    puts $handle [list set ::longlife::top_layer($level) $top_layer($level)]
    puts $handle [list set ::longlife::clock_layers($level) $clock_layers($level)]
}
puts $handle [list set ::longlife::clock_layer_share $clock_layer_share]
close $handle

# Make set-up
set handle [open [file join $out longlife.mk] w]
puts $handle "# Long-life set-up written by flow/longlife.tcl from $platform"
puts $handle "LONGLIFE_TECH_LEF := $tech_lef"
puts $handle "LONGLIFE_CELL_LEF := $cell_lef"
puts $handle "LONGLIFE_MACRO_LEF := $macro_lef"
puts $handle "LONGLIFE_CELL_GDS := $cell_gds"
foreach corner $corners {
    puts $handle "LONGLIFE_LIB_$corner := $liberty($corner)"
    foreach flavour $threshold_flavours {
        puts $handle "LONGLIFE_LIB_${flavour}_$corner := $liberty($flavour,$corner)"
    }
}
puts $handle "LONGLIFE_MACRO_LIB := $macro_liberty"
foreach level {rss_port rss_top} {
    puts $handle "LONGLIFE_TOP_LAYER_$level := $top_layer($level)"
    puts $handle "LONGLIFE_CLOCK_LAYERS_$level := $clock_layers($level)"
}
close $handle

# Summary
puts "longlife: set-up written to $out"
foreach corner $corners {
    puts [format "  %-3s %s V %s C, %d cell libraries" $corner {*}[dict get $pvt $corner] [llength $liberty($corner)]]
}
dict for {macro point} $macro_pvt {
    puts [format "  %-20s typical only, %s V %s C" $macro {*}$point]
}
puts "  derates late/early: cells $derate(cell_late)/$derate(cell_early), macros $derate(macro_late)/$derate(macro_early), nets $derate(net_late)/$derate(net_early)"
puts "  maximum transition: clock $clock_transition_ps ps, data $data_transition_ps ps (kit [format %g $kit_transition_ps] ps, $kit_transition_source)"
foreach level {rss_port rss_top} {
    puts "  $level: signals up to $top_layer($level), clock trunks on $clock_layers($level) for [expr {round($clock_layer_share * 100)}]% of their length"
}
