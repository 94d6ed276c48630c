# Global routing layers

# Reduce each layer's capacity by 5%
# The platform's 25%, and then 15%, left the slice's routes round its macro
# row overflowing after 30 congestion iterations; the demand there is
# horizontal, where only M6 crosses a macro. On the placement with the upper
# pair channels blocked, probes of five congestion iterations ended with 302
# overflow at 10% and 73 at 5% (runs/slice_route.rst).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
