proc env_value {name} {
    if {![info exists ::env($name)]} { error "[file tail [info script]]: $name is not set" }
    return $::env($name)
}

set level [env_value TRIAGE_LEVEL]
set out [env_value TRIAGE_OUT]
file mkdir $out

# DESIGN
# Flat, the design and constraints are read as the flat sign-off check reads them. A single level
# is read the same way, from its own netlist and parasitics, with its timing views as cells.
if {$level eq "flat"} {
    source [file dirname [info script]]/flat_design.tcl
} else {
    foreach lib [env_value TRIAGE_LIBS] { read_liberty $lib }
    read_verilog [env_value TRIAGE_NETLIST]
    link_design [env_value TRIAGE_TOP]
    read_spef [env_value TRIAGE_SPEF]
    set ::env(SIGNOFF_MODE) [env_value TRIAGE_MODE]
    set ::clock_tree_built 1
    source [env_value TRIAGE_SDC]
    set_propagated_clock [all_clocks]
}

# SUMMARY
set period [get_property [get_clocks clk] period]
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [format "%s: clk %.1f ps, setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $level \
    $period $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
puts $summary

# FAILING ENDPOINTS
# Every endpoint below zero with the start of its worst path, in one report.
set handle [open $out/summary.txt w]
puts $handle $summary
close $handle
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 \
    -format summary -digits 2 > $out/endpoints.rpt

# FAILING PATHS
# The same paths with both clock paths and the cells' input pins, for the skew, the uncommon part
# of the clock tree and the wire on each path.
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 \
    -format full_clock_expanded -fields {input_pins} -digits 1 > $out/paths.rpt
puts "$level: failing endpoints in $out/endpoints.rpt, their paths in $out/paths.rpt"

# SRAM PINS
# Worst path out of each SRAM's read port and into its address, enable and data pins, failing or not.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set handle [open $out/macros.rpt w]
close $handle
foreach macro $macros {
    set name [get_full_name $macro]
    set handle [open $out/macros.rpt a]
    puts $handle "Reads from $name"
    close $handle
    report_checks -path_delay max -from $macro -format summary -digits 1 >> $out/macros.rpt
    set handle [open $out/macros.rpt a]
    puts $handle "Pins of $name"
    close $handle
    report_checks -path_delay max -to $macro -format summary -digits 1 >> $out/macros.rpt
}
puts "$level: [llength $macros] SRAMs in $out/macros.rpt"

