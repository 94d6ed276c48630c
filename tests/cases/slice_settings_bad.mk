# Slice settings with two deliberate faults for the floorplan check

# Routing one layer above the specification's top layer
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Three scan chains where the slice has four
export SCAN_CHAINS = 3
