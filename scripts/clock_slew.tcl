source [file dirname [info script]]/flat_design.tcl
set out [env_value FLAT_OUT]
file mkdir [file dirname $out]

# LIMIT
# The constraints hold every clock-network pin to clock_path_transition (set_max_transition
# -clock_path), which they derive from the period.
if {![info exists ::clock_path_transition]} { error "the constraints set no clock_path_transition" }
set limit $::clock_path_transition

# SLEWS
# Every pin of the clock network: tree buffers, clock gates, muxes and the clock pins they reach.
set worst 0.0
set worst_pin ""
set count 0
set over 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    incr count
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { incr over }
}
set handle [open $out w]
set verdict [format "%d over the limit of %s ps" $over $limit]
set summary [format "clock slew %s %s: %d clock network pins, worst %.1f ps at %s; %s" $mode $corner $count \
    $worst $worst_pin $verdict]
puts $handle $summary
close $handle
puts $summary
if {$over > 0} { exit 1 }
