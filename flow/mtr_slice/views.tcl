# Slice views for the top

# Read one corner, because a session with several gives every view the slow
# clock-to-output
set corner $::env(VIEW_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints of the built tree without port drivers
set ::clock_tree_built 1
set ::block_view 1
read_sdc $::env(MTR_SDC)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(MTR_FLOW)/common/set_rc.tcl
  estimate_parasitics -placement
}

# Write the timing model and, at SS, the abstract and the clock insertion
set views $::env(MTR_ROOT)/build/mtr_slice/views
source $::env(MTR_FLOW)/mtr_slice/view_writer.tcl
write_slice_views $views $corner
puts "Slice views for $corner from $stage in $views"
