# Faulty slice: one lookup pin moved to the north edge

set block [ord::get_db_block]
set die [$block getDieArea]
set port [$block findBTerm lk_req_valid]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]
puts "Moved lk_req_valid to the north edge"
