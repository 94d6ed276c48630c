# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock figure (51 ohm/um) is for the thin layers, but the tree
# is routed on M5 and M6 (19 and 12 ohm/um), so it overstated insertion delay.
set_wire_rc -clock -layer M5
