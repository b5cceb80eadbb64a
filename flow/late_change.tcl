source [file dirname [info script]]/lib/common.tcl
run_hook session

load_technology
read_db [flow_var FLOW_ECO_BASE]
set ::clock_tree_built 1
read_constraints
source $::flow_block/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# START STATE
# Every cell of the signed-off tile keeps its place unless legalization has to move it; the
# places are kept to count what moved.
set start [dict create]
foreach inst [[block] getInsts] {
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set masters_before [dict create]
foreach inst [[block] getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
remove_fillers

# BASE NETS
# The patch reads registers of the base by name; each holds only QN, so every base signal below
# is the register's inverted output unless an inverter is added.
proc base_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "late change: no instance $name in the base" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "late change: [$inst getName]/$pin is not connected" }
    return $net
}

proc inverted {name} { return [pin_net [base_inst $name] QN] }

set added {}
set serial 0

proc new_net {} {
    global serial
    incr serial
    return [odb::dbNet_create [block] "late_change_net_$serial"]
}

# A new cell beside an existing one; legalization later finds it a free site near there.
proc add_cell {name master beside connections} {
    global added
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "late change: cannot create $name" }
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    $inst setLocation {*}[[base_inst $beside] getLocation]
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

proc output_of {inst} { return [[$inst findITerm Y] getNet] }

proc cell {name master beside inputs} {
    set net [new_net]
    add_cell $name $master $beside [concat $inputs [list Y $net]]
    return $net
}

set cfg_anchor "u_cfg.inner_q\[0\]\$_SDFFE_PP0P_"
set reset_n_inverted [inverted "rst_n_q\$_DFF_P_"]       ;# QN of rst_n_q is the tile's reset
set valid_inverted [inverted "cfg_valid_q\$_DFF_P_"]
set write_inverted [inverted "cfg_write_q\$_DFF_P_"]
foreach bit {0 1 2 3} { set address_inverted($bit) [inverted "cfg_addr_q\[$bit\]\$_DFF_P_"] }

# ADDRESS DECODE
# Accesses to addresses 4 (INNER_AB) and 5 (INFO), accepted outside reset.
set reset_n   [cell late_change_reset_n INVx1_ASAP7_75t_L $cfg_anchor [list A $reset_n_inverted]]
set valid     [cell late_change_valid INVx1_ASAP7_75t_L $cfg_anchor [list A $valid_inverted]]
set write     [cell late_change_write INVx1_ASAP7_75t_L $cfg_anchor [list A $write_inverted]]
set address_2 [cell late_change_address_2 INVx1_ASAP7_75t_L $cfg_anchor [list A $address_inverted(2)]]
set address_0 [cell late_change_address_0 INVx1_ASAP7_75t_L $cfg_anchor [list A $address_inverted(0)]]
set near_4    [cell late_change_near_4 AND4x1_ASAP7_75t_L $cfg_anchor \
    [list A $address_inverted(3) B $address_2 C $address_inverted(1) D $valid]]
set accept_45 [cell late_change_accept_45 AND2x2_ASAP7_75t_L $cfg_anchor [list A $near_4 B $reset_n]]
set write_4   [cell late_change_write_4 AND3x1_ASAP7_75t_L $cfg_anchor \
    [list A $accept_45 B $address_inverted(0) C $write]]
set read_4    [cell late_change_read_4 AND3x1_ASAP7_75t_L $cfg_anchor \
    [list A $accept_45 B $address_inverted(0) C $write_inverted]]
set read_5    [cell late_change_read_5 AND3x1_ASAP7_75t_L $cfg_anchor \
    [list A $accept_45 B $address_0 C $write_inverted]]
set keep      [cell late_change_keep NOR2x1_ASAP7_75t_L $cfg_anchor [list A $write_4 B $reset_n_inverted]]

# INNER_AB
# Ten scan flops on the cfg clock leaf that clocks INNER's gate. The cfg clock runs only for an
# accepted access or reset, and each flop loads the write data on a write to address 4, clears in
# reset and holds otherwise, which is the register's enable written as a hold multiplexer.
set inner_anchor_flop [base_inst $cfg_anchor]
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

