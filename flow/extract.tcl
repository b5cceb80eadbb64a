# EXTRACTION AS SIGN-OFF READS THE LAYOUT
# A stage's layout, read back from its DEF with the technology, cell and macro LEFs, extracted
# with the kit's rules, the cut layers carrying the via resistances of the kit's RC settings.
# Run by read_extraction (flow/lib/common.tcl) in a session of its own, with EXTRACT_DEF and
# EXTRACT_SPEF set.
foreach name {FLOW_PLATFORM FLOW_TECH_LEF FLOW_CELL_LEFS FLOW_MACRO_LEFS EXTRACT_DEF EXTRACT_SPEF} {
    if {![info exists ::env($name)]} { error "extract.tcl: $name is not set" }
}
foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's RC settings give each cut layer's resistance in kilo-ohms a cut; the database holds
# ohms. The settings stop at V8, below the power-only M8 and M9.
set handle [open $::env(FLOW_PLATFORM)/setRC.tcl]
set settings [read $handle]
close $handle
set cuts 0
foreach {line layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
    set layer_object [[ord::get_db_tech] findLayer $layer]
    if {$layer_object eq "NULL"} { error "extract.tcl: the kit's RC settings name $layer, which the technology lacks" }
    $layer_object setResistance [expr {double([format %.6g [expr {$kohms * 1000.0}]])}]
    incr cuts
}
if {$cuts == 0} { error "extract.tcl: no via resistance in $::env(FLOW_PLATFORM)/setRC.tcl" }
puts "extract: $cuts cut layers with the kit's via resistances"

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
