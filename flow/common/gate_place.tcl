# Clock gate placement

source $::env(MTR_FLOW)/common/query.tcl

proc place_clock_gates {} {
  set moved 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [net_cells_centre $inst GCLK] x y count
    lassign [$inst getLocation] old_x old_y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    set distance [to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
    if {$distance > 20} {
      puts [format "gate_place: %s moved %.1f um to its %d registers" [$inst getName] $distance $count]
    }
    incr moved
  }
  puts "gate_place: $moved clock gates placed at the centre of their registers"
}

# Start each gate's legalization at the centre of its registers
# Global placement left gates far from the registers that they clock (the
# top's intake mask gate 141 um away). The tree builder then clocks such a
# gate early by its own long subtree, and its enable loses the difference.
place_clock_gates
