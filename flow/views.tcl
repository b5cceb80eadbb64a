source [file dirname [info script]]/lib/common.tcl
run_hook session

# One corner a session: with several loaded, every view would take the slow clock-to-output.
set corner [flow_var FLOW_VIEW_CORNER]
read_lef [flow_var FLOW_TECH_LEF]
foreach lef [concat [flow_var FLOW_CELL_LEFS] [flow_var FLOW_MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [concat [flow_var FLOW_VIEW_LIBS] [flow_var FLOW_MACRO_LIBS]] {
    read_liberty $lib
}
read_db $::flow_out/6_final.odb
read_spef $::flow_out/6_final.spef
set ::clock_tree_built 1
file mkdir $::flow_out/views

# LAYOUT VIEWS
# The abstract closes each layer over the tile but near its edge, and the constraints are
# written as the tile's sign-off reads them, with the port budgets against the built tree.
if {[flow_var FLOW_VIEW_LAYOUT 0]} {
    write_abstract_lef -bloat_occupied_layers $::flow_out/views/$::flow_design.lef
    read_sdc [flow_var FLOW_SDC]
    write_sdc $::flow_out/views/$::flow_design.sdc
} else {
    # TIMING VIEW
    # The constraints lose their port drivers, which the model would count into every arc,
    # and their derates, which the top puts on the tile's arcs itself.
    read_sdc [flow_var FLOW_VIEW_SDC]
    write_timing_model -library_name ${::flow_design}_$corner -cell_name $::flow_design \
        $::flow_out/views/${::flow_design}_$corner.lib
}
