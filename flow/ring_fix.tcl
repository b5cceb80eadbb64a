source [file dirname [info script]]/lib/common.tcl
run_hook session

load_technology
read_db [flow_var FLOW_FIX_START]
set ::clock_tree_built 1
read_constraints
source $::flow_block/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# START STATE
set start [dict create]
set masters_before [dict create]
foreach inst [[block] getInsts] {
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc wire_length {net} {
    if {[$net getWire] eq "NULL"} { return -1 }
    return [[$net getWire] getLength]
}
set wires_before [dict create]
foreach net [[block] getNets] { dict set wires_before [$net getName] [wire_length $net] }

# RELEASED NETS
# Every flop of the release holds only QN, so each signal read below is the inverse of its
# register unless an inverter is added.
proc released_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "ring fix: no instance $name in the released layout" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "ring fix: [$inst getName]/$pin is not connected" }
    return $net
}

set in_reset_flop [released_inst "u_ring_if.u_cfg_master.in_reset\$_DFF_P_"]
set request_flop [released_inst "u_ring_if.u_request_sync.stage2\$_DFF_P_"]
set ring_view_flop [released_inst "u_ring_if.u_in_reset_sync.stage2\$_DFF_P_"]
set not_in_reset [pin_net $in_reset_flop QN]
set reset_active [pin_net $in_reset_flop D]        ;# the clk side's synchronous reset, high in reset
set not_request [pin_net $request_flop QN]
set not_ring_view [pin_net $ring_view_flop QN]
set scan_enable [pin_net $in_reset_flop SE]

