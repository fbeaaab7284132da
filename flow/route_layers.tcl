# Each layer's capacity is the share of its tracks that detailed routing filled in the fullest tiles of the
# two-lane block with no violation (scripts/route_capacity.py on the final DEF of release 2.1, as of 1.2,
# 99.9th percentile of 4.32 um tiles), in place of the stock cut of a quarter on every layer.
# They are set for global routing alone. Set at the floorplan, the placer read them too, and the two-lane
# placement read -14.8 ps of setup with ideal clocks (run rb-3). With the stock cut there, the same flow's
# placement repair ended at -2.0 ps (rb-5).
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
