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

# Write the timing model and, once, the abstract
set views $::env(MTR_ROOT)/build/mtr_slice/views
file mkdir $views
write_timing_model -library_name mtr_slice_$corner -cell_name mtr_slice $views/mtr_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mtr_slice.lef
}

# Record the registers' mean clock insertion at SS, which the top's clock
# root is delayed to meet
if {$corner eq "SS"} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match DFF* $cell] || [string match SDF* $cell]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set handle [open $views/mtr_slice_insertion_ps w]
  puts $handle [format "%.1f" [expr {$total / $count}]]
  close $handle
}
puts "Slice views for $corner from $stage in $views"
