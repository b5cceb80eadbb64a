source [file dirname [info script]]/lib/common.tcl
run_hook session

load_technology
read_db $::flow_out/3_place.odb
read_constraints
source $::flow_block/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM CLOCK PINS
# Left on the clock net, the SRAMs get a tree of their own that clocks them well before the
# registers, and hold repair pays for the gap. They leave the net for the build and join the
# register tree after it.
set held {}
foreach master $clock_macros {
    foreach ram [macros_of $master] {
        set pin [$ram findITerm clk]
        lappend held $pin
        $pin disconnect
    }
}

# TREE
# Clock wires are priced as M5, where the trunks run.
set_wire_rc -clock -layer M5
set cts_options [list -buf_list $cts_buffers -root_buf $cts_root_buffer -max_slew $cts_max_slew -max_skew $cts_max_skew]
if {[info exists cts_cap_derate]} { lappend cts_options -sink_buffer_max_cap_derate $cts_cap_derate }
run_hook cts_options
clock_tree_synthesis {*}$cts_options

# A leaf of the register tree: a net that a buffer drives, with register clock pins on it and no
# clock gate between it and the port.
proc ungated_leaf {net} {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm QN] ne "NULL"} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0} { return 0 }
    for {set depth 0} {$depth < 32} {incr depth} {
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { return 0 }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set upstream [$input getNet]
        if {[llength [$upstream getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$upstream getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return 0 }
    }
    return 0
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, a sibling of the leaf driver that
# stands nearest, so that it sees the registers' latency and loads no leaf.
set leaves {}
foreach net [[block] getNets] {
    if {[ungated_leaf $net]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend leaves [list $iterm {*}[iterm_centre $iterm]] }
        }
    }
}
if {![llength $leaves]} { error "no leaf of the register tree found" }
set index 0
foreach pin $held {
    lassign [iterm_centre $pin] x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[[$best getInst] findITerm A] getNet]
    set master [[$best getInst] getMaster]

    if {[info exists sram_clock_buffer]} { set master [[ord::get_db] findMaster $sram_clock_buffer] }

    # The buffer stands outside the pin edge, clear of the halo.
    set ram [$pin getInst]
    set box [$ram getBBox]
    set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set buffer_x [expr {[microns $x] + $outward * ($macro_halo + 1.0)}]
    set name "clkbuf_sram_$index"
    place_inst -name $name -cell [$master getName] -location [list $buffer_x [microns $y]]
    set buffer [[block] findInst $name]
    set net [odb::dbNet_create [block] "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Where the branch net's driver stands far off, a repeater halfway along takes the SRAM
    # buffer off the branch, so that no long branch wire ends at its input (sram_clock_repeat_um,
    # a grade's setting).
    set driver_far 0
    if {[info exists sram_clock_repeat_um]} {
        foreach iterm [$parent getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [iterm_centre $iterm] driver_x driver_y
            set driver_far [expr {[microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] > $sram_clock_repeat_um}]
        }
    }
    if {$driver_far} {
        set repeater_name "clkbuf_sram_repeat_$index"
        place_inst -name $repeater_name -cell [$master getName] \
            -location [list [microns [expr {($driver_x + $x) / 2}]] [microns [expr {($driver_y + $y) / 2}]]]
        set repeater [[block] findInst $repeater_name]
        set repeated [odb::dbNet_create [block] "clknet_sram_repeat_$index"]
        $repeated setSigType CLOCK
        [$repeater findITerm A] connect $parent
        [$repeater findITerm Y] connect $repeated
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $repeated
        puts [format "4_cts: %s repeated halfway from its branch driver by %s" $name $repeater_name]
    }
    puts [format "4_cts: %s clocked by %s from %s, beside leaf %s" [$ram getName] $name [$parent getName] \
        [[$best getInst] getName]]
    incr index
}
global_connect
detailed_placement

# BLOCK STEPS
# A design's setup may name scripts that adjust its tree before the port budgets are set.
if {[info exists tree_steps]} {
    foreach step $tree_steps { source $step }
}

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_constraints
source $::flow_block/setup.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -digits 1 > $::flow_out/reports/4_cts_tree.txt
report_clock_skew -digits 1 >> $::flow_out/reports/4_cts_tree.txt
run_hook cts_reports
report_timing_to 4_cts_tree
report_hold_to 4_cts_tree
report_clock_slew_to 4_cts_tree

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_to 4_cts
report_hold_to 4_cts
report_clock_slew_to 4_cts
run_hook cts_reports

save_stage 4_cts
