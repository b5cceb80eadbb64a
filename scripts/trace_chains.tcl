# One line a chain: chain N length L inverted P clock CLK scan_in PORT scan_out PORT. A hardened
# block's chains are taken from its own chain file, by the bit of its scan_in and scan_out pins.
# A chain that joins flops of this level to a block chain ends with segment S, the number of this
# level's flops on it, and its length counts both.
proc env_value {name} {
    if {![info exists ::env($name)]} { error "trace_chains: $name is not set" }
    return $::env($name)
}

read_lef [env_value TRACE_TECH_LEF]
foreach lef [concat [env_value TRACE_CELL_LEFS] [env_value TRACE_MACRO_LEFS]] { read_lef $lef }
read_def [env_value TRACE_DEF]
set block [[[ord::get_db] getChip] getBlock]

# BLOCK CHAINS
set block_chains [dict create]
if {[info exists ::env(TRACE_BLOCK_CHAINS)]} {
    set handle [open $::env(TRACE_BLOCK_CHAINS)]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] != 12} continue
        set fields [dict create {*}[lrange $line 0 end]]
        regexp {\[(\d+)\]} [dict get $fields scan_in] -> bit
        dict set block_chains $bit [list [dict get $fields length] [dict get $fields inverted] [dict get $fields clock]]
    }
    close $handle
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a clock pin, through the tree's buffers and clock gates.
proc clock_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# From a net, the one scan input, block pin or scan output port that the chain goes on to,
# through buffers and inverters; returns the stop and the inversions on the way.
proc next_stop {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current parity
        foreach term [$current getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port $term $parity] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} { lappend found [list block $iterm $parity] }
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                lappend queue [list [[output_of $inst] getNet] $parity]
            } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
                lappend queue [list [[output_of $inst] getNet] [expr {!$parity}]]
            }
        }
    }
    if {[llength $found] != 1} { error "trace_chains: [$net getName] leads to [llength $found] chain stops: [lmap f $found { list [lindex $f 0] [[lindex $f 1] getName] }]" }
    return [lindex $found 0]
}

set lines {}
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> number]} continue
    set length 0
    set inverted 0
    set clocks {}
    set blocks 0
    set block_total 0
    set net [$term getNet]
    while 1 {
        lassign [next_stop $net] kind object parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "port"} {
            set out_port [$object getName]
            break
        } elseif {$kind eq "flop"} {
            incr length
            set inverted [expr {!$inverted}]
            lappend clocks [clock_of [$object findITerm CLK]]
            set net [[$object findITerm QN] getNet]
        } else {
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> bit
            incr blocks
            if {![dict exists $block_chains $bit]} { error "trace_chains: no chain $bit in the block's chain file" }
            lassign [dict get $block_chains $bit] block_length block_inverted block_clock
            incr length $block_length
            incr block_total $block_length
            set inverted [expr {$inverted ^ $block_inverted}]
            lappend clocks [clock_of [[$object getInst] findITerm $block_clock]]
            set net [[[$object getInst] findITerm "scan_out\[$bit\]"] getNet]
        }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} { error "trace_chains: chain $number runs on clocks $clocks" }
    set line "chain $number length $length inverted $inverted clock $clocks scan_in [$term getName] scan_out $out_port"
    set segment [expr {$length - $block_total}]
    if {$blocks > 0 && $segment > 0} { append line " segment $segment" }
    lappend lines [list $number $line]
}

set handle [open [env_value TRACE_OUT] w]
foreach entry [lsort -integer -index 0 $lines] {
    puts $handle [lindex $entry 1]
    puts [lindex $entry 1]
}
close $handle
