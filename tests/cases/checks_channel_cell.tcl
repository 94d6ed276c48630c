# Faulty top: one cell moved into the channel between the north slices

set block [ord::get_db_block]
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of $block mtr_slice]]
set top_row [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $slices]
lassign [lrange $top_row 0 1] first second
set west [expr {[[$first getBBox] xMin] < [[$second getBBox] xMin] ? $first : $second}]
set box [$west getBBox]
set inst [lindex [standard_cells $block] 0]
$inst setLocation [expr {[$box xMax] + [dbu 4]}] [expr {([$box yMin] + [$box yMax]) / 2}]
puts "Moved [$inst getName] into the channel east of [$west getName]"