# The scan path leaves in_reset's QN through hold buffers to the next scan input; its first load
# moves behind the new flops, so the chain keeps its buffers.
proc leads_to_scan_input {iterm depth} {
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set output [[$iterm getInst] findITerm Y]
    if {$depth == 0 || [[$iterm getMTerm] getName] ne "A" || $output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    foreach load [[$output getNet] getITerms] {
        if {![$load isOutputSignal] && [leads_to_scan_input $load [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

set chain_load ""
foreach iterm [$not_in_reset getITerms] {
    if {![$iterm isOutputSignal] && [leads_to_scan_input $iterm 8]} { set chain_load $iterm }
}
if {$chain_load eq ""} { error "ring fix: in_reset leads to no scan input" }

set request_loads {}
foreach iterm [$not_request getITerms] {
    if {![$iterm isOutputSignal] && ![leads_to_scan_input $iterm 8]} { lappend request_loads $iterm }
}
if {[llength $request_loads] == 0} { error "ring fix: request_sync drives no logic" }

# CLOCK LEAF
# The new flops hang on the clk leaf of the register nearest to in_reset, which is in_reset's
# own, so that the paths between them see no skew of the tree.
lassign [$in_reset_flop getLocation] anchor_x anchor_y
set leaf ""
set leaf_distance 0
foreach net [[block] getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
}
if {$leaf eq ""} { error "ring fix: no clk leaf found" }
puts [format "7_fix: new flops on %s, whose nearest register stands %.1f um from in_reset" [$leaf getName] \
    [microns $leaf_distance]]

# NEW CELLS
set added {}
set serial 0
proc new_net {} {
    global serial
    incr serial
    return [odb::dbNet_create [block] "ring_fix_net_$serial"]
}

proc add_cell {name master connections} {
    global added anchor_x anchor_y
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "ring fix: cannot create $name" }
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

proc cell {name master inputs} {
    set net [new_net]
    add_cell $name $master [concat $inputs [list Y $net]]
    return $net
}

# RETURNED VIEW
# u_reset_seen_sync brings the ring side's in_reset_sync back to clk; its flops keep the RTL's
# names and polarity, so that the proofs match them.
set ring_view [cell ring_fix_ring_view INVx1_ASAP7_75t_L [list A $not_ring_view]]
set not_stage1 [new_net]
set not_seen [new_net]
add_cell "u_ring_if.u_reset_seen_sync.stage1\$_DFF_P_" SDFHx1_ASAP7_75t_L \
    [list CLK $leaf D $ring_view SE $scan_enable SI $not_in_reset QN $not_stage1]
set stage1 [cell ring_fix_stage1 INVx1_ASAP7_75t_L [list A $not_stage1]]
add_cell "u_ring_if.u_reset_seen_sync.stage2\$_DFF_P_" SDFHx1_ASAP7_75t_L \
    [list CLK $leaf D $stage1 SE $scan_enable SI $not_stage1 QN $not_seen]
set seen [cell ring_fix_seen INVx1_ASAP7_75t_L [list A $not_seen]]
$chain_load disconnect
$chain_load connect $not_seen

# IN-RESET FLAG
# in_reset <= reset | (in_reset & !reset_seen), as OAI21 of QN: !((!in_reset | seen) & !reset).
set reset_inactive [cell ring_fix_reset_inactive INVx1_ASAP7_75t_L [list A $reset_active]]
set in_reset_next [cell ring_fix_in_reset_next OAI21x1_ASAP7_75t_L \
    [list A1 $not_in_reset A2 $seen B $reset_inactive]]
[$in_reset_flop findITerm D] disconnect
[$in_reset_flop findITerm D] connect $in_reset_next

# REQUEST GATE
# request_open = request & !in_reset & !reset_seen; its inverse replaces request_sync's QN at
# every load of cfg_master.
set request [cell ring_fix_request INVx1_ASAP7_75t_L [list A $not_request]]
set not_request_open [cell ring_fix_request_open NAND3x1_ASAP7_75t_L \
    [list A $request B $not_in_reset C $not_seen]]
foreach iterm $request_loads {
    $iterm disconnect
    $iterm connect $not_request_open
}
global_connect
puts [format "7_fix: %d cells added" [llength $added]]

# FREE SITES
# Fill is taken out of the rows around in_reset until twice the new cells' width is free, and
# the new cells are legalized into those sites with every released cell locked. Fill that no
# new cell covers then goes back as it was, so that only the covered fill is taken out.
set needed 0
foreach inst $added { incr needed [[$inst getMaster] getWidth] }
set radius [dbu 2.0]
while 1 {
    set fillers {}
    set free 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $fill_cells} continue
        lassign [$inst getLocation] x y
        if {abs($x - $anchor_x) <= $radius && abs($y - $anchor_y) <= $radius} {
            lappend fillers $inst
            incr free [[$inst getMaster] getWidth]
        }
    }
    if {$free >= 2 * $needed} break
    if {$radius > [dbu 40.0]} { error "ring fix: no free sites within 40 um of in_reset" }
    set radius [expr {$radius + [dbu 1.0]}]
}
set cleared {}
foreach inst $fillers {
    lappend cleared [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}

set locked {}
foreach inst [[block] getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $added {
    lassign [$inst getLocation] x y
    if {abs($x - $anchor_x) > $radius + [dbu 2.0] || abs($y - $anchor_y) > $radius + [dbu 2.0]} {
        error "ring fix: [$inst getName] was placed outside the freed sites"
    }
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set fillers_removed 0
foreach filler $cleared {
    lassign $filler name master x y orient status
    set width [[[ord::get_db] findMaster $master] getWidth]
    set height [[[ord::get_db] findMaster $master] getHeight]
    set covered 0
    foreach inst $added {
        if {[overlaps [$inst getBBox] $x $y [expr {$x + $width}] [expr {$y + $height}]]} { set covered 1 }
    }
    if {$covered} {
        incr fillers_removed
        continue
    }
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
puts [format "7_fix: %d fill cells taken out under the new cells, within %.1f um of in_reset" \
    $fillers_removed [microns $radius]]
check_placement -verbose

# ROUTING
# Only nets whose pins changed lose their wires and are routed again.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
}
lappend touched $not_request $reset_active [$chain_load getNet]
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::flow_out/reports/7_fix_drc.rpt -verbose 1

# FILL AND CHECKS
set before_fill [llength [[block] getInsts]]
filler_placement $fill_cells
set fillers_added [expr {[llength [[block] getInsts]] - $before_fill}]
global_connect
check_placement -verbose
set markers [drt::check_drc -output_file $::flow_out/reports/6_final_drc.rpt]
set antennas [check_antennas -report_file $::flow_out/reports/6_final_antennas.rpt]
puts "7_fix: router checks, see reports/6_final_drc.rpt; $antennas antenna violations"

# CHANGE COUNT
set now_added 0
set now_moved 0
set now_resized 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $fill_cells} continue
    if {![dict exists $start $name]} { incr now_added; continue }
    lassign [dict get $start $name] x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} { incr now_moved }
    if {[[$inst getMaster] getName] ne [dict get $masters_before $name]} { incr now_resized }
}
set rerouted {}
foreach net [[block] getNets] {
    set name [$net getName]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] != [wire_length $net]} {
        lappend rerouted $name
    }
}
set handle [open $::flow_out/reports/7_fix_changes.txt w]
puts $handle [format "cells added %d, moved %d, resized %d; fill cells taken out %d, placed %d" \
    $now_added $now_moved $now_resized $fillers_removed $fillers_added]
puts $handle "nets routed again [llength $rerouted]: [lsort $rerouted]"
puts $handle "nets whose pins changed [llength $touched]: [lsort [lmap net $touched {$net getName}]]"
foreach inst $added {
    puts $handle [format "%-48s %-22s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [$inst getLocation] {microns $value}]]
}
close $handle
puts [format "7_fix: %d cells added, %d moved, %d resized; %d nets routed again" \
    $now_added $now_moved $now_resized [llength $rerouted]]

# DATABASE, NETLIST AND LAYOUT
save_stage 6_final
write_verilog -remove_cells $physical_cells $::flow_out/6_final_logic.v
set gds_file $::flow_out/6_final.gds
run_hook gds

# PARASITICS AND TIMING
# The new paths are reported on their own at both corners.
read_extraction 6_final
report_timing_to 6_final
report_hold_to 6_final
report_clock_slew_to 6_final
set new_pins [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]]
set handle [open $::flow_out/reports/7_fix_paths.txt w]
foreach corner {slow fast} {
    foreach {delay kind} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $delay -through $new_pins -corner $corner -group_path_count 1] 0]
        puts $handle [format "%-4s %-5s worst slack %.1f ps, %s to %s" $corner $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $handle
report_checks -path_delay max -through $new_pins -group_path_count 8 -digits 1 > $::flow_out/reports/7_fix_setup.txt
report_checks -path_delay min -through $new_pins -group_path_count 8 -digits 1 > $::flow_out/reports/7_fix_hold.txt
puts [exec cat $::flow_out/reports/7_fix_paths.txt]
report_wire_length -summary > $::flow_out/reports/6_final_wires.txt
report_design_area
