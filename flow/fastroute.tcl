# A reserve of 0.25 on the lower layers left the way-mux channel of the second half a few tracks short in global
# routing. Detailed routing cleared the layout with 0.15, so the reserve follows it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.15
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
