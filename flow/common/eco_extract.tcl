# Extraction for an ECO round, in a session of its own
#
# detailed_route in a session that had run extract_parasitics found over a
# million violations on the routed slice within a third of its first pass,
# against 31 without the extraction, so eco.tcl extracts here.
read_db $::env(ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
