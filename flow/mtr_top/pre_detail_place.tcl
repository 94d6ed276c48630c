# Port buffers of the pins over the slices

# A north pin over a slice can leave only downward on M7. Global placement
# puts its port buffer under the pin, over the slice, and legalization then
# moved it to the nearest free sites, in the 4.8 um gap between the north-east
# slice and the keep-out: its wire ran east over the slice, where no
# horizontal layer is free, and the top's global route overflowed there. Each
# such buffer starts legalization instead straight below its pin, in the
# spine under the slice.
source $::env(MTR_FLOW)/common/query.tcl
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set slices [lmap inst [instances_of mtr_slice] {$inst getBBox}]
set moved 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$port getBBox]
  if {[$box yMax] < $die_top} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set below ""
  foreach slice $slices {
    if {$x > [$slice xMin] && $x < [$slice xMax] && [$slice yMax] > [$box yMin] - [to_dbu 5]} {
      set below $slice
    }
  }
  if {$below eq ""} {
    continue
  }
  set loads [lmap term [[$port getNet] getITerms] {$term getInst}]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [lindex $loads 0]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {[$below yMin] - [to_dbu 2.0] - $height}]
  incr moved
}
puts "pre_detail_place: $moved north port buffers moved below their pins"

source $::env(MTR_FLOW)/common/gate_place.tcl
