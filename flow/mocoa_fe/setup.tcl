# OUTLINE
set core_margin 1.08          ;# die edge to core, room for the pins
set site asap7sc7p5t
set tile_master mocoa_tile
set tile_channel 10.8         ;# plain channel between tiles: five 2.16-um steps, within the 12-um limit
set strip_density 0.60        ;# cells of a strip over its free rows

# MACROS
set bank_master fakeram_256x128
set table_master fakeram_256x64
set macro_halo 2.0
set macro_x_grid 0.432
set macro_y_grid 2.16
set channel_layers {M3 M5}
set channel_track_use 0.5

# UNITS
# Cells of these units sit in the east strip, all others in the west strip.
set east_units {u_force_merge u_embed_unit u_slow_cache}

# PINS AND LAYERS
set west_prefixes {clk rst_n pos_}
set east_prefixes {force_}
set north_prefixes {ring_}
set south_prefixes {scan_ test_mode}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.60

# SCAN
# Four chains on clk and one on ring_clk, on scan_in[32..36] and scan_out[32..36] at the south
# edge. The west strip holds one clk chain and the east strip three, so that no chain crosses the
# tile column; the ring chain stays in ring_if at the north end of the west strip. The tiles'
# chains reach scan_in[0..31] and scan_out[0..31] by the RTL's own wiring.
set scan_port_edge south
set scan_chains {
    {clk      32 1 {0 150}}
    {clk      33 3 {150 400}}
    {ring_clk 36 1}
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_twins {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_end_refused {*stage1*}   ;# first stages of synchronizers, which no chain may end on

# Synthesis bars the scan flops; once they are in, repair may size them.
unset_dont_use [get_lib_cells {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}]

# The flow runs the functional clocks with scan_en free, so that shift paths get hold repair.
# scan_en itself changes only between shift cycles and is held by case analysis in both of
# sign-off's modes, so the flow bounds its paths by the shift period less the port's 1.5 ns
# shift budget. At the functional period the 500 um tree from the south edge cannot reach the
# north end of the strips.
set_max_delay 3500.0 -from [get_ports scan_en]

# Once the chains stand, the enable gets a tree of its own (up to 24 pins a leaf, four branches
# a node) and every input port that switches gets a buffer.
set scan_level_steps [list $::flow_block/enable_tree.tcl $::flow_block/port_buffers.tcl]
set enable_leaf_loads 24
set enable_leaf_buffer BUFx4f_ASAP7_75t_L
set enable_branch_buffer BUFx8_ASAP7_75t_L
set port_buffer BUFx4f_ASAP7_75t_L

# CLOCK TREE
# LVT buffers up to BUFx16f on M5-priced trunks, skew within the window that sign-off gives port
# registers. With buffers up to BUFx12 and slew aimed at 60 ps, the routed tree reached 116 ps at
# SS on the inputs of its upper buffers, against the constraints' 74 ps; with BUFx16f at the root,
# the aim at 50 ps and new buffers loaded to half their limit, 84 ps on four long branch nets.
# Those branches' drivers are sized up after the build, and the SRAMs' own buffers are BUFx8.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_slew 50.0
set cts_max_skew 25.0
set cts_cap_derate 0.5
set sram_clock_buffer BUFx8_ASAP7_75t_L
set clock_macros {fakeram_256x128 fakeram_256x64}
set tree_steps [list $::flow_block/port_branch.tcl $::flow_block/clock_drivers.tcl]
set port_branch_ports {pos_}
set tree_slew_aim_ps 70.0
# On the routed design the last branch net, 233 um to the east strip's SRAM buffer, still read
# 73.2 ps from a BUFx16f; its driver may go up to BUFx24 there.
set clock_sizing_buffers [concat $cts_buffers BUFx24_ASAP7_75t_L]
# The top is extracted as sign-off extracts it (read_extraction), so that the ECO stage sizes
# the tree's drivers on the slews that sign-off reads, to the stage's nine tenths of the limit.
set extraction_as_signoff 1
# In the base top of run 313 the tree's root stood in the channel between u_tile1 and u_tile2, and
# its branch nets to the west strip went round the staging banks: the far one read 101 ps from a
# BUFx24 once routed. Such a load is fed by a repeater halfway along.
set clock_repeater BUFx12_ASAP7_75t_L

# The SRAM buffer of the east strip hung at the end of a 134 um branch net from a BUFx24 and
# passed the 74 ps clock-path limit by 0.3 ps (run 110). The 1.5 GHz grade's limit is 66 ps, so
# there an SRAM buffer whose branch driver stands more than 60 um off is fed by a repeater
# halfway along the branch.
if {[flow_var MOCOA_GRADE base] eq "fast"} {
    set sram_clock_repeat_um 60.0
}

# REPAIR MARGINS
# Sign-off read the scan inputs' paths 16 ps slower than the flow (-2.2 ps against +13.5 ps at
# SS), after hold repair at the tree stage had padded them with 400 ps of buffers that the
# routed design no longer needs. Setup repair keeps 25 ps, so that it takes such padding out.
set setup_margin 25.0
set hold_margin 10.0

# ROUTING
# Signals between the strips cross the column only in the channels between the tiles, on the
# horizontal layers; over the tiles only M7 is free.
set route_adjustments {M2-M7 0.25}
# The gate to detailed routing is wider than the tile's. The clock estimate at global route
# reads the few registers that the tree reaches in the channels between the tiles up to 100 ps
# late, and the repair on extracted wires after detailed routing has closed those 30 ps misses.
set route_gate_ps -40.0       ;# worst setup or hold slack at global route that detailed routing may start from
set eco_rounds 2              ;# rounds of the ECO stage on the routed database, when slack is short

# The grade's top misses setup at global route by 50 to 90 ps on enables and port paths that
# cross the die (runs 304 and 305), which no setting tried here closed. It is routed all the
# same, so that its sign-off and the listed miss rest on a routed layout, with more ECO rounds.
if {[flow_var MOCOA_GRADE base] eq "fast"} {
    set route_gate_ps -100.0
    set eco_rounds 4
}

# FINISH
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_L]
set gds_cells [list $::flow_platform/gds/asap7sc7p5t_28_L_220121a.gds $::flow_platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_empty_cells {fakeram_256x.*}   ;# the kit ships no layout of its SRAMs
# The tiles' layout is merged in from the tile's own final GDS, which make names.
if {[flow_var FLOW_TILE_GDS] ne ""} { lappend gds_cells [flow_var FLOW_TILE_GDS] }

# SCAN OF THE 1.5 GHZ GRADE
# With MOCOA_SCAN_SEGMENTS=1 in the environment, every tile chain gets a segment of the top's clk
# flops behind it, so that the 36 clk chains hold 1,821 to 1,860 flops instead of up to 4,096;
# every port keeps its place, and the tile's chain file is read from the tile's build folder,
# beside the views that make passes in. Release 1.1 is built without it: segments ahead of the
# tile chains failed sign-off's equivalence of the tiles' scan inputs (run 306), and segments
# behind them left the top's port reset synchronizer 134 ps late at global route (run 308).
if {[flow_var MOCOA_GRADE base] eq "fast" && [flow_var MOCOA_SCAN_SEGMENTS 0]} {
    set scan_segment_chains {}
    for {set chain 0} {$chain < 32} {incr chain} { lappend scan_segment_chains $chain }
    set scan_block_chains [file join [file dirname [file dirname [flow_var FLOW_SLOW_BLOCK_LIBS]]] scan chains.txt]
}
