# Global routing layers

# Reduce each layer's capacity by 15%
# The platform's 25% left the slice's centre channel, where the four link-set
# read buses meet the fold, overflowing after 60 congestion iterations.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
