# Routing layers for placement

# A flat 0.3 keeps the placer's congestion estimate moderate. The router's
# own per-layer values are set before global routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
