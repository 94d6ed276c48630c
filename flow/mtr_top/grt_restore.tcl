# Top routing layers after global routing

# Restore the flow's layers
# The database keeps the routing layers, and detailed routing stays on
# MIN_ROUTING_LAYER to MAX_ROUTING_LAYER.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
