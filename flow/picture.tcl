source [file dirname [info script]]/lib/common.tcl

read_lef [flow_var FLOW_TECH_LEF]
foreach lef [concat [flow_var FLOW_CELL_LEFS] [flow_var FLOW_MACRO_LEFS]] {
    read_lef $lef
}
read_def [flow_var FLOW_DEF]
set out [flow_var FLOW_PICTURES]
set die [[block] getDieArea]
set area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
set width [expr {[microns [$die dx]] > 300 ? 1600 : 2000}]

# LAYOUT
# Cells, macros and pins, without the supply straps that would hide them.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $width $out.png

# UNITS
# Each unit in a colour of its own, found by the leading part of the cell names.
set groups [dict create]
foreach inst [[block] getInsts] {
    if {![regexp {^(g_pipe\\?\[\d+\\?\]|u_tile\d|u_[a-z_]+)} [$inst getName] -> unit]} continue
    if {[[$inst getMaster] isBlock]} continue
    dict lappend groups $unit [$inst getName]
}
set colour 0
foreach unit [lsort [dict keys $groups]] {
    foreach name [dict get $groups $unit] { gui::highlight_inst $name [expr {$colour % 8}] }
    puts "unit $unit: colour [expr {$colour % 8}], [llength [dict get $groups $unit]] cells"
    incr colour
}
save_image -area $area -width $width ${out}_units.png
# A small copy of the same view for the README.
save_image -area $area -width 320 ${out}_small.png
gui::clear_highlights -1

# PLACEMENT CONGESTION
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -area $area -width $width ${out}_rudy.png
