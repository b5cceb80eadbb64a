# LINK INPUT REGISTERS ON THE MEAN ARRIVAL
# The tree builder balances the short west branch, which holds the link input registers, with a
# chain of one-load buffers above their clock gate. Its estimate puts those registers at the
# mean arrival, but routed they come about 40 ps after it at SS, over the port window of 37 ps.
# One buffer of that chain comes out: the lowest one-load tree buffer that every register fed
# by the named ports shares. It is found by structure, so a rebuilt tree is handled alike.

proc is_register {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" \
        && ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")}]
}

proc is_repeater {master} {
    return [expr {[$master isBlock] == 0 && [llength [$master getMTerms]] <= 4 \
        && [$master findMTerm A] ne "NULL" && [$master findMTerm Y] ne "NULL"}]
}

# Registers whose data input a port reaches through buffers and inverters alone.
proc registers_fed_by {ports} {
    set found {}
    foreach port $ports {
        set frontier [list [[[block] findBTerm $port] getNet]]
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[is_register $master]} {
                        lappend found $inst
                    } elseif {[is_repeater $master]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set frontier $next
        }
    }
    return [lsort -unique $found]
}

# The tree buffers above a clock pin, lowest first, each with its output net's load count.
proc clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set loads [expr {[llength [$net getITerms]] - 1}]
        lappend path [list $driver $loads]
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        set net [$input getNet]
    }
    return $path
}

set link_registers [registers_fed_by [ports_with_prefix $port_branch_ports]]
if {![llength $link_registers]} { error "port_branch: no register behind ports $port_branch_ports" }

set shared ""
foreach register $link_registers {
    set chain {}
    foreach step [clock_path $register] {
        lassign $step buffer loads
        set output [$buffer findITerm Y]
        if {$output ne "NULL" && [is_repeater [$buffer getMaster]] && [llength [[$output getNet] getITerms]] == 2} {
            lappend chain [$buffer getName]
        }
    }
    if {$shared eq ""} {
        set shared $chain
    } else {
        set kept {}
        foreach name $shared { if {[lsearch -exact $chain $name] >= 0} { lappend kept $name } }
        set shared $kept
    }
}
if {![llength $shared]} { error "port_branch: the [llength $link_registers] link registers share no one-load tree buffer" }

set name [lindex $shared 0]
set buffer [[block] findInst $name]
set input [[$buffer findITerm A] getNet]
set output [[$buffer findITerm Y] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
    }
}
odb::dbInst_destroy $buffer
odb::dbNet_destroy $output
puts [format "4_cts: %s taken out above %d link registers (one of %d shared one-load buffers), loads now on %s" \
    $name [llength $link_registers] [llength $shared] [$input getName]]
