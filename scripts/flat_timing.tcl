source [file dirname [info script]]/flat_design.tcl
set out [env_value FLAT_OUT]
file mkdir [file dirname $out]

# RESULTS
set setup [worst_slack -max]
set hold [worst_slack -min]
set handle [open $out w]
puts $handle [format "flat %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
    $setup [total_negative_slack -max] $hold [total_negative_slack -min]]

# Clock arrival at the register clock pins of the top's own logic and of each tile, late and
# with derates, so that the tiles' insertion can be held against the top's registers.
set groups [dict create]
foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock"] {
    set group top
    foreach instance [env_value FLAT_BLOCK_INSTANCES] {
        if {[string match $instance/* [get_full_name $pin]]} { set group $instance }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} continue
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    dict lappend groups "$group [join $clocks ,]" $arrival
}
dict for {group arrivals} $groups {
    set sorted [lsort -real $arrivals]
    puts $handle [format "clock arrival at %-18s %6d registers, %.1f to %.1f ps" $group [llength $sorted] \
        [lindex $sorted 0] [lindex $sorted end]]
}
close $handle

report_checks -path_delay max -group_path_count 10 -digits 1 >> $out
report_checks -path_delay min -group_path_count 10 -digits 1 >> $out
puts [format "flat %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} { exit 1 }
