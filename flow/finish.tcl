source [file dirname [info script]]/lib/common.tcl
run_hook session

load_technology
read_db $::flow_out/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
source $::flow_block/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Every gap in the rows takes a filler, so that the wells and rails run through. The taps stay.
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set markers [drt::check_drc -output_file $::flow_out/reports/6_final_drc.rpt]
set antennas [check_antennas -report_file $::flow_out/reports/6_final_antennas.rpt]
puts "6_final: router checks, see reports/6_final_drc.rpt; $antennas antenna violations"

# DATABASE, NETLIST AND LAYOUT
# All are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells $physical_cells $::flow_out/6_final_logic.v
set gds_file $::flow_out/6_final.gds
run_hook gds

# PARASITICS AND TIMING
read_extraction 6_final
report_timing_to 6_final
report_hold_to 6_final
report_clock_slew_to 6_final
report_clock_latency -digits 1 > $::flow_out/reports/6_final_tree.txt
report_clock_skew -digits 1 >> $::flow_out/reports/6_final_tree.txt
run_hook cts_reports
report_wire_length -summary > $::flow_out/reports/6_final_wires.txt
report_design_area

# LATE-CHANGE RESERVE
# The paths into the tables and the local thresholds are timed here against the constraints
# alone, without the flow's reserve, and each group's worst slack is written down. Only a level
# with a reserve (reserve_cells) has them.
if {[info exists reserve_cells]} {
    set_clock_uncertainty -setup 22.0 \
        [get_pins -of_objects [get_cells $reserve_cells] -filter "name == clk || name == CLK"]
    set handle [open $::flow_out/reports/6_final_reserve.txt w]
    foreach {group pins} {
        "table address and enable" {g_pipe\[*\].u_pipe.u_coef.u_ram/addr_in* g_pipe\[*\].u_pipe.u_coef.u_ram/ce_in}
        "local inner threshold"    {g_pipe\[*\].u_pipe.inner_c*/D}
        "local cutoff threshold"   {g_pipe\[*\].u_pipe.cutoff_c*/D}
    } {
        set path [lindex [find_timing_paths -path_delay max -to [get_pins $pins] -group_path_count 1] 0]
        set slack [get_property $path slack]
        puts $handle [format "%-26s worst setup slack at SS %.1f ps, to %s" $group $slack \
            [get_full_name [get_property $path endpoint]]]
        puts [format "6_final: reserve of %s %.1f ps (60 ps kept)" $group $slack]
    }
    close $handle
    report_checks -path_delay max -to [get_pins {g_pipe\[*\].u_pipe.u_coef.u_ram/addr_in* g_pipe\[*\].u_pipe.u_coef.u_ram/ce_in \
        g_pipe\[*\].u_pipe.inner_c*/D g_pipe\[*\].u_pipe.cutoff_c*/D}] -group_path_count 3 -digits 1 \
        >> $::flow_out/reports/6_final_reserve.txt
}
