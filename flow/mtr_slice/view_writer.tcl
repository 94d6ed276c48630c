# Slice view writer, shared by the flow's views and the hand-off

# Write the timing model of one corner and, at SS, the abstract and the
# registers' mean clock insertion, which the top's clock root is delayed to
# meet. The caller has read one corner's Liberty, the database, the block's
# constraints and its parasitics.
proc write_slice_views {views corner} {
  file mkdir $views
  write_timing_model -library_name mtr_slice_$corner -cell_name mtr_slice $views/mtr_slice_$corner.lib
  if {$corner ne "SS"} {
    return
  }
  write_abstract_lef -bloat_occupied_layers $views/mtr_slice.lef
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
