source [file dirname [info script]]/lib/common.tcl
run_hook session

load_technology
read_db $::flow_out/3_place.odb

# Every layer that the tile uses is closed over its area, but near the edge, where the pins and
# the M6 supply straps stay as drawn for the top to meet.
write_abstract_lef -bloat_occupied_layers $::flow_out/$::flow_design.lef
