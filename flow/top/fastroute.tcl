set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The spine's legs run horizontally on M6 between its supply straps, and at the combiner the routes
# overflowed M6 at the stock adjustment on gcell edges with free tracks.
set_global_routing_layer_adjustment M6 0.15

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
