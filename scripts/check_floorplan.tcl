proc env_value {name} {
    if {![info exists ::env($name)]} { error "$name is not set" }
    return $::env($name)
}

# RULES
set rules {
    mocoa_tile {
        start_utilization {61.0 63.0}
        max_utilization 72.0
        max_layer M6
        supply_pin_layers {M6}
        edges {left {clk rst_n ld_ cmd_ cfg_ scan_ test_mode} right {drn_}}
    }
    mocoa_fe {
        start_utilization {}
        max_utilization 85.0
        max_layer M7
        supply_pin_layers {M9}
        edges {left {clk rst_n pos_} right {force_} top {ring_} bottom {scan_ test_mode}}
        max_tile_channel 12.0
    }
}
set design [env_value CHECK_DESIGN]
set rule [dict get $rules $design]
set macro_halo 2.0
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

read_lef [env_value FLOW_TECH_LEF]
foreach lef [concat [env_value FLOW_CELL_LEFS] [env_value FLOW_MACRO_LEFS]] { read_lef $lef }
read_def [env_value CHECK_DEF]
set block [[[ord::get_db] getChip] getBlock]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# UTILIZATION
# Cells and macros over the core, as sign-off counts it; the start is the synthesized netlist
# with its scan flops, the placed figure includes taps and repair.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$placed <= [dict get $rule max_utilization]}] \
    [format "placed utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), at most %.1f%%" \
        $placed $cell_area $macro_area $core_area [dict get $rule max_utilization]]

set start_range [dict get $rule start_utilization]
if {[llength $start_range] == 2} {
    set handle [open [env_value CHECK_FIGURES]]
    set figures [dict create]
    foreach line [split [read $handle] "\n"] { if {[llength $line] == 2} { dict set figures {*}$line } }
    close $handle
    set start [expr {100.0 * ([dict get $figures scan_cell_area_um2] + [dict get $figures macro_area_um2]) / $core_area}]
    lassign $start_range low high
    verdict [expr {$start >= $low && $start <= $high}] \
        [format "starting utilization %.1f%% (synthesized cells with scan flops and macros), within %.1f%% to %.1f%%" $start $low $high]
}

# MACROS: ORIENTATION AND KEEP-OUTS
foreach inst $macros {
    set orient [$inst getOrient]
    verdict [expr {$orient in {R0 MX MY R180}}] "[$inst getName] orientation $orient, one of R0, MX, MY and R180"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed ([$inst getPlacementStatus])"
}
set intruders 0
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$intruders < 5} { puts "      [$inst getName] lies within [$macro getName]'s halo" }
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "no cell within $macro_halo um of a macro ($intruders found)"

# PIN SIDES
set die [$block getDieArea]
proc edge_of {box die} {
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    return inside
}
set misplaced 0
set counted 0
set max_level [[$tech findLayer [dict get $rule max_layer]] getRoutingLevel]
set high_pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {edge prefixes} [dict get $rule edges] {
        foreach prefix $prefixes {
            if {[string match $prefix* [$term getName]]} { set expected $edge }
        }
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            incr counted
            set edge [edge_of $box $die]
            if {$edge ne $expected} {
                if {$misplaced < 5} { puts "      [$term getName] is on the $edge edge, not $expected" }
                incr misplaced
            }
            if {[[$box getTechLayer] getRoutingLevel] > $max_level} { incr high_pins }
        }
    }
}
verdict [expr {$counted > 0 && $misplaced == 0}] "$counted pin shapes on their edges ($misplaced misplaced)"
verdict [expr {$high_pins == 0}] "no signal pin above [dict get $rule max_layer] ($high_pins found)"

