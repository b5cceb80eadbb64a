source [file dirname [info script]]/lib/common.tcl
run_hook session

load_technology
read_db $::flow_out/5_2_route.odb
set ::clock_tree_built 1
read_constraints
source $::flow_block/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

read_extraction 5_3_eco_start
report_timing_to 5_3_eco_start
report_hold_to 5_3_eco_start

# CLOCK-PATH TRANSITION
# The tree stage's estimate misjudges some long branch nets. On the extracted wires, each tree
# buffer whose loads see more than nine tenths of the constraints' clock-path limit (or a
# design's clock_sizing_aim) moves up the buffer list (or a design's clock_sizing_buffers). Where
# the largest buffer still leaves a load over the limit itself, a design's clock_repeater takes
# that load halfway along: a repeater adds a stage of delay to every register below it, and on
# the grade's top one taken at the aim put a port register 50.8 ps after the mean clock arrival,
# against 33.3 ps (run 316). The changed buffers are legalized and their nets routed again.
set sizes $cts_buffers
if {[info exists clock_sizing_buffers]} { set sizes $clock_sizing_buffers }
set aim 0.9
if {[info exists clock_sizing_aim]} { set aim $clock_sizing_aim }
set sized [size_clock_drivers $sizes [expr {$aim * [clock_slew_limit]}]]
set repeated 0
if {[info exists clock_repeater]} {
    set repeated [repeat_clock_loads $sizes [clock_slew_limit] $clock_repeater]
}
puts "5_3_eco: $sized tree buffers sized up, $repeated loads repeated"
incr sized $repeated
if {$sized} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::flow_out/reports/5_3_eco_drc.rpt -verbose 1
    # The port budgets count from the register nearest the mean clock arrival, which the
    # constraints pick as they are read, so they are read again on the changed tree, and the
    # wires after them.
    read_constraints
    read_extraction 5_3_eco_clock
}

# ECO ROUND
# What the routed repair left is mended in place: new and resized cells are legalized among
# the routed ones, their nets are routed globally and in detail, and the rest keeps its wires.
# A round also follows the clock sizing, whose earlier branches take setup slack from some paths.
set rounds 0
while {$rounds < $eco_rounds && ([worst_slack -max] < 0 || [worst_slack -min] < 0 || ($sized && $rounds == 0))} {
    incr rounds
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::flow_out/reports/5_3_eco_drc.rpt -verbose 1
    read_extraction 5_3_eco_round
    puts [format "5_3_eco: round %d, setup WNS %.1f ps, hold WNS %.1f ps" $rounds [worst_slack -max] [worst_slack -min]]
}
puts "5_3_eco: $rounds rounds"

# The router's own check of the routed database, and a netlist without the physical cells for
# the equivalence check.
drt::check_drc -output_file $::flow_out/reports/5_3_eco_drc.rpt
save_stage 5_3_eco
write_verilog -remove_cells $physical_cells $::flow_out/5_3_eco_logic.v
read_extraction 5_3_eco
report_timing_to 5_3_eco
report_hold_to 5_3_eco
report_clock_slew_to 5_3_eco
