source [file dirname [info script]]/lib/common.tcl
run_hook session

load_technology
read_db $::flow_out/[flow_var FLOW_PLACE_FROM 2_floorplan].odb
read_constraints
source $::flow_block/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# The clock is still ideal, so ports are timed against the latency that the tree will add.
global_placement -timing_driven -virtual_cts -density $place_density
estimate_parasitics -placement
report_timing_to 3_place_global

# REPAIR AND LEGALIZATION
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_to 3_place
run_hook place_reports

save_stage 3_place
