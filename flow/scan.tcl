source [file dirname [info script]]/lib/common.tcl
run_hook session

load_technology
read_db $::flow_out/2_floorplan.odb
read_constraints
source $::flow_block/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc port_net {name} {
    set term [[block] findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $term connect $net
    }
    return $net
}

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
    return $iterm
}

proc join_pin {inst name net} {
    set iterm [pin_of $inst $name]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Tie cells whose constant nobody reads any more go, with their nets.
proc drop_idle_ties {} {
    foreach inst [[block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set loads 0
        set nets {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            lappend nets $net
        }
        if {$loads > 0} continue
        odb::dbInst_destroy $inst
        foreach net $nets { odb::dbNet_destroy $net }
    }
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# SCAN FLOPS
# The kit's scan flops have other pins than the plain ones, so each flop is rebuilt as its twin
# under the same name, on the same nets.
set twins [dict create {*}$scan_twins]
set swapped 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [block] [[ord::get_db] findMaster [dict get $twins $master]] $name]
    foreach {pin net} $nets { join_pin $twin $pin $net }
    incr swapped
}
puts "2_scan: $swapped flops swapped for scan flops"

# TEST ENABLES
# Every scan flop and every clock gate shifts on scan_en, the gates that synthesis inferred too.
set scan_enable [port_net $scan_enable_port]
set scan_masters [lsort -unique [dict values $twins]]
set gates 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $scan_masters} {
        join_pin $inst SE $scan_enable
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        join_pin $inst SE $scan_enable
        incr gates
    }
}
puts "2_scan: $gates clock gates enabled by $scan_enable_port"

drop_idle_ties
global_connect

# FIRST PLACEMENT
# A quick placement without timing gives each flop its neighbourhood for the stitching.
global_placement -density $place_density

# CHAINS
# Each clock's flops are shared out by height into bands of equal count, one band a chain. A
# chain runs east along the upper half of its band and back west along the lower half, so that
# it starts and ends at the west edge beside its ports. Within a half, flops are taken in
# columns 2 um wide, up and down in turn.
#
# A level with its scan ports on the south edge (scan_port_edge south) cuts its bands by width
# instead: x and y trade places below, so its chains run north and back south. A group may name
# the span along the port edge, in um, that its flops lie in.
if {![info exists scan_port_edge]} { set scan_port_edge west }

proc centre {inst} {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$::scan_port_edge eq "south"} { return [list $y $x] }
    return [list $x $y]
}

proc snake {flops eastward} {
    set column_width 2.0
    set columns [dict create]
    foreach entry $flops {
        lassign $entry inst x y
        dict lappend columns [expr {int(floor($x / $column_width))}] $entry
    }
    set order [lsort -integer [dict keys $columns]]
    if {!$eastward} { set order [lreverse $order] }
    set path {}
    set upward 1
    foreach column $order {
        set sorted [lsort -real -index 2 [dict get $columns $column]]
        if {!$upward} { set sorted [lreverse $sorted] }
        lappend path {*}[lmap entry $sorted { lindex $entry 0 }]
        set upward [expr {!$upward}]
    }
    return $path
}

set chained 0
set chain_lines {}
foreach group $scan_chains {
    lassign $group clock first count span
    set flops {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        if {[clock_source [pin_of $inst CLK]] ne $clock} continue
        set entry [list $inst {*}[centre $inst]]
        if {$span ne "" && ([lindex $entry 2] < [lindex $span 0] || [lindex $entry 2] >= [lindex $span 1])} continue
        lappend flops $entry
    }
    set flops [lsort -real -decreasing -index 2 $flops]
    set total [llength $flops]

    # The northernmost band goes to the northernmost pair of ports.
    set ports {}
    for {set index $first} {$index < $first + $count} {incr index} {
        set heights {}
        foreach name [list "$scan_in_port\[$index\]" "$scan_out_port\[$index\]"] {
            set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
            if {$scan_port_edge eq "south"} {
                lappend heights [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        lappend ports [list $index [expr {([lindex $heights 0] + [lindex $heights 1]) / 2}]]
    }
    set ports [lsort -integer -decreasing -index 1 $ports]

    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set band [lsort -real -decreasing -index 2 $band]
        set half [expr {[llength $band] / 2}]
        set path [concat [snake [lrange $band 0 [expr {$half - 1}]] 1] [snake [lrange $band $half end] 0]]

        # A chain that would end on a synchronizer's first stage moves that flop to its start.
        # Several such flops can stand at the end, so each try moves one, at most once each.
        for {set tries 0} {$tries < [llength $path]} {incr tries} {
            set last [[lindex $path end] getName]
            set refused 0
            foreach pattern $scan_end_refused { if {[string match $pattern $last]} { set refused 1 } }
            if {!$refused} break
            set path [linsert [lrange $path 0 end-1] 0 [lindex $path end]]
        }
        if {$tries == [llength $path]} { error "scan: every flop of chain $chain is a synchronizer's first stage" }

        set index [lindex $ports $chain 0]
        set in_port "$scan_in_port\[$index\]"
        set out_port "$scan_out_port\[$index\]"
        set previous [port_net $in_port]
        foreach inst $path {
            join_pin $inst SI $previous
            set previous [[pin_of $inst QN] getNet]
        }

        # The scan output keeps the buffer that drives its port, now fed by the last flop.
        set out_net [port_net $out_port]
        set driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "$out_port is not driven by a buffer"
        }
        set tie_net [[pin_of $driver A] getNet]
        join_pin $driver A $previous
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }

        # SDFH has only QN, so every flop inverts what it shifts.
        set length [llength $path]
        incr chained $length
        lappend chain_lines [list $index "chain $index length $length inverted [expr {$length % 2}] clock $clock scan_in $in_port scan_out $out_port"]
        puts [format "2_scan: chain %d on %s, %d flops" $index $clock $length]
    }
}
file mkdir $::flow_out/scan
set chain_file [open $::flow_out/scan/chains.txt w]
foreach entry [lsort -integer -index 0 $chain_lines] { puts $chain_file [lindex $entry 1] }
close $chain_file
if {$chained != $swapped} { error "scan: $chained of $swapped scan flops are on a chain" }

# LEVEL STEPS
# A level may add steps of its own once the chains stand (scan_level_steps names the scripts).
if {[info exists scan_level_steps]} {
    foreach script $scan_level_steps { source $script }
}

drop_idle_ties
global_connect

save_stage 2_1_scan
