source [file dirname [info script]]/lib/common.tcl

read_lef [flow_var FLOW_TECH_LEF]
foreach lef [concat [flow_var FLOW_CELL_LEFS] [flow_var FLOW_MACRO_LEFS]] {
    read_lef $lef
}
read_def [flow_var FLOW_DEF]

# THE FIX'S SITE
# 16 um around in_reset, with the nine new cells highlighted among the released ones.
set anchor [[block] findInst "u_ring_if.u_cfg_master.in_reset\$_DFF_P_"]
if {$anchor eq "NULL"} { error "picture: no in_reset in [flow_var FLOW_DEF]" }
lassign [$anchor getLocation] x y
set x [microns $x]
set y [microns $y]
set area [list [expr {$x - 8}] [expr {$y - 8}] [expr {$x + 8}] [expr {$y + 8}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set new 0
foreach inst [[block] getInsts] {
    if {[string match "ring_fix_*" [$inst getName]] || [string match "u_ring_if.u_reset_seen_sync.*" [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
        incr new
    }
}
puts "picture: $new new cells highlighted"
save_image -area $area -width 1200 [flow_var FLOW_PICTURES].png
