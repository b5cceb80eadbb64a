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

proc centre {inst {edge ""}} {
    if {$edge eq ""} { set edge $::scan_port_edge }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$edge eq "south"} { return [list $y $x] }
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

proc out_and_back {band} {
    set band [lsort -real -decreasing -index 2 $band]
    set half [expr {[llength $band] / 2}]
    return [concat [snake [lrange $band 0 [expr {$half - 1}]] 1] [snake [lrange $band $half end] 0]]
}

# Hangs a path of flops on a net and returns the net of its last flop.
proc link_path {net path} {
    foreach inst $path {
        join_pin $inst SI $net
        set net [[pin_of $inst QN] getNet]
    }
    return $net
}

proc box_centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set group_flops {}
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
    lappend group_flops $flops
}

set chained 0
set chain_lines {}

# SEGMENTS BEHIND BLOCK CHAINS
# A level can put a segment of its own flops behind chains of a hardened block
# (scan_segment_chains names the chains, scan_block_chains the block's chain file), so that the
# flops of that clock spread evenly over the block's chains and the level's own. Each group above
# keeps a share per chain and gives the rest of its flops to the segments. The block nearest its
# ports is served first. It takes the free flops on the side of its scan pins first, nearest the
# pins, and then those beyond the block column that lie level with it, from the channel nearest
# its pins outward. A segment with flops beyond the column crosses it twice, out and back.
if {[info exists scan_segment_chains]} {
    set block_chains [dict create]
    set handle [open $scan_block_chains]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] < 12} continue
        set fields [dict create {*}[lrange $line 0 11]]
        regexp {\[(\d+)\]} [dict get $fields scan_in] -> bit
        dict set block_chains $bit [list [dict get $fields length] [dict get $fields inverted] [dict get $fields clock]]
    }
    close $handle

    set segments {}
    foreach index $scan_segment_chains {
        set pin ""
        foreach iterm [[port_net "$scan_in_port\[$index\]"] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
        }
        if {$pin eq ""} { error "scan: $scan_in_port\[$index\] reaches no block pin" }
        regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> bit
        if {![dict exists $block_chains $bit]} { error "scan: $scan_block_chains has no chain $bit" }
        lappend segments [list $index $pin {*}[dict get $block_chains $bit]]
    }
    set clock [lindex $segments 0 4]
    if {[llength [lsort -unique [lmap segment $segments { lindex $segment 4 }]]] != 1} {
        error "scan: the block chains of scan_segment_chains run on more than one clock"
    }

    # Shares
    set total 0
    set chain_count [llength $segments]
    foreach segment $segments { incr total [lindex $segment 2] }
    foreach group $scan_chains flops $group_flops {
        if {[lindex $group 0] ne $clock} continue
        incr total [llength $flops]
        incr chain_count [lindex $group 2]
    }
    set share [expr {$total / $chain_count}]
    set extra [expr {$total % $chain_count}]
    set wanted [dict create]
    foreach segment $segments {
        set length [expr {$share + ([dict size $wanted] < $extra) - [lindex $segment 2]}]
        if {$length < 0} { error "scan: chain [lindex $segment 0] is longer than the share of $share flops" }
        dict set wanted [lindex $segment 0] $length
    }
    set surplus [expr {max(0, $extra - [llength $segments])}]
    set budgets {}
    foreach group $scan_chains flops $group_flops {
        lassign $group group_clock first count
        if {$group_clock ne $clock} {
            lappend budgets 0
            continue
        }
        set budget [expr {[llength $flops] - $count * $share - $surplus}]
        if {$budget < 0} { error "scan: chains $first to [expr {$first + $count - 1}] have fewer flops than their share" }
        lappend budgets $budget
        set surplus 0
    }
    puts [format "2_scan: %d flops on %d chains of %s, %d or %d a chain" $total $chain_count $clock $share [expr {$share + 1}]]

    # Block column and its channels
    set block_master [[[[lindex $segments 0 1] getInst] getMaster] getName]
    set column {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} continue
        set box [$inst getBBox]
        lappend column [list [microns [$box yMin]] [microns [$box yMax]] [microns [$box xMin]] [microns [$box xMax]]]
    }
    set column [lsort -real -index 0 $column]
    set channels {}
    foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
        lappend channels [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
    }
    if {![llength $channels]} { error "scan: no channel between the instances of $block_master" }
    set column_west [tcl::mathfunc::min {*}[lmap box $column { lindex $box 2 }]]
    set column_east [tcl::mathfunc::max {*}[lmap box $column { lindex $box 3 }]]
    set die [[block] getDieArea]
    set beyond [microns [expr {[$die xMax] - [$die xMin] + [$die yMax] - [$die yMin]}]]

    set candidates {}
    set group 0
    foreach flops $group_flops budget $budgets {
        if {$budget > 0} {
            foreach entry $flops {
                set inst [lindex $entry 0]
                lappend candidates [list $inst {*}[centre $inst west] $group]
            }
        }
        incr group
    }

    # Blocks, nearest their ports first
    set by_block [dict create]
    foreach segment $segments {
        lassign $segment index pin
        dict lappend by_block [$pin getInst] $segment
    }
    set blocks {}
    dict for {inst members} $by_block {
        lassign [lindex $members 0] index pin
        lassign [box_centre [$pin getBBox]] pin_x pin_y
        set port_box [[lindex [[[block] findBTerm "$scan_in_port\[$index\]"] getBPins] 0] getBBox]
        lassign [box_centre $port_box] port_x port_y
        lappend blocks [list $inst [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]]
    }

    set taken [dict create]
    set crossing 0
    set tails 0
    foreach item [lsort -real -index 1 $blocks] {
        set inst [lindex $item 0]
        set members [dict get $by_block $inst]
        lassign [box_centre [[lindex $members 0 1] getBBox]] pin_x pin_y
        set pins_west [expr {2 * $pin_x < $column_west + $column_east}]
        set channel [lindex $channels 0]
        foreach y $channels {
            if {abs($y - $pin_y) < abs($channel - $pin_y)} { set channel $y }
        }
        set box [$inst getBBox]
        set north [expr {[microns [expr {[$box yMin] + [$box yMax]}]] > 2 * $channel}]

        # Flops beyond the column rank after all those on the pins' side, and those across the
        # channel from the block after all those level with it.
        set ranked {}
        foreach candidate $candidates {
            lassign $candidate flop x y group
            if {[dict exists $taken $flop]} continue
            if {$pins_west ? $x < $column_west : $x > $column_east} {
                set cost [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            } else {
                set cost [expr {$beyond + abs($y - $channel) + (($y > $channel) != $north) * $beyond}]
            }
            lappend ranked [list $flop $x $y $group $cost]
        }
        set demand 0
        foreach segment $members { incr demand [dict get $wanted [lindex $segment 0]] }
        set chosen {}
        foreach entry [lsort -real -index 4 $ranked] {
            if {[llength $chosen] == $demand} break
            set group [lindex $entry 3]
            if {[lindex $budgets $group] == 0} continue
            lset budgets $group [expr {[lindex $budgets $group] - 1}]
            dict set taken [lindex $entry 0] 1
            lappend chosen $entry
        }
        if {[llength $chosen] < $demand} {
            error "scan: [$inst getName] needs $demand flops for its segments, [llength $chosen] are free"
        }

        # Each chain of the block takes the next flops in rank, those on the pins' side first.
        set start 0
        foreach segment $members {
            lassign $segment index pin block_length block_inverted block_clock
            set length [dict get $wanted $index]
            set near {}
            set far {}
            foreach entry [lrange $chosen $start [expr {$start + $length - 1}]] {
                set x [lindex $entry 1]
                if {$pins_west ? $x < $column_west : $x > $column_east} {
                    lappend near [lrange $entry 0 2]
                } else {
                    lappend far [lrange $entry 0 2]
                }
            }
            incr start $length

            # The segment follows the block chain, from the block's scan output to the port, so
            # that the block's scan inputs stay on their ports as synthesis left them. A segment
            # that would end beyond the column would leave its port's short output budget a wire
            # across the die. It ends instead on the free flop nearest its port on the pins'
            # side, and gives back one flop beyond the column to the chains of its group.
            set tail {}
            if {[llength $far] && ![llength $near]} {
                lassign [box_centre [[lindex [[[block] findBTerm "$scan_out_port\[$index\]"] getBPins] 0] getBBox]] port_x port_y
                set best ""
                set best_distance 1e30
                foreach candidate $candidates {
                    lassign $candidate flop x y
                    if {[dict exists $taken $flop] || ($pins_west ? $x >= $column_west : $x <= $column_east)} continue
                    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
                    if {$distance < $best_distance} {
                        set best $flop
                        set best_distance $distance
                    }
                }
                if {$best ne ""} {
                    dict set taken $best 1
                    dict unset taken [lindex $far end 0]
                    set far [lrange $far 0 end-1]
                    set tail [list $best]
                    incr tails
                }
            }
            if {[llength $far]} { incr crossing }
            regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> bit
            set block_out [[$pin getInst] findITerm "scan_out\[$bit\]"]
            if {$block_out eq "NULL"} { error "scan: [[$pin getInst] getName] has no scan_out\[$bit\]" }
            set out_term [[block] findBTerm "$scan_out_port\[$index\]"]
            set old_net [$block_out getNet]
            if {$old_net eq "NULL" || [$out_term getNet] ne $old_net} {
                error "scan: $scan_out_port\[$index\] is not driven by [[$pin getInst] getName]/scan_out\[$bit\]"
            }
            set start_net [odb::dbNet_create [block] "scan_segment_$index"]
            $block_out disconnect
            $block_out connect $start_net
            set last [link_path $start_net [concat [out_and_back $far] [out_and_back $near] $tail]]
            $out_term disconnect
            $out_term connect $last
            if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} { odb::dbNet_destroy $old_net }

            # SDFH has only QN, so the segment inverts once per flop.
            incr chained $length
            set inverted [expr {($length + $block_inverted) % 2}]
            set line "chain $index length [expr {$length + $block_length}] inverted $inverted clock $block_clock"
            append line " scan_in $scan_in_port\[$index\] scan_out $scan_out_port\[$index\] segment $length"
            lappend chain_lines [list $index $line]
            puts [format "2_scan: chain %d on %s, %d flops behind %d in %s (%d beyond the column)" \
                $index $block_clock $length $block_length [$inst getName] [llength $far]]
        }
    }
    puts "2_scan: $crossing segments cross the block column and back, $tails of them to a flop beside their port"
    set group_flops [lmap flops $group_flops {
        lmap entry $flops {
            if {[dict exists $taken [lindex $entry 0]]} continue
            set entry
        }
    }]
}

foreach group $scan_chains flops $group_flops {
    lassign $group clock first count span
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
        set path [out_and_back $band]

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
        set previous [link_path [port_net $in_port] $path]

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
