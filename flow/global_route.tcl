source [file dirname [info script]]/lib/common.tcl
run_hook session

load_technology
read_db $::flow_out/4_cts.odb
set ::clock_tree_built 1
read_constraints
source $::flow_block/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $::flow_out/reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_timing_to 5_1_grt_routed
report_hold_to 5_1_grt_routed

# REPAIR
# Repair runs on the global routes' parasitics, and the routes follow the cells it changed.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::flow_out/reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_timing_to 5_1_grt
report_hold_to 5_1_grt
report_clock_slew_to 5_1_grt
run_hook grt_reports

# GATE TO DETAILED ROUTING
# Detailed routing takes most of the flow's time, so it starts only from a route without
# overflow and a timing that repair after it can close.
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
puts [format "5_1_grt: setup WNS %.1f ps, hold WNS %.1f ps, allowed down to %.1f ps before detailed routing" \
    $worst_setup $worst_hold $route_gate_ps]
if {$worst_setup < $route_gate_ps || $worst_hold < $route_gate_ps} {
    save_stage 5_1_grt_failed
    error "5_1_grt: timing is too far from closure for detailed routing"
}

save_stage 5_1_grt
