# Faulty top: an M6 strap through the keep-out

set block [ord::get_db_block]
lassign [corner_keepout $block] x0 y0 x1 y1
set net [lindex [lmap net [$block getNets] {expr {[$net getSigType] eq "POWER" ? $net : [continue]}}] 0]
set wire [odb::dbSWire_create $net ROUTED]
set y [expr {($y0 + $y1) / 2}]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M6] $x0 $y $x1 [expr {$y + [dbu 0.5]}] STRIPE
puts "Added an M6 strap of [$net getName] through the keep-out"
