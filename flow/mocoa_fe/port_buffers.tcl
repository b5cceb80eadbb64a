# PORT BUFFERS
# Every input that switches meets a buffer before any logic. The tiles' scan inputs run
# straight to the tile pins in the netlist, and the first flop of each of the top's own chains
# hangs on its port, so each input port that reaches anything but a buffer gets one beside the
# port. The buffers are kept from later repairs, which take out buffers that timing does not need.
set added 0
foreach term [[block] getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![string match BUF* [$master getName]]} { set bare 1 }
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
puts "2_scan: $added input ports buffered"
