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
