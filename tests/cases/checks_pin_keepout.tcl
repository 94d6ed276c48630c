# Faulty top: one register pin moved over the keep-out

set block [ord::get_db_block]
set die [$block getDieArea]
set port [$block findBTerm reg_req]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set x [expr {[$die xMax] - [dbu 30]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x $bottom [expr {$x + $width}] [$die yMax]
puts "Moved reg_req over the keep-out"
