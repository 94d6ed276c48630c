# Plain channels between slices

source [file join [file dirname [info script]] common.tcl]
set block [open_database]

# Pair the slices of each row, west to east
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of $block mtr_slice]]
set channels {}
foreach left $slices {
  set left_box [$left getBBox]
  set nearest ""
  foreach right $slices {
    set right_box [$right getBBox]
    if {[$right_box xMin] < [$left_box xMax] || [$right_box yMin] >= [$left_box yMax] || [$right_box yMax] <= [$left_box yMin]} continue
    if {$nearest eq "" || [$right_box xMin] < [[$nearest getBBox] xMin]} {
      set nearest $right
    }
  }
  if {$nearest eq ""} continue
  set right_box [$nearest getBBox]
  lappend channels [list [$left_box xMax] [expr {max([$left_box yMin], [$right_box yMin])}] \
                         [$right_box xMin] [expr {min([$left_box yMax], [$right_box yMax])}] \
                         "[$left getName]/[$nearest getName]"]
}
if {[llength $channels] == 0} {
  error "found no channel between [llength $slices] mtr_slice instances"
}

# Find the standard cells in each channel
set cells {}
set physical 0
set widths {}
set wide 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set width [microns [expr {$x1 - $x0}]]
  lappend widths [format %.3f $width]
  if {$width > 10.0 + 1e-6} {
    set wide 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} continue
    lappend cells [$inst getName]
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      incr physical
    }
  }
}

set ok [expr {!$wide && [llength $cells] == 0}]
set problems [expr {$wide ? "; a channel is wider than 10 um" : ""}]
verdict channels $ok "[llength $cells] cells" "none, at most 10 um wide" \
  "[llength $channels] channels [join [lmap channel $channels {lindex $channel 4}] {, }], widths [join $widths {, }] um, $physical of the cells taps or fill$problems[expr {[llength $cells] ? "; cells: [lrange $cells 0 4]" : ""}]"
