# Faulty top: a signal route on M5 into the keep-out

set block [ord::get_db_block]
lassign [corner_keepout $block] x0 y0 x1 y1
set tech [ord::get_db_tech]
set net [odb::dbNet_create $block keepout_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set x [expr {($x0 + $x1) / 2}]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x [expr {$y0 - [dbu 5]}]
$encoder addPoint $x [expr {($y0 + $y1) / 2}]
$encoder end
puts "Routed keepout_probe on M5 into the keep-out"
