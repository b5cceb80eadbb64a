proc env_value {name} {
    if {![info exists ::env($name)]} { error "instance_breakdown: $name is not set" }
    return $::env($name)
}

read_lef [env_value BREAKDOWN_TECH_LEF]
foreach lef [concat [env_value BREAKDOWN_CELL_LEFS] [env_value BREAKDOWN_MACRO_LEFS]] { read_lef $lef }
read_def [env_value BREAKDOWN_DEF]
set block [ord::get_db_block]
set database [ord::get_db]

# SYNTHESIZED NETLIST
# Names are compared without escapes: the netlist writes \u_issue.bank[0] where the DEF has
# u_issue.bank\[0\].
set synthesized [dict create]
set handle [open [env_value BREAKDOWN_SYNTH]]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> master name]} continue
    if {$master in {module input output inout wire reg assign supply0 supply1}} continue
    dict set synthesized [string map {\\ {}} $name] $master
}
close $handle

# RULES
# Each instance takes the kind of the first rule that it matches. Cells that keep a synthesized
# name, scan flops included, are function cells, whatever repair resized them to. The late
# change's cells are named by its script, and its two scan delay buffers count as hold buffers;
# so are the ring fix's, whose two flops take the RTL's names.
# Kinds or patterns listed in BREAKDOWN_SKIP are left out, to see the run fail on what they leave.
set skipped [expr {[info exists ::env(BREAKDOWN_SKIP)] ? $::env(BREAKDOWN_SKIP) : {}}]
set rules {
    fill       master {FILLER* DECAP*}
    macro      block  {}
    tap        master {TAPCELL*}
    tie        master {TIE*}
    clock_gate master {ICG*}
    function   synth  {}
    clock_tree name   {clkbuf_*}
    clock_tree clock  {BUF* INV* CKINV*}
    hold       name   {hold* late_change_scan_delay_*}
    repair     name   {rebuffer* remap* load_slew* max_length* max_cap* wire* split* clone*
                       input* output* port_buffer* scan_en_tree*}
    function   name   {late_change_* u_cfg.inner_ab_q* ring_fix_* u_ring_if.u_reset_seen_sync.*}
}
set kinds {function clock_gate tie clock_tree repair hold tap macro fill}

proc matches {patterns text} {
    foreach pattern $patterns {
        if {$pattern in $::skipped} continue
        if {[string match $pattern $text]} {
            set ::pattern $pattern
            return 1
        }
    }
    return 0
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc kind_of {inst name} {
    set master [$inst getMaster]
    set ::pattern ""
    foreach {kind test patterns} $::rules {
        if {$kind in $::skipped} continue
        switch $test {
            master {
                set hit [matches $patterns [$master getName]]
                set ::pattern ""
            }
            block  { set hit [$master isBlock] }
            synth  { set hit [dict exists $::synthesized $name] }
            name   { set hit [matches $patterns $name] }
            clock  {
                set hit [expr {[matches $patterns [$master getName]] && [drives_clock $inst]}]
                set ::pattern "on a clock net"
            }
        }
        if {$hit} { return $kind }
    }
    return ""
}

# FINAL INSTANCES
foreach kind $kinds {
    set final($kind) 0
    set kept($kind) 0
    set before($kind) 0
    set removed($kind) 0
}
set present [dict create]
set by_rule [dict create]
set scan_flops 0
set unmatched {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set kind [kind_of $inst $name]
    if {$kind eq ""} {
        lappend unmatched "$name ([[$inst getMaster] getName])"
        continue
    }
    incr final($kind)
    if {$::pattern ne ""} { dict incr by_rule "$kind $::pattern" }
    if {[dict exists $synthesized $name]} {
        incr kept($kind)
        dict set present $name 1
    }
    if {$kind eq "function" && [string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

# SYNTHESIZED INSTANCES
# Classed by master alone. A name that the layout lacks was removed by the flow.
dict for {name master_name} $synthesized {
    set master [$database findMaster $master_name]
    if {$master eq "NULL"} { error "instance_breakdown: no LEF for $master_name of $name" }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TIE* $master_name]} {
        set kind tie
    } elseif {[string match ICG* $master_name]} {
        set kind clock_gate
    } else {
        set kind function
    }
    incr before($kind)
    if {![dict exists $present $name]} { incr removed($kind) }
}

# REPORT
set cell_kinds {function clock_gate tie clock_tree repair hold}
set lines [list "level [$block getName]" "layout [env_value BREAKDOWN_DEF]"]
lappend lines "synthesis [env_value BREAKDOWN_SYNTH]" ""
lappend lines [format "%-11s %8s %12s %8s %8s %8s" kind final synthesized kept removed added]
set placed 0
set synthesized_cells 0
set kept_cells 0
set removed_cells 0
foreach kind $kinds {
    set added [expr {$final($kind) - $kept($kind)}]
    lappend lines [format "%-11s %8d %12d %8d %8d %8d" \
        $kind $final($kind) $before($kind) $kept($kind) $removed($kind) $added]
    if {$kind in $cell_kinds} {
        incr placed $final($kind)
        incr synthesized_cells $before($kind)
        incr kept_cells $kept($kind)
        incr removed_cells $removed($kind)
    }
}
if {$synthesized_cells - $removed_cells != $kept_cells} {
    error "instance_breakdown: $synthesized_cells synthesized, $removed_cells removed, but $kept_cells kept"
}
set added_cells [expr {$placed - $kept_cells}]
lappend lines ""
lappend lines "placed cells $placed (without taps, macros and fill)"
lappend lines "placed cells and taps [expr {$placed + $final(tap)}]"
lappend lines "scan flops $scan_flops (function cells)"
lappend lines "cells by name or clock net:"
dict for {rule count} $by_rule { lappend lines "  [lindex $rule 0] [lrange $rule 1 end]: $count" }
lappend lines "synthesized $synthesized_cells - removed $removed_cells + added $added_cells = placed $placed"
foreach line $lines { puts $line }

if {[llength $unmatched]} {
    puts "instance_breakdown: [llength $unmatched] instances match no kind, for example:"
    foreach entry [lrange $unmatched 0 9] { puts "  $entry" }
    exit 1
}

set handle [open [env_value BREAKDOWN_OUT] w]
puts $handle [join $lines "\n"]
close $handle
