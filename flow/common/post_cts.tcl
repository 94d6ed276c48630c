# Timing repair after the clock tree

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(MTR_SDC)
estimate_parasitics -placement

# Give the gates that drive their registers directly their registers back
if {[llength $::gate_direct]} {
  gate_direct_attach
  estimate_parasitics -placement
}

# Order the chains by clock leaf, and clock the slices and SRAMs
source $::env(MTR_FLOW)/common/query.tcl
source $::env(MTR_FLOW)/common/scan_reorder.tcl
source $::env(MTR_FLOW)/common/clock_hang.tcl
gate_direct_balance
if {[env_var_equals LEAF_BALANCE 1]} {
  source $::env(MTR_FLOW)/common/leaf_balance.tcl
}
source $::env(MTR_FLOW)/common/block_clock.tcl
source $::env(MTR_FLOW)/common/sram_clock.tcl
estimate_parasitics -placement

# Where the leaves were balanced, the registers' mean arrival moved, so the
# port budgets are read again from the final tree
if {[env_var_equals LEAF_BALANCE 1]} {
  read_sdc $::env(MTR_SDC)
  estimate_parasitics -placement
}

repair_timing_helper

# Legalize, letting the few cells of a full channel move far
# Hold buffers fill the channels between the SRAM columns, and the default
# reach of 100 rows left a handful of cells unplaced.
# Keep the database for inspection when legalization fails.
if {[catch {detailed_placement -max_displacement {2000 400}} message]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
  error $message
}
check_placement -verbose
