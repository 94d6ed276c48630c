# Hand-off slice views

# Read one corner, because a session with several gives every view the slow
# clock-to-output
set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)

# Read the built tree's constraints in the flow's mode, without port drivers
# The top is built against views in this mode (flow/mtr_slice/views.tcl).
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
set ::block_view 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
read_spef $::env(HANDOFF_SPEF)

# Refuse a port driver
# write_timing_model counts an input's driving cell, the clock port's too,
# into every arc, which makes hold at the top look better than it is.
set written $::env(HANDOFF_LOGS)/views_${corner}_constraints.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set constraints [read $handle]
close $handle
if {[string first set_driving_cell $constraints] >= 0} {
  error "handoff: $::env(HANDOFF_SDC_SOURCE) sets a driving cell in the block view ($written)"
}

# Write the timing model and, at SS, the abstract and the clock insertion
source [file dirname [info script]]/../flow/mtr_slice/view_writer.tcl
set views $::env(HANDOFF_VIEWS)
write_slice_views $views $corner
puts "handoff: slice views at $corner in $views"
