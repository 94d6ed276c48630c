# Top routing layers after global routing

# Restore the flow's layers
# The database keeps the routing layers, and detailed routing stays on
# MIN_ROUTING_LAYER to MAX_ROUTING_LAYER.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Drop the guides left on M8
# At a south pin on M7 the router adds a guide one layer up for the pin's
# access, and the detailed router, limited to M7, stops on it (DRT-0155).
# Each such guide has an M7 guide of the same box beside it.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} {
      odb::dbGuide_destroy $guide
      incr dropped
    }
  }
}
puts "grt_restore: $dropped guides on M8 dropped"
