# SLVT share

source [file join [file dirname [info script]] common.tcl]
set block [open_database]

# Count SLVT cells and their area
set cells [standard_cells $block]
set count 0
set area 0.0
set slvt_count 0
set slvt_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [master_area $master]
  incr count
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}
if {$count == 0} {
  error "no standard cells in the database"
}

set share [expr {100.0 * $slvt_count / $count}]
set area_share [expr {100.0 * $slvt_area / $area}]
verdict slvt_share [expr {$share <= 28.0}] [format "%.1f%%" $share] 28% \
  [format "%d of %d cells, %.1f%% of %.1f um2 cell area" $slvt_count $count $area_share $area]
