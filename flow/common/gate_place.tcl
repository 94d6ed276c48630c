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
    set net [pin_net $inst GCLK]
    if {$net eq "NULL"} {
      error "clock gate [$inst getName] has no output net"
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      set sink [$term getInst]
      if {$sink eq $inst} {
        continue
      }
      set box [$sink getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$xs eq {}} {
      error "clock gate [$inst getName] clocks nothing"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    set distance [to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
    if {$distance > 20} {
      puts [format "gate_place: %s moved %.1f um to its %d registers" [$inst getName] $distance [llength $xs]]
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
