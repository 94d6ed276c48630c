# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, or at a level's calibrated figures
# The platform's clock figure (51 ohm/um) is for the thin layers, but the tree
# is routed on M5 and M6 (19 and 12 ohm/um), so it overstated insertion delay.
# CLOCK_WIRE_RC, where a level sets it, gives the resistance (kohm/um) and
# capacitance (fF/um) at which placement estimates of its tree match the
# extracted tree of a routed run (runs/top_floorplan.rst, Clock estimates).
if {[info exists ::env(CLOCK_WIRE_RC)] && [llength $::env(CLOCK_WIRE_RC)] == 2} {
  lassign $::env(CLOCK_WIRE_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
} else {
  set_wire_rc -clock -layer M5
}
