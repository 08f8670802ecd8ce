# capacity by layer, kept out of the placer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# no diodes are placed ahead of routing on the nets that cross a partition
# edge: the routed partition's view gives every pin its gate, diffusion and
# metal areas, so the antenna repair after global and after detailed routing
# judges those nets like any other