# ROUTING AND SUPPLY LAYERS
# Wires are read from the DEF text, which names the layer of every routed segment.
set handle [open [env_value CHECK_DEF]]
set text [read $handle]
close $handle
set allowed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set allowed [$layer getName] [$layer getRoutingLevel] }
}
set signal_start [string first "\nNETS " $text]
set special_start [string first "\nSPECIALNETS " $text]
set high_wires 0
set high_supply 0
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} [string range $text $signal_start end]] {
    if {[dict get $allowed $layer] > $max_level} { incr high_wires }
}
set supply_level [[$tech findLayer [lindex [dict get $rule supply_pin_layers] end]] getRoutingLevel]
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} [string range $text $special_start $signal_start]] {
    if {[dict get $allowed $layer] > $supply_level} { incr high_supply }
}
verdict [expr {$high_wires == 0}] "no signal wire above [dict get $rule max_layer] ($high_wires found)"
verdict [expr {$high_supply == 0}] "no supply wire above [lindex [dict get $rule supply_pin_layers] end] ($high_supply found)"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    set layers [lsort -unique $layers]
    verdict [expr {$layers eq [lsort [dict get $rule supply_pin_layers]]}] \
        "$net_name pins on [join $layers ,] (expected [join [dict get $rule supply_pin_layers] ,])"
}

# TILE COLUMN
if {[dict exists $rule max_tile_channel]} {
    set tiles [lsort -index 0 -real -decreasing [lmap inst $macros {
        if {[[$inst getMaster] getName] ne "mocoa_tile"} continue
        list [um [[$inst getBBox] yMin]] $inst
    }]]
    verdict [expr {[llength $tiles] == 4}] "four tiles in the column"
    for {set index 1} {$index < [llength $tiles]} {incr index} {
        set upper [[lindex $tiles [expr {$index - 1}] 1] getBBox]
        set lower [[lindex $tiles $index 1] getBBox]
        set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
        verdict [expr {$channel > 0 && $channel <= [dict get $rule max_tile_channel]
                       && [$upper xMin] == [$lower xMin]}] \
            [format "channel of %.2f um between %s and %s, at most %.1f um, tiles aligned" $channel \
                [[lindex $tiles [expr {$index - 1}] 1] getName] [[lindex $tiles $index 1] getName] \
                [dict get $rule max_tile_channel]]
    }
    # The channels are for wires. Placement leaves them empty, and what repair puts there must
    # stay under a tenth of their area, taps aside.
    set logic 0
    set used 0.0
    set channel_area 0.0
    for {set index 1} {$index < [llength $tiles]} {incr index} {
        set upper [[lindex $tiles [expr {$index - 1}] 1] getBBox]
        set lower [[lindex $tiles $index 1] getBBox]
        set channel_area [expr {$channel_area + [um [$upper getDX]] * [um [expr {[$upper yMin] - [$lower yMax]}]]}]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box yMin] >= [$upper yMin] || [$box yMax] <= [$lower yMax]} continue
            if {[$box xMax] <= [$upper xMin] || [$box xMin] >= [$upper xMax]} continue
            set master [$inst getMaster]
            if {[string match TAPCELL* [$master getName]]} continue
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
            if {![regexp {^(BUF|INV|HB)} [$master getName]]} { incr logic }
        }
    }
    set share [expr {100.0 * $used / $channel_area}]
    verdict [expr {$share <= 10.0}] [format "tile channels %.1f%% filled by repair (%d logic cells), at most 10%%" $share $logic]

    # Each tile's drain pins must face its slow-cache bank.
    foreach entry [lsort -index 1 [lmap pair $tiles { list [lindex $pair 1] [[lindex $pair 1] getName] }]] {
        set tile [lindex $entry 0]
        set low 1e30
        set high -1e30
        foreach iterm [$tile getITerms] {
            if {![string match drn_* [[$iterm getMTerm] getName]]} continue
            foreach geometry [$iterm getGeometries] {
                set box [lindex $geometry 1]
                set low [expr {min($low, [$box yMin])}]
                set high [expr {max($high, [$box yMax])}]
            }
        }
        set index [string range [$tile getName] end end]
        set bank [$block findInst "u_slow_cache.u_cache_ram$index.u_ram"]
        if {$bank eq "NULL" || $low > $high} {
            verdict 0 "[$tile getName] drain pins and cache bank $index found"
            continue
        }
        set keep [$bank getBBox]
        verdict [expr {$low >= [$keep yMin] && $high <= [$keep yMax] && [$keep xMin] > [[$tile getBBox] xMax]}] \
            [format "%s drain pins (y %.1f to %.1f um) face cache bank %d (y %.1f to %.1f um)" [$tile getName] \
                [um $low] [um $high] $index [um [$keep yMin]] [um [$keep yMax]]]
    }
}

puts "floorplan check of $design: $failures failed"
if {$failures} { exit 1 }
