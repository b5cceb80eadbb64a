proc env_value {name} {
    if {![info exists ::env($name)]} { error "$name is not set" }
    return $::env($name)
}

set design [env_value CHECK_DESIGN]
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# DESIGN
read_lef [env_value FLOW_TECH_LEF]
foreach lef [concat [env_value FLOW_CELL_LEFS] [env_value FLOW_MACRO_LEFS]] { read_lef $lef }
define_corners slow fast
foreach lib [concat [env_value FLOW_SLOW_LIBS] [env_value FLOW_MACRO_LIBS]] { read_liberty -corner slow $lib }
foreach lib [concat [env_value FLOW_FAST_LIBS] [env_value FLOW_MACRO_LIBS]] { read_liberty -corner fast $lib }
read_def [env_value CHECK_DEF]
set block [ord::get_db_block]

# CONSTRAINTS
# The constraints are read as the routed stage read them, behind the tree. The timer only warns
# of a name that matches nothing, so its warnings are caught and counted.
# A level that the flow times with settings of its own names the sign-off mode to check in
# (CHECK_MODE); the constraints then read as in that mode.
if {[info exists ::env(CHECK_MODE)]} { set ::env(SIGNOFF_MODE) $::env(CHECK_MODE) }
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc [env_value CHECK_SDC] }
set unmatched [regexp -all -line {not found} $sdc_messages]
verdict [expr {$unmatched == 0}] "every name in the constraints matches ($unmatched do not)"
foreach corner {slow fast} { read_spef -corner $corner [env_value CHECK_SPEF] }

# An endpoint is a register or macro input or an output port; outputs of cells that drive
# nothing, pins held constant and macro pins that their model checks nothing at (unread inputs
# of a hardened block) are left out. It is unconstrained where no clock's group gives it a finite slack.
# Paths bounded by set_max_delay, such as the asynchronous resets, have groups of their own.
proc checked_pin {pin} {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {![info exists ::checked($name)]} {
        set ::checked($name) {}
        foreach edge [lindex [get_timing_edges -of_objects $inst] 0] {
            lappend ::checked($name) [get_full_name [$edge to_pin]]
        }
    }
    expr {[get_full_name $pin] in $::checked($name)}
}

set unconstrained 0
sta::worst_slack_cmd max
set groups [lsort -unique [concat [lmap clock [all_clocks] { get_name $clock }] [sta::path_group_names]]]
foreach pin [sta::endpoints] {
    if {![$pin is_top_level_port] && [$pin is_driver]} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {![$pin is_top_level_port] && ![checked_pin $pin]} continue
    set open 1
    foreach group $groups {
        if {[sta::endpoint_slack $pin $group max] < 1e20} { set open 0 }
    }
    if {$open} {
        if {$unconstrained < 5} { puts "      [get_full_name $pin] is not timed" }
        incr unconstrained
    }
}
verdict [expr {$unconstrained == 0}] "no unconstrained endpoint ($unconstrained found)"

# MACROS
set illegal 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set die [$block getDieArea]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$inst getOrient] ni {R0 MX MY R180}
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "      [$inst getName] is not a fixed macro inside the die in a legal orientation"
        incr illegal
    }
}
verdict [expr {$illegal == 0}] "macros fixed, inside the die and upright ($illegal not)"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {$open_supplies < 5} { puts "      [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
            incr open_supplies
        }
    }
}
verdict [expr {$open_supplies == 0}] "every supply pin on a supply net ($open_supplies not)"

# ROUTING
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 5} { puts "      [$net getName] has no wire" }
        incr unrouted
    }
}
verdict [expr {$unrouted == 0}] "every signal net routed ($unrouted not)"

set markers 0
set handle [open [env_value CHECK_DRC_REPORT]]
foreach line [split [read $handle] "\n"] {
    if {[string match "violation type*" [string trim $line]]} { incr markers }
}
close $handle
verdict [expr {$markers == 0}] "no router violation in [file tail [env_value CHECK_DRC_REPORT]] ($markers found)"

# SLACK
# Negative slack passes only while signoff/pending lists the level's slack.
set handle [open [env_value CHECK_PENDING]]
set pending [read $handle]
close $handle
set listed [regexp -line "^$design:slack\\s" $pending]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
verdict [expr {($setup >= 0 && $hold >= 0) || $listed}] \
    [format "setup WNS %.1f ps, hold WNS %.1f ps%s" $setup $hold [expr {$listed ? ", slack listed in signoff/pending" : ""}]]

puts "route check of $design[expr {[info exists ::env(CHECK_MODE)] ? " in $::env(CHECK_MODE)" : ""}]: $failures failed"
if {$failures} { exit 1 }
