# Timing repair after the clock tree

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(MTR_SDC)
estimate_parasitics -placement

source $::env(MTR_FLOW)/common/query.tcl
source $::env(MTR_FLOW)/common/clock_hang.tcl

# Give the gates that drive their registers directly their registers back
if {[llength $::gate_direct]} {
  gate_direct_attach
  estimate_parasitics -placement
}

# Move the clock gates beside the trees that they drive, where the level
# sets GATE_FOLLOW_DISTANCE (gate_follow.tcl)
if {[env_var_exists_and_non_empty GATE_FOLLOW_DISTANCE]} {
  source $::env(MTR_FLOW)/common/gate_follow.tcl
  gate_follow $::env(GATE_FOLLOW_DISTANCE)
  estimate_parasitics -placement
}

# Split the tree's slow nets, where the level sets a target (CLOCK_NET_SLEW,
# ps at the slow corner on placement estimates): the tree builder left a
# 120 um net to seven leaf buffers at the top (top-route-16, 198 ps at SS)
proc split_slow_clock_nets {label target} {
  set first [expr {[info exists ::clock_split_next] ? $::clock_split_next : 0}]
  set ::clock_split_next [clock_split_slow $target [lindex $::env(CTS_BUF_LIST) 0] clock_split_ $first]
  estimate_parasitics -placement
  puts "clock_split: $label, [expr {$::clock_split_next - $first}] buffers"
}
if {[env_var_exists_and_non_empty CLOCK_NET_SLEW]} {
  source $::env(MTR_FLOW)/common/eco.tcl
  split_slow_clock_nets "after the tree" $::env(CLOCK_NET_SLEW)
}

# Order the chains by clock leaf, balance the leaves, hang the directly
# driving gates where their registers meet the balanced mean, and clock the
# slices and SRAMs
source $::env(MTR_FLOW)/common/scan_reorder.tcl
if {[env_var_equals LEAF_BALANCE 1]} {
  source $::env(MTR_FLOW)/common/leaf_balance.tcl
}
gate_direct_balance
# Only nets that balancing left near the 150 ps limit are split again: each
# split delays the loads that it moves, and in top-route-17 the second pass
# put three buffers in front of some gates, 85 ps late
if {[env_var_exists_and_non_empty CLOCK_NET_SLEW_LATE]} {
  split_slow_clock_nets "after balancing" $::env(CLOCK_NET_SLEW_LATE)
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
