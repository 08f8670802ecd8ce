# capacity by layer, kept out of the placer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

source [file dirname [info script]]/edge_antennas.tcl
