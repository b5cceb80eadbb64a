proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set top [env_list SYNTH_TOP]
set out [env_list SYNTH_OUT]
file mkdir $out

# LIBRARIES
# The first library sets the units, so the standard cells (ps, fF) come before the SRAMs (ns, pF).
read_liberty {*}[env_list SYNTH_LIBS]
read_liberty {*}[env_list SYNTH_MACRO_LIBS]
read_lef {*}[env_list SYNTH_LEFS]
set_thread_count [env_list SYNTH_THREADS]

# DFFHQx4 has no scan twin, and the scan swap needs a twin for every flop. SLVT flops, latches
# and clock gates stay out too, so that only combinational cells take the faster threshold.
set barred {}
foreach pattern [env_list SYNTH_DONT_USE] {
    foreach cell [get_lib_cells $pattern] { lappend barred [get_name $cell] }
}
set_dont_use [lsort -unique $barred]

# SOURCES
set read_options [list -top $top]
foreach parameter [env_list SYNTH_PARAMETERS] { lappend read_options -parameter $parameter }
foreach box [env_list SYNTH_BLACKBOXES] { lappend read_options -blackbox $box }
foreach folder [env_list SYNTH_INCLUDES] { lappend read_options -include $folder }
read_rtl {*}$read_options {*}[env_list SYNTH_FILES]

# REGISTERS AND HIERARCHY
# Registers pair by name with the RTL and keep its polarity, so that sign-off's register-by-register
# comparison and the equivalence check see every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator .
if {[env_list SYNTH_KEEP_HIERARCHY] ne ""} {
    set_keep_hierarchy -all -across
}

# CLOCK GATES
# Gates instantiated in the RTL stay; enables of eight bits or more get a gate of the same kind.
# SYNTH_CLOCK_GATE_MAX_BITS caps the registers behind one inferred gate, so that the layout
# needs no tree behind it and the gate is clocked at its registers' leaf level, and
# SYNTH_CLOCK_GATE_EXCEPT names registers that keep their enable multiplexer.
set gate [env_list SYNTH_CLOCK_GATE]
if {$gate ne ""} {
    set gating [list -cells $gate -min_bits 8]
    set most [env_list SYNTH_CLOCK_GATE_MAX_BITS]
    if {$most ne ""} { lappend gating -max_bits $most }
    set ungated [env_list SYNTH_CLOCK_GATE_EXCEPT]
    if {$ungated ne ""} { lappend gating -except $ungated }
    set_clock_gating {*}$gating
}

# CONSTRAINTS AND BUILD
read_sdc -read_dir /opt/signoff {*}[env_list SYNTH_SDC]
synthesize -effort [env_list SYNTH_EFFORT] -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/netlist.v
