# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate of the strips, over 15,000 pins from one port on
# the south edge. Its loads are split in four by place, level by level, and each group gets a
# buffer at its centre, so that no load sits behind a long chain of repeaters. The tree's
# buffers are kept from later repairs, which would take the tree apart for the functional
# clock; repair may still put repeaters on its long wires. The tiles' own scan_en pins stay on
# the port.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc halves {items} {
    set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Builds the tree under a group of loads and returns the input pin of its top buffer.
proc enable_branch {items} {
    if {[llength $items] <= $::enable_leaf_loads} {
        set cell $::enable_leaf_buffer
        set pins [lmap item $items { lindex $item 0 }]
    } else {
        set cell $::enable_branch_buffer
        set pins {}
        foreach half [halves $items] {
            foreach quarter [halves $half] {
                lappend pins [enable_branch $quarter]
            }
        }
    }
    set x 0
    set y 0
    foreach pin $pins {
        lassign [pin_centre $pin] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set location [list [microns [expr {$x / [llength $pins]}]] [microns [expr {$y / [llength $pins]}]]]
    set load_pins [lmap pin $pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
        -buffer_name scan_en_tree -net_name scan_en_tree]
    if {![string match *dbInst $buffer]} { set buffer [[block] findInst [get_name $buffer]] }
    lappend ::enable_buffers $buffer
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

set enable_net [[[block] findBTerm $scan_enable_port] getNet]
set enable_loads {}
foreach iterm [$enable_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend enable_loads [list $iterm {*}[pin_centre $iterm]]
}
set enable_buffers {}
enable_branch $enable_loads
foreach buffer $enable_buffers { $buffer setDoNotTouch 1 }
puts [format "2_scan: %s tree over %d pins" $scan_enable_port [llength $enable_loads]]
