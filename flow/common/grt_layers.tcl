# Global routing layers for the route itself

# The floorplan's 5% adjustment (fastroute.tcl) stays with the placer's
# routability estimate. At 5% the slice's route ended 90 congestion
# iterations with 79 overflow. With the full capacity of every layer it
# routed without overflow, but detailed routing did not converge: 121,916 to
# 133,830 violations in its first three iterations, most of them shorts and
# end-of-line keep-outs on M2 to M4. Keeping 30% of M2 and 20% of M3 free
# left 34 overflow after 30 congestion iterations (a five-iteration probe had
# ended with 370, and M2 demand fell from 194,052 to 145,189). The route now
# keeps 20% of M2 and 10% of M3 free and gives M4 to M6 their full capacity
# (runs/slice_route.rst).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.1
