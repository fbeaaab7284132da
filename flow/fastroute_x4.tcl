# Each layer's capacity is the share of its tracks that detailed routing filled in the fullest tiles of
# release 1.2 with no violation (scripts/route_capacity.py on its final DEF, 99.9th percentile of
# 4.32 um tiles), in place of the stock cut of a quarter on every layer.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
