# OUTLINE
# The core holds the synthesized cells, counted with their scan flops, and the macros at the
# starting utilization, as a rectangle of twice its height.
set figures [read_figures [flow_var FLOW_FIGURES]]
set core_area [expr {([dict get $figures scan_cell_area_um2] + [dict get $figures macro_area_um2]) / $utilization}]
set site_master [find_site $site]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set rows [expr {2 * int(ceil(sqrt($core_area * $aspect) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
# A speed grade takes the released outline, whatever its own cells' area.
if {[flow_var FLOW_OUTLINE_DEF] ne ""} {
    set released [read_released_outline [flow_var FLOW_OUTLINE_DEF]]
    lassign [dict get $released die] die_left die_bottom die_right die_top
    set rows [expr {round(($die_top - $die_bottom - 2 * $core_margin) / $row_height)}]
    set sites [expr {round(($die_right - $die_left - 2 * $core_margin) / $site_width)}]
}
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $::flow_platform/openRoad/make_tracks.tcl

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
puts [format "tile core %.2f x %.2f um (%d rows), die %.2f x %.2f um" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $rows \
    [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]]

# CHANNELS
# Half of the two pin edges' wires is one macro's pin count.
set tracks_per_um [expr {[vertical_tracks_per_um $channel_layers] * $channel_track_use}]
proc channel_width {master} {
    upvar tracks_per_um tracks_per_um macro_halo macro_halo macro_x_grid macro_x_grid
    set wires [signal_pin_count $master]
    return [snap_up [expr {$wires / $tracks_per_um + 2 * $macro_halo}] $macro_x_grid]
}
set bank_channel [channel_width $bank_master]
set table_channel [channel_width $table_master]
puts [format "channels: banks %.2f um, tables %.2f um (%.1f vertical tracks per um in use)" \
    $bank_channel $table_channel $tracks_per_um]

# POSITION BANKS
# Two facing pairs along the west edge, B0 mirrored beside B1 and B2 mirrored beside B3, so that
# each pair's pins face a shared channel. B1 and B2 stand back to back.
set banks [macros_of $bank_master *u_bank*]
if {[llength $banks] != 4} { error "expected four position banks, found [llength $banks]" }
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_y [snap [expr {($core_bottom + $core_top - $bank_height) / 2}] $macro_y_grid]
set x [snap_up $core_left $macro_x_grid]
foreach {west east} $banks {
    put_macro $west $x $bank_y MY
    set x [snap_up [expr {$x + $bank_width + $bank_channel}] $macro_x_grid]
    put_macro $east $x $bank_y R0
    set x [snap_up [expr {$x + $bank_width}] $macro_x_grid]
}
set banks_right $x

# COEFFICIENT TABLES
# The lanes run west to east as bands, lane 0 at the north edge. The tables of the northern
# half stand on the north edge and the rest on the south edge, in facing pairs around the
# lanes' stage C, each with its pin edge towards its own lane's classifier.
set tables [macros_of $table_master *u_coef*]
set table_width [microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [microns [[[lindex $tables 0] getMaster] getHeight]]
set stage_c [expr {$banks_right + $stage_c_share * ($core_right - $banks_right)}]
set north_count [expr {([llength $tables] + 1) / 2}]
set groups [list [lrange $tables 0 [expr {$north_count - 1}]] [lrange $tables $north_count end]]
set edges [list [snap [expr {$core_top - $table_height}] $macro_y_grid] [snap_up $core_bottom $macro_y_grid]]
foreach group $groups table_y $edges {
    if {[llength $group] == 2} {
        set west_x [snap [expr {$stage_c - $table_channel / 2 - $table_width}] $macro_x_grid]
        put_macro [lindex $group 0] $west_x $table_y MY
        put_macro [lindex $group 1] [snap_up [expr {$west_x + $table_width + $table_channel}] $macro_x_grid] $table_y R0
    } elseif {[llength $group] == 1} {
        put_macro [lindex $group 0] [snap_up [expr {$stage_c + $table_channel / 2}] $macro_x_grid] $table_y R0
    }
}

# PINS
# Every tile port is registered beside its pin. The drain leaves the east edge in the middle
# half of a bank's height, centred on the tile, so that the top's slow-cache bank beside it
# covers every drain pin.
set west_pins [ports_with_prefix $west_prefixes]
set east_pins [ports_with_prefix $east_prefixes]
set drain_span [expr {$bank_height / 2}]
set drain_low [expr {($core_bottom + $core_top - $drain_span) / 2}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" $drain_low [expr {$drain_low + $drain_span}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
if {[info exists released]} { place_released_pins $released }

# ROOM FOR THE LATE CHANGE
# Free sites beside the local threshold registers, the species registers and tile_cfg's inner
# threshold are kept by placement padding, which lasts a session only and so stands in
# setup.tcl, which every stage sources.

# TAPS AND KEEP-OUTS
# Rows end a halo away from each macro; the tap at each row end also serves as its end cap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
