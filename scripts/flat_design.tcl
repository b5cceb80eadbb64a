proc env_value {name} {
    if {![info exists ::env($name)]} { error "[file tail [info script]]: $name is not set" }
    return $::env($name)
}

# DESIGN
# Both levels' final netlists, linked as one, with each level's extracted parasitics: the top's
# at the top and the tile's under each copy of the tile.
foreach lib [env_value FLAT_LIBS] { read_liberty $lib }
read_verilog [env_value FLAT_BLOCK_NETLIST]
read_verilog [env_value FLAT_TOP_NETLIST]
link_design [env_value FLAT_TOP]
read_spef [env_value FLAT_TOP_SPEF]
foreach instance [env_value FLAT_BLOCK_INSTANCES] {
    read_spef -path $instance [env_value FLAT_BLOCK_SPEF]
}

# CONSTRAINTS
# The top's constraints in the mode, as sign-off reads them, with the tree built.
set mode [env_value FLAT_MODE]
set corner [env_value FLAT_CORNER]
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc [env_value FLAT_SDC]
set_propagated_clock [all_clocks]
