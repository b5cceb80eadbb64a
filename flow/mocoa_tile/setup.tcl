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
