# Faulty top: one cell moved into the keep-out

set block [ord::get_db_block]
lassign [corner_keepout $block] x0 y0 x1 y1
set inst [lindex [standard_cells $block] 0]
$inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
puts "Moved [$inst getName] into the keep-out"
