# Clock gates beside their trees

# Move each gate further than a limit (um) from its output's loads to their
# centre, once the tree is built. A gate left where global placement put it
# drove its subtree's first buffer over 40 to 48 um of wire in
# slice-route-12 (199.4 ps at SS). Moved before the tree, a gate is balanced
# as a register (slice-route-13a).
proc gate_follow {limit} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    if {[info exists ::gate_direct] && [lsearch -index 0 $::gate_direct [$inst getName]] >= 0} {
      continue
    }
    lassign [net_cells_centre $inst GCLK] x y count
    set box [$inst getBBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2}]
    set gy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [to_microns [expr {abs($x - $gx) + abs($y - $gy)}]]
    if {$distance <= $limit} {
      continue
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "gate_follow: %s moved %.1f um to its %d loads" [$inst getName] $distance $count]
    incr moved
  }
  puts "gate_follow: $moved clock gates moved beside their loads"
}
