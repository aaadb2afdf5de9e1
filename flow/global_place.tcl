source [file join [file dirname [info script]] setup.tcl]
begin_stage global_place
load_stage power

# a first placement without timing, only to give the scan chains their order
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_placement -density $placement_density -skip_io

save_stage global_place
