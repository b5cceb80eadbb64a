# OUTLINE
set utilization 0.62          ;# cells with scan flops plus macros, over the core
set aspect 0.5                ;# height over width
set core_margin 1.08          ;# die edge to core, room for the pins
set site asap7sc7p5t

# MACROS
set bank_master fakeram_256x128
set table_master fakeram_256x64
set macro_halo 2.0            ;# rows stop this far from every macro
set macro_x_grid 0.432        ;# common step of the sites (0.054) and the M5 tracks (0.048)
set macro_y_grid 2.16         ;# common step of the rows (0.27) and the M4 tracks (0.048)
set stage_c_share 0.30        ;# where stage C lies along a lane, from the bank mux to the east edge

# A channel between two facing macros carries the wires of both pin edges. At its busiest
# cross-section, half of them run on the vertical layers, of which half the tracks are free of
# straps, vias and pin access.
set channel_layers {M3 M5}
set channel_track_use 0.5

# PINS AND LAYERS
set west_prefixes {clk rst_n ld_ cmd_ cfg_ scan_ test_mode}
set east_prefixes {drn_}
set pin_layers_horizontal {M6}
set signal_layers M2-M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.65

# SCAN
# One clock, eight chains on scan_in[0..7] and scan_out[0..7], stitched by place. A plain flop
# takes the scan twin of its drive.
set scan_chains {{clk 0 8}}   ;# clock, first chain index, chain count
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_twins {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_end_refused {*stage1*}   ;# first stages of synchronizers, which no chain may end on

# Synthesis bars the scan flops; once they are in, repair may size them.
unset_dont_use [get_lib_cells {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}]

# LATE CHANGE
# The 1.5 GHz grade (MOCOA_GRADE fast) is of the base revision only, so it keeps neither the
# late change's reserve nor its room.
set grade [flow_var MOCOA_GRADE base]
if {$grade ne "fast"} {
    # Paths into the coefficient tables and the local thresholds keep 60 ps of setup slack more than
    # the rest, because the late change puts a mux in front of the local inner threshold. The flow
    # times them with the constraints' 22 ps of uncertainty plus that reserve. Sign-off reads the
    # constraints as they are.
    set reserve_uncertainty 82.0
    set reserve_cells {g_pipe\[*\].u_pipe.u_coef.u_ram g_pipe\[*\].u_pipe.inner_c* g_pipe\[*\].u_pipe.cutoff_c*}
    set_clock_uncertainty -setup $reserve_uncertainty \
        [get_pins -of_objects [get_cells $reserve_cells] -filter "name == clk || name == CLK"]

    # The change also adds an XOR behind the species registers, the mux bits in front of each
    # local inner threshold and a second threshold register beside the first in tile_cfg. Padding
    # keeps free sites on both sides of the registers it meets, so its cells go in beside them
    # without moving neighbours. Ten sites hold one AO22 or XOR2, and 26 one scan flop. Padding lasts for
    # a session only, so every stage sets it here.
    set eco_room {
        {g_pipe\[*\].u_pipe.inner_c*}       10
        {g_pipe\[*\].u_pipe.i_species_q2*}  10
        {g_pipe\[*\].u_pipe.j_species_q2*}  10
        {u_cfg.inner_q*}                    26
    }
    foreach {pattern sites} $eco_room {
        set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
    }
}

# CLOCK TREE
# Strong LVT buffers on M5-priced trunks. With BUFx4 to BUFx12 the tree was 40 ps later and
# slack 10 ps smaller. Skew is held within the window that sign-off gives the port registers
# (37 ps, 5% of the period, about the mean). The tree builder aims its slew at the register clock pins only; aimed
# at 60 ps, the routed tree reached 82 ps at SS on the inputs of the pipelines' leaf buffers,
# against the constraints' 74 ps on every clock pin. Aimed at 40 ps it reads 49 ps routed.
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_max_slew 40.0
set cts_max_skew 25.0
set clock_macros {fakeram_256x128 fakeram_256x64}

# REPAIR MARGINS
# Flat timing at the top reads hold inside a tile a few ps worse than the tile alone.
set setup_margin 10.0
set hold_margin 10.0

# ROUTING
# Global routing keeps a quarter of each layer free for the detailed router's detours and pin
# access, as the kit's own settings do.
set route_adjustments {M2-M6 0.25}
set route_gate_ps -20.0       ;# worst setup or hold slack at global route that detailed routing may start from
set eco_rounds 2              ;# rounds of the ECO stage on the routed database, when slack is short

# FINISH
# Fillers of both thresholds, since a gap takes those of its neighbours' implant.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_L]
set gds_cells [list $::flow_platform/gds/asap7sc7p5t_28_L_220121a.gds $::flow_platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_empty_cells {fakeram_256x.*}   ;# the kit ships no layout of its SRAMs
