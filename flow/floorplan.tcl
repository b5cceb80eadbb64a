source [file dirname [info script]]/lib/common.tcl
run_hook session

load_technology
read_verilog [flow_var FLOW_NETLIST]
link_design $::flow_design
read_constraints
source $::flow_block/setup.tcl

source $::flow_block/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::flow_block/pdn.tcl
report_timing_to 2_floorplan

save_stage 2_floorplan
