source [file dirname [info script]]/flat_design.tcl
set out [env_value FLAT_OUT]
file mkdir [file dirname $out]

# LIMIT
# The limit is the constraints' set_max_transition -clock_path, read from their text.
set limit ""
set handle [open [env_value FLAT_SDC]]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s} "$line "] && [regexp {\s([0-9.]+)\s} " $line " -> value]} {
        set limit $value
    }
}
close $handle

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
    if {$limit ne "" && $slew > $limit} { incr over }
}
set handle [open $out w]
if {$limit eq ""} {
    set verdict "the constraints set no set_max_transition -clock_path: measured against no limit"
} else {
    set verdict [format "%d over the limit of %s ps" $over $limit]
}
set summary [format "clock slew %s %s: %d clock network pins, worst %.1f ps at %s; %s" $mode $corner $count \
    $worst $worst_pin $verdict]
puts $handle $summary
close $handle
puts $summary
if {$over > 0} { exit 1 }
