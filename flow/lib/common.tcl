proc flow_var {name {default ""}} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set ::flow_design [flow_var FLOW_DESIGN]
set ::flow_out [flow_var FLOW_OUT]
set ::flow_block [flow_var FLOW_BLOCK]
set ::flow_platform [flow_var FLOW_PLATFORM]
set ::flow_scripts [file dirname [file dirname [file normalize [info script]]]]
file mkdir $::flow_out/reports

# Sources a script of the tool that runs the flow, where it has one for this step.
proc run_hook {name} {
    set hooks [flow_var FLOW_HOOKS]
    if {$hooks ne "" && [file exists $hooks/$name.tcl]} {
        uplevel #0 [list source $hooks/$name.tcl]
    }
}

# TECHNOLOGY AND CORNERS
# Setup is repaired at the slow corner and hold at the fast one; the SRAM views serve both. A
# hardened block has a view for each corner (FLOW_SLOW_BLOCK_LIBS, FLOW_FAST_BLOCK_LIBS).
proc load_technology {} {
    read_lef [flow_var FLOW_TECH_LEF]
    foreach lef [concat [flow_var FLOW_CELL_LEFS] [flow_var FLOW_MACRO_LEFS]] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib [concat [flow_var FLOW_SLOW_LIBS] [flow_var FLOW_MACRO_LIBS] [flow_var FLOW_SLOW_BLOCK_LIBS]] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [flow_var FLOW_FAST_LIBS] [flow_var FLOW_MACRO_LIBS] [flow_var FLOW_FAST_BLOCK_LIBS]] {
        read_liberty -corner fast $lib
    }
}

proc read_constraints {} {
    read_sdc [flow_var FLOW_SDC]
    source $::flow_platform/setRC.tcl
    set_dont_use [flow_var FLOW_DONT_USE]
}

# SAVED STAGES
# Each stage keeps its database for the router and a DEF for OpenROAD and sign-off, which
# cannot read the router's database.
proc save_stage {name} {
    write_db $::flow_out/$name.odb
    write_def $::flow_out/$name.def
    write_verilog $::flow_out/$name.v
}

# PARASITICS
# The timer reads extracted parasitics from a SPEF file, for each corner on its own. A design
# that sets extraction_as_signoff is extracted as sign-off extracts it (flow/extract.tcl): its
# layout is written as DEF and read back by OpenROAD in a session of its own. Read from DEF, a
# routed wire is one resistor from end to end, where the router's database splits it into
# pieces of about 50 ohm; on a long clock branch the far load's slew then reads 20 ps more or over.
proc read_extraction {name} {
    if {[info exists ::extraction_as_signoff] && $::extraction_as_signoff} {
        file mkdir $::flow_out/extraction
        set def $::flow_out/extraction/$name.def
        write_def $def
        exec env EXTRACT_DEF=$def EXTRACT_SPEF=$::flow_out/$name.spef \
            openroad -no_splash -no_init -threads 1 -exit $::flow_scripts/extract.tcl \
            > $::flow_out/logs/extract_$name.log 2>@1
        file delete $def
    } else {
        extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
        write_spef $::flow_out/$name.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_out/$name.spef
    }
}

# QUERIES
proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc dbu {microns} {
    return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# Instances whose master is named master and whose name matches pattern, sorted by name.
proc macros_of {master {pattern *}} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} { return $site }
    }
    error "no site $name"
}

proc signal_pin_count {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {SIGNAL CLOCK}} { incr count }
    }
    return $count
}

# Top-level ports whose names start with one of the prefixes.
proc ports_with_prefix {prefixes} {
    set names {}
    foreach term [[block] getBTerms] {
        if {[$term getSigType] ni {SIGNAL CLOCK}} continue
        foreach prefix $prefixes {
            if {[string match $prefix* [$term getName]]} {
                lappend names [$term getName]
                break
            }
        }
    }
    return $names
}

# Snaps a coordinate in microns down to a grid that counts from the die origin.
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Places a macro with its lower left corner at x y (microns) and keeps it there.
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Routing tracks of the layers that run vertically, per micron, from the technology.
proc vertical_tracks_per_um {layers} {
    set tech [[ord::get_db] getTech]
    set total 0.0
    foreach name $layers {
        set layer [$tech findLayer $name]
        set total [expr {$total + 1.0 / [microns [$layer getPitch]]}]
    }
    return $total
}

# Figures that synthesis wrote as name-value lines.
proc read_figures {path} {
    set handle [open $path]
    set figures [dict create]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 2} { dict set figures {*}$line }
    }
    close $handle
    return $figures
}

