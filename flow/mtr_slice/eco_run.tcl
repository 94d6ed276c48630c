# Slice ECO on a routed database, outside the flow (make slice-eco)
#
# Loads the detailed route's database as the flow's route step does, runs
# the rounds of eco.tcl and writes 5_2_route_eco.odb beside it. The flow's
# own 5_2_route.odb is left as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(MTR_FLOW)/mtr_slice/eco.tcl
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
