# UNIT AREAS
# Cell area of the top's own units, scaled to their scan flops, split between the two strips.
set figures [read_figures [flow_var FLOW_FIGURES]]
set scan_factor [expr {[dict get $figures scan_cell_area_um2] / [dict get $figures cell_area_um2]}]
set east_area 0.0
set west_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]] * $scan_factor}]
    set unit [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
    if {$unit in $east_units} {
        set east_area [expr {$east_area + $area}]
    } else {
        set west_area [expr {$west_area + $area}]
    }
}

# TILE COLUMN
set tiles [macros_of $tile_master u_tile*]
if {[llength $tiles] != 4} { error "expected four tiles, found [llength $tiles]" }
set tile_width [microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [microns [[[lindex $tiles 0] getMaster] getHeight]]
set column_height [expr {4 * $tile_height + 3 * $tile_channel}]

# STRIPS
# A channel between a bank's pin edge and its neighbour is sized from the bank's pin count as in
# the tile. The rest of each strip holds its units' cells at the strip density over the column.
set site_master [find_site $site]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set tracks_per_um [expr {[vertical_tracks_per_um $channel_layers] * $channel_track_use}]
set bank_channel [snap_up [expr {[signal_pin_count $bank_master] / $tracks_per_um + 2 * $macro_halo}] $macro_x_grid]
set bank_width [microns [[[ord::get_db] findMaster $bank_master] getWidth]]
set bank_height [microns [[[ord::get_db] findMaster $bank_master] getHeight]]
set table_height [microns [[[ord::get_db] findMaster $table_master] getHeight]]

set west_logic [expr {$west_area / ($column_height * $strip_density)}]
set east_logic [expr {$east_area / ($column_height * $strip_density)}]
set west_width [snap_up [expr {$bank_width + max($bank_channel, $west_logic + 2 * $macro_halo)}] $macro_x_grid]
set east_width [snap_up [expr {$bank_channel + $bank_width + $macro_halo + $east_logic}] $macro_x_grid]
puts [format "strips: west %.2f um (%.0f um2 of cells), east %.2f um (%.0f um2), bank channel %.2f um" \
    $west_width $west_area $east_width $east_area $bank_channel]

# OUTLINE
set rows [expr {int(ceil($column_height / $row_height))}]
set sites [expr {int(ceil(($west_width + $tile_width + $east_width) / $site_width))}]
# The released outline and tile column stand, whatever the cells' area.
if {[flow_var FLOW_OUTLINE_DEF] ne ""} {
    set released [read_released_outline [flow_var FLOW_OUTLINE_DEF]]
    lassign [dict get $released die] die_left die_bottom die_right die_top
    set rows [expr {round(($die_top - $die_bottom - 2 * $core_margin) / $row_height)}]
    set sites [expr {round(($die_right - $die_left - 2 * $core_margin) / $site_width)}]
    set west_width [expr {[lindex [dict get $released components u_tile0] 0] - $die_left - $core_margin}]
}
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $::flow_platform/openRoad/make_tracks.tcl
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set middle [expr {($core_bottom + $core_top) / 2}]

# TILES
# One column, u_tile0 at the north edge, with plain channels between the tiles. The router's
# placement keeps each tile on its tracks.
set tile_x [snap_up [expr {$core_left + $west_width}] $macro_x_grid]
set y $core_top
foreach tile $tiles {
    set y [expr {$y - $tile_height}]
    place_macro -macro_name [$tile getName] -location [list $tile_x $y] -orientation R0
    $tile setPlacementStatus FIRM
    set y [expr {$y - $tile_channel}]
}
set tile_right [expr {$tile_x + $tile_width}]

# The channels between tiles stay plain: placement puts no cells there, so they keep their
# width for the routes between the strips. The blockages are soft, so that repair may still
# put a repeater on those routes.
set previous ""
foreach tile $tiles {
    set box [$tile getBBox]
    if {$previous ne ""} {
        puts [format "channel above %s: %.3f um" [$tile getName] [microns [expr {[$previous yMin] - [$box yMax]}]]]
        set blockage [odb::dbBlockage_create [block] [$box xMin] [$box yMax] [$box xMax] [$previous yMin]]
        $blockage setSoft
    }
    set previous $box
}

# STAGING BANKS
# Both banks stand at the west edge in the middle of the column, mirrored so that their pins
# face the link receiver and the distributor.
set staging [macros_of $bank_master u_halo_stage*]
put_macro [lindex $staging 0] [snap_up $core_left $macro_x_grid] [snap [expr {$middle + $macro_halo}] $macro_y_grid] MY
put_macro [lindex $staging 1] [snap_up $core_left $macro_x_grid] [snap [expr {$middle - $macro_halo - $bank_height}] $macro_y_grid] MY

# SLOW CACHE AND EMBEDDING TABLE
# Each cache bank faces its own tile's drain pins across a channel, centred on those pins. The
# embedding table stands in the same column between the middle two banks, where force_merge
# meets the east edge.
set column_x [snap_up [expr {$tile_right + $bank_channel}] $macro_x_grid]
foreach bank [macros_of $bank_master u_slow_cache*] tile $tiles {
    set low 1e30
    set high -1e30
    foreach iterm [$tile getITerms] {
        if {![string match drn_* [[$iterm getMTerm] getName]]} continue
        foreach geometry [$iterm getGeometries] {
            set low [expr {min($low, [[lindex $geometry 1] yMin])}]
            set high [expr {max($high, [[lindex $geometry 1] yMax])}]
        }
    }
    set centre [microns [expr {($low + $high) / 2}]]
    put_macro $bank $column_x [snap [expr {$centre - $bank_height / 2}] $macro_y_grid] R0
}
set cache [macros_of $bank_master u_slow_cache*]
set gap_top [microns [[[lindex $cache 1] getBBox] yMin]]
set gap_bottom [microns [[[lindex $cache 2] getBBox] yMax]]
put_macro [lindex [macros_of $table_master u_embed_unit*] 0] $column_x \
    [snap [expr {($gap_top + $gap_bottom - $table_height) / 2}] $macro_y_grid] R0

# PINS
set force_low [expr {$middle - 60.0}]
set_io_pin_constraint -pin_names [ports_with_prefix $west_prefixes] -region left:*
set_io_pin_constraint -pin_names [ports_with_prefix $east_prefixes] -region [format "right:%.2f-%.2f" $force_low [expr {$force_low + 120.0}]]
set_io_pin_constraint -pin_names [ports_with_prefix $north_prefixes] -region [format "top:%.2f-%.2f" $core_left [expr {$core_left + $west_width}]]

# The scan ports of the east strip's chains stand under that strip. All other south ports stand
# under the west strip: the tile column comes within 1.1 um of the south edge, and pins under it
# could leave only on M7.
set east_scan {}
foreach group $scan_chains {
    lassign $group clock first count span
    if {$span eq "" || [lindex $span 0] < $tile_x} continue
    for {set index $first} {$index < $first + $count} {incr index} {
        lappend east_scan "$scan_in_port\[$index\]" "$scan_out_port\[$index\]"
    }
}
set west_south [ports_with_prefix $south_prefixes]
foreach name $east_scan {
    set west_south [lsearch -all -inline -not -exact $west_south $name]
}
set_io_pin_constraint -pin_names $west_south -region [format "bottom:%.2f-%.2f" $core_left $tile_x]
set_io_pin_constraint -pin_names $east_scan -region [format "bottom:%.2f-%.2f" $tile_right $core_right]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
if {[info exists released]} { place_released_pins $released }

# TAPS AND KEEP-OUTS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

