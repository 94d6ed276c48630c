# Global routing layers for the route itself

# Keep the platform's 25% of every layer free
# Routes that met the router's full capacity, or kept only 20% of M2 and 10%
# of M3 free, had no overflow, but detailed routing then stalled at 93,000 to
# 134,000 violations in the slice's south strip. The floorplan's 5%
# (fastroute.tcl) stays with the placer's routability estimate
# (runs/slice_route.rst).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Pad the pin-dense cells in the route's repairs too (padding.tcl)
source $::env(MTR_FLOW)/common/padding.tcl
