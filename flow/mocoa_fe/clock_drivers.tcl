# CLOCK-PATH TRANSITION
# The tree builder aims its slew at the register clock pins only. Over the top's long branches it
# drives 180 to 230 um of wire from BUFx6f and BUFx8, whose loads then see up to 84 ps at SS
# routed, over the constraints' 74 ps. Each tree buffer whose loads see more than
# tree_slew_aim_ps on the placement estimate moves up the buffer list until they do not.
set ::clock_tree_built 1
read_constraints
source $::flow_block/setup.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set resized [size_clock_drivers $cts_buffers $tree_slew_aim_ps]
puts [format "4_cts: %d tree buffers sized up so that their loads see at most %.1f ps" $resized $tree_slew_aim_ps]
