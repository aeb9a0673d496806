# Routing layers for global routing

# Leave Metal2 and Metal3 room near the pins, because crowding them slows
# detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Open Metal2 in the spine
# Every net between the pin channel and the logic below the block crosses
# the macro rows in the spine, where placement leaves few pins, so the
# upright Metal2 tracks there are needed for wires more than for pin access.
source $::env(FLOORPLAN_TCL)
foreach spine $::floorplan_spines {
  set_global_routing_region_adjustment $spine -layer Metal2 -adjustment 0.2
}

# Keep the clock trees on Metal4 and Metal5, as the tree builder assumed
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