set leaf_gate [driver_of [pin_net $inner_anchor_flop CLK]]
while {$leaf_gate ne "" && [[$leaf_gate getMaster] findMTerm GCLK] eq "NULL" && [$leaf_gate findITerm A] ne "NULL"} {
    set leaf_gate [driver_of [pin_net $leaf_gate A]]
}
if {$leaf_gate eq "" || [[$leaf_gate getMaster] findMTerm GCLK] eq "NULL"} {
    error "late change: INNER's clock does not come from a clock gate"
}
set cfg_leaf [pin_net $leaf_gate CLK]
puts "7_late: new flops on [$cfg_leaf getName], the leaf that clocks [$leaf_gate getName]"
set scan_enable [pin_net $inner_anchor_flop SE]

# The new flops join the chain after INNER's bit 9. The load of its output that leads to the
# next scan input, directly or through the buffers that hold repair put on the shift path, moves
# to the last new flop.
proc leads_to_scan_input {iterm depth} {
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$depth == 0 || [[$iterm getMTerm] getName] ne "A" || $output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    foreach load [[$output getNet] getITerms] {
        if {![$load isOutputSignal] && [leads_to_scan_input $load [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

set chain_before [base_inst "u_cfg.inner_q\[9\]\$_SDFFE_PP0P_"]
set chain_net [pin_net $chain_before QN]
set chain_after ""
foreach iterm [$chain_net getITerms] {
    if {![$iterm isOutputSignal] && [leads_to_scan_input $iterm 8]} { set chain_after $iterm }
}
if {$chain_after eq ""} { error "late change: INNER bit 9 leads to no scan input" }

set scan_in $chain_net
for {set bit 0} {$bit < 10} {incr bit} {
    # The base's register names hold escaped brackets (inner_q\[0\]); the new flops follow them,
    # since a name with bare brackets reads as a bus bit in the parasitics and goes unannotated.
    set name "u_cfg.inner_ab_q\\\[$bit\\\]\$_SDFFE_PP0P_"
    set anchor "u_cfg.inner_q\[$bit\]\$_SDFFE_PP0P_"
    set data [cell "late_change_data_$bit" INVx1_ASAP7_75t_L "cfg_wdata_q\[$bit\]\$_DFF_P_" \
        [list A [inverted "cfg_wdata_q\[$bit\]\$_DFF_P_"]]]
    set stored_inverted [new_net]
    set next [new_net]
    add_cell $name SDFHx1_ASAP7_75t_L $anchor \
        [list CLK $cfg_leaf D $next SE $scan_enable SI $scan_in QN $stored_inverted]
    set inner_ab($bit) [cell "late_change_inner_ab_$bit" INVx1_ASAP7_75t_L $anchor [list A $stored_inverted]]
    add_cell "late_change_next_$bit" AO22x1_ASAP7_75t_L $anchor \
        [list A1 $write_4 A2 $data B1 $keep B2 $inner_ab($bit) Y $next]
    set scan_in $stored_inverted
}

# The new flops are clocked one gate level ahead of the balanced sinks, about 50 ps at FF, so the
# return into the chain passes two buffers to keep hold on the shift path.
set delayed $scan_in
foreach step {0 1} {
    set delayed [cell "late_change_scan_delay_$step" BUFx2_ASAP7_75t_L [[$chain_after getInst] getName] [list A $delayed]]
}
$chain_after disconnect
$chain_after connect $delayed

# READ DATA
# Address 4 read 0 in the base, so its bits join the base's read data by an OR; INFO's bit 8
# (revision 1) joins the same way.
for {set bit 0} {$bit < 10} {incr bit} {
    set register [base_inst "u_cfg.rdata_q\[$bit\]\$_DFFE_PP_"]
    set base_data [pin_net $register D]
    set term $base_data
    if {$bit == 8} {
        set term [cell late_change_revision OR2x2_ASAP7_75t_L [$register getName] [list A $base_data B $read_5]]
    }
    set merged [new_net]
    add_cell "late_change_rdata_$bit" AO21x1_ASAP7_75t_L [$register getName] \
        [list A1 $read_4 A2 $inner_ab($bit) B $term Y $merged]
    [$register findITerm D] disconnect
    [$register findITerm D] connect $merged
}

# LOCAL INNER THRESHOLDS
# Each pipeline's local copy takes INNER_AB for a pair of unlike species, from the species
# registers of the same stage.
set pair_pipes 0
while {[[block] findInst "g_pipe\[$pair_pipes\].u_pipe.inner_c\[0\]\$_DFF_P_"] ne "NULL"} { incr pair_pipes }
if {$pair_pipes == 0} { error "late change: no pair pipeline found" }
for {set pipe 0} {$pipe < $pair_pipes} {incr pipe} {
    set prefix "g_pipe\[$pipe\].u_pipe"
    set species_i [inverted "$prefix.i_species_q2\$_DFF_P_"]
    set species_j [inverted "$prefix.j_species_q2\$_DFF_P_"]
    set anchor "$prefix.inner_c\[0\]\$_DFF_P_"
    set unlike [cell "late_change_unlike_$pipe" XOR2x1_ASAP7_75t_L $anchor [list A $species_i B $species_j]]
    set like [cell "late_change_like_$pipe" XNOR2x1_ASAP7_75t_L $anchor [list A $species_i B $species_j]]
    for {set bit 0} {$bit < 10} {incr bit} {
        set register [base_inst "$prefix.inner_c\[$bit\]\$_DFF_P_"]
        set base_threshold [pin_net $register D]
        set threshold [new_net]
        add_cell "late_change_threshold_${pipe}_$bit" AO22x1_ASAP7_75t_L [$register getName] \
            [list A1 $unlike A2 $inner_ab($bit) B1 $like B2 $base_threshold Y $threshold]
        [$register findITerm D] disconnect
        [$register findITerm D] connect $threshold
    }
}
global_connect
puts [format "7_late: %d cells added by the patch" [llength $added]]

# LEGALIZATION
# Only the new cells move: the base's are locked while the new ones find free sites.
proc legalize_new {} {
    global start
    set locked {}
    foreach inst [[block] getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

legalize_new
check_placement -verbose

# ROUTING
# Nets whose pins changed lose their wires and are routed again with the new ones; the rest
# keeps its wires.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::flow_out/reports/7_late_drc.rpt -verbose 1
read_extraction 7_late_routed
report_timing_to 7_late_routed
report_hold_to 7_late_routed

# REPAIR
# Only a miss that the patch left is repaired, on the extracted wires, with the base's cells
# locked during legalization.
set rounds 0
while {$rounds < $eco_rounds && ([worst_slack -max] < 0 || [worst_slack -min] < 0)} {
    incr rounds
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 0
    legalize_new
    global_route -end_incremental
    detailed_route -output_drc $::flow_out/reports/7_late_drc.rpt -verbose 1
    read_extraction 7_late_round
    puts [format "7_late: round %d, setup WNS %.1f ps, hold WNS %.1f ps" $rounds [worst_slack -max] [worst_slack -min]]
}
puts "7_late: $rounds repair rounds"

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
check_placement -verbose
set markers [drt::check_drc -output_file $::flow_out/reports/6_final_drc.rpt]
set antennas [check_antennas -report_file $::flow_out/reports/6_final_antennas.rpt]
puts "7_late: router checks, see reports/6_final_drc.rpt; $antennas antenna violations"

# CHANGE COUNT
# Fill is left out: it is placed anew around every change.
set now_added 0
set now_moved 0
set now_resized 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $physical_cells && [[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} continue
    if {![dict exists $start $name]} { incr now_added; continue }
    lassign [dict get $start $name] x y orient status
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} { incr now_moved }
    if {[[$inst getMaster] getName] ne [dict get $masters_before $name]} { incr now_resized }
}
puts [format "7_late: %d cells added, %d moved, %d resized against the base" $now_added $now_moved $now_resized]

# DATABASE, NETLIST AND LAYOUT
save_stage 6_final
write_verilog -remove_cells $physical_cells $::flow_out/6_final_logic.v
set gds_file $::flow_out/6_final.gds
run_hook gds

# PARASITICS AND TIMING
read_extraction 6_final
report_timing_to 6_final
report_hold_to 6_final
report_clock_slew_to 6_final
report_wire_length -summary > $::flow_out/reports/6_final_wires.txt
report_design_area
