# PORT BUFFERS
# Every port that switches meets a buffer before any logic. The tiles' scan inputs run straight
# to the tile pins in the netlist, and the first flop of each of the top's own chains hangs on
# its port, so each input that reaches anything but a buffer, and each output that a cell other
# than a buffer drives, gets one beside the port. The buffers are kept from later repairs, which
# take out buffers that timing does not need. Clock ports are left to the tree, whose root
# buffer stands at the port.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set added 0
foreach term [[block] getBTerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set direction [$term getIoType]
    set bare 0
    foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" || [$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![string match BUF* [$master getName]]} { set bare 1 }
        }
    }
    if {!$bare} continue
    set box [$term getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location $location \
        -buffer_name port_buffer -net_name port_buffer]
    if {![string match *dbInst $buffer]} { set buffer [[block] findInst [get_name $buffer]] }
    $buffer setDoNotTouch 1
    incr added
}
puts "2_scan: $added ports buffered"
