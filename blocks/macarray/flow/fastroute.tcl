# Global-route capacity by layer
# Metal2 is kept sparse because a crowded Metal2 slows detailed routing most. Above 0.5, the reroute after repair
# at global route overflowed a gcell on two trials.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
