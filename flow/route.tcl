source [file dirname [info script]]/lib/common.tcl
run_hook session

load_technology
read_db $::flow_out/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
source $::flow_block/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $::flow_out/reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $::flow_out/reports/5_2_route_antennas.rpt

# REPAIR ON EXTRACTED WIRES
# Where the router has a repair loop of its own that routes and extracts again, it runs here.
# The ECO stage after this one repairs what is left either way.
read_extraction 5_2_route_extracted
report_timing_to 5_2_route_extracted
report_hold_to 5_2_route_extracted
run_hook routed_repair

# The database is written before the last extraction, which drops the router's patches.
save_stage 5_2_route
read_extraction 5_2_route
report_timing_to 5_2_route
report_hold_to 5_2_route
report_clock_slew_to 5_2_route
