# Clock-gate copies and useful skew, where a design's setup asks for them: cts_gate_copies lets
# the tree builder copy integrated clock gates (down to the leaves of their registers), and
# cts_useful_skew (ps) is the skew that it may spend on data paths.
if {[info exists cts_gate_copies] && $cts_gate_copies} {
    lappend cts_options -clone_clock_gates
}
if {[info exists cts_useful_skew]} {
    lappend cts_options -useful_skew $cts_useful_skew
}