# REPORTS
proc report_timing_to {name} {
    set path $::flow_out/reports/$name.txt
    set summary [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
    set handle [open $path w]
    puts $handle $summary
    close $handle
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 >> $path
    report_design_area >> $path
    puts "$name: $summary"
}

proc report_hold_to {name} {
    set path $::flow_out/reports/$name.txt
    set summary [format "hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
    set handle [open $path a]
    puts $handle "\n$summary"
    close $handle
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 1 >> $path
    puts "$name: $summary"
}

# The limit is the constraints' clock_path_transition (set_max_transition -clock_path).
proc clock_slew_limit {} {
    if {![info exists ::clock_path_transition]} { error "clock_slew_limit: the constraints set no clock_path_transition" }
    return $::clock_path_transition
}

proc report_clock_slew_to {name} {
    set limit [clock_slew_limit]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        if {$slew > $limit} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set summary [format "clock slew worst %.1f ps at %s, %d pins over %.1f ps" $worst $worst_pin $over $limit]
    set handle [open $::flow_out/reports/$name.txt a]
    puts $handle "\n$summary"
    close $handle
    puts "$name: $summary"
}

# The worst slew at the loads of a net, on the parasitics that are loaded.
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Each load of a clock net that still sees more than the aim from the largest driver gets a
# repeater halfway along from its driver, on a net of its own; the old net's wires go, so that
# both nets are routed again.
proc repeat_clock_loads {buffers aim cell} {
    set repeated 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne [lindex $buffers end]} continue
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            if {[llength $pin] && [get_property $pin slew_max] > $aim} { lappend far [list $iterm $pin] }
        }
        foreach item $far {
            lassign $item iterm pin
            set from [$driver getBBox]
            set to [$iterm getBBox]
            set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]
            set y [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]
            set rule [$net getNonDefaultRule]
            set buffer [insert_buffer -buffer_cell $cell -location [list [microns $x] [microns $y]] \
                -load_pins $pin \
                -buffer_name clkbuf_repeat -net_name clknet_repeat]
            if {![string match *dbInst $buffer]} { set buffer [[block] findInst [get_name $buffer]] }
            set output [[$buffer findITerm Y] getNet]
            $output setSigType CLOCK
            if {$rule ne "NULL"} { $output setNonDefaultRule $rule }
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            puts [format "5_3_eco: %s repeated halfway from %s by %s" [get_full_name $pin] \
                [[$driver getInst] getName] [$buffer getName]]
            incr repeated
        }
    }
    return $repeated
}

# Each tree buffer whose loads see more than the aim moves up the buffer list until they do not.
proc size_clock_drivers {buffers aim} {
    set resized 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} continue
        set position [lsearch -exact $buffers [[$driver getMaster] getName]]
        if {$position < 0} continue
        while {$position < [llength $buffers] - 1 && [worst_load_slew $net] > $aim} {
            incr position
            $driver swapMaster [[ord::get_db] findMaster [lindex $buffers $position]]
            incr resized
        }
    }
    return $resized
}

# RELEASED OUTLINE
# A speed grade keeps the released layout's outline and pins, read from that layout's DEF
# (FLOW_OUTLINE_DEF): the die and the placed origin of each named component in microns, and
# each signal pin's layer and box in the DEF's units.
proc read_released_outline {path} {
    set handle [open $path]
    set outline [dict create components {} pins {}]
    set units 1000.0
    set section ""
    set pin ""
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            UNITS { set units [expr {double([lindex $words 3])}] }
            DIEAREA {
                dict set outline die [lmap index {2 3 6 7} { expr {[lindex $words $index] / $units} }]
            }
            COMPONENTS { set section components }
            PINS { set section pins }
            END {
                if {[lindex $words 1] eq "PINS"} break
                set section ""
            }
        }
        if {$section eq "components" && [lindex $words 0] eq "-"} {
            set at [lsearch -exact $words PLACED]
            if {$at < 0} { set at [lsearch -exact $words FIXED] }
            if {$at >= 0} {
                dict set outline components [lindex $words 1] \
                    [list [expr {[lindex $words $at+2] / $units}] [expr {[lindex $words $at+3] / $units}]]
            }
        } elseif {$section eq "pins"} {
            if {[lindex $words 0] eq "-"} {
                set pin [lindex $words 1]
                set special [expr {[lsearch -exact $words SPECIAL] >= 0}]
            } elseif {[lrange $words 0 1] eq {+ LAYER}} {
                set layer [lindex $words 2]
                set box [lmap index {4 5 8 9} { lindex $words $index }]
            } elseif {[lindex $words 0] eq "+" && [lindex $words 1] in {PLACED FIXED} && !$special} {
                if {[lindex $words end-1] ne "N"} { error "$path: pin $pin is not placed N" }
                lassign $box x0 y0 x1 y1
                set x [lindex $words 3]
                set y [lindex $words 4]
                dict set outline pins $pin [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
        }
    }
    close $handle
    if {![dict exists $outline die]} { error "$path has no DIEAREA" }
    dict set outline units $units
    return $outline
}

# Gives every signal pin the released layout's shape, after place_pins.
proc place_released_pins {outline} {
    set tech [[ord::get_db] getTech]
    set scale [expr {[$tech getDbUnitsPerMicron] / [dict get $outline units]}]
    set count 0
    foreach term [[block] getBTerms] {
        if {[$term getSigType] ni {SIGNAL CLOCK}} continue
        set name [$term getName]
        if {![dict exists $outline pins $name]} { error "the released layout has no pin $name" }
        lassign [dict get $outline pins $name] layer x0 y0 x1 y1
        foreach bpin [$term getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $term]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
            [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}]
        $bpin setPlacementStatus PLACED
        incr count
    }
    if {$count != [dict size [dict get $outline pins]]} {
        error "$count pins placed, the released layout has [dict size [dict get $outline pins]]"
    }
    puts "pins: $count placed as in the released layout"
}
