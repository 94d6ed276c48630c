# Top power grid

source $::env(MTR_FLOW)/common/query.tcl

# Connect supplies, the slices' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and low straps for the top's own cells, M7 to M9 over everything
# M8 and M9 carry the supply from the bump pads, and their width is set by the
# top's 2% drop share over the slices (doc/plan.rst, Power): 2.0 um is the
# layers' widest, so the pitch went from 6.4 to 6.08 um, with the 1.0 um that
# the layers need between wide straps and 0.04 um to spare, after top-route-16
# dropped 2.007% on VDD. The cut pitches keep V6 and V8 within the deck's
# spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each slice's M6 supply pins to the M7 straps that cross it
define_pdn_grid -name slices -macro -voltage_domains CORE -cells mtr_slice -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Reach the mask SRAMs' M4 supply pins from the M5 straps
define_pdn_grid -name sram -macro -voltage_domains CORE -cells fakeram7_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
