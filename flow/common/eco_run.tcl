# A level's ECO on a routed database, in a session of its own
# (make slice-eco, make top-eco)
#
# The slice's flow runs its eco.tcl as its POST_DETAIL_ROUTE_TCL, in the
# detailed route's session. This script runs a level's ECO_SCRIPT on a
# database that the router wrote, ECO_INPUT, loaded as the route step loads
# it, and writes ECO_OUTPUT beside it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source $::env(ECO_SCRIPT)
if {![info exists ::env(ECO_DRY_RUN)] || !$::env(ECO_DRY_RUN)} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
}
