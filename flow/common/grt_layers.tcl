# Global routing layers for the route itself

# The floorplan's 5% adjustment (fastroute.tcl) stays with the placer's
# routability estimate. The router gets the full capacity: at 5% the slice's
# route ended 90 congestion iterations with 79 overflow (39.6% of M2 to M6 in
# use), and a probe of five iterations at 0% on the same database ended with
# 22 (runs/slice_route.rst).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
