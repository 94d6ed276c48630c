# Slice ECO on the routed database (eco_run.tcl, or POST_DETAIL_ROUTE_TCL)
#
# The flow's repair runs on wires estimated at global route. On the routed
# slice-route-10, extraction then showed 969 data pins over the 150 ps slew
# limit (85 at global route), 28 register clock pins over 60 ps at TT, all in
# the two slot data trees, and setup at SS 85.9 ps short into those trees
# (runs/slice_route.rst). Two rounds mend that on extracted wires: the first
# the slot clock trees, the second slew, setup and hold.

source $::env(MTR_FLOW)/common/eco.tcl
source $::env(MTR_FLOW)/common/clock_hang.tcl
set_propagated_clock [all_clocks]

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  lassign [eco_center $a] ax ay
  lassign [eco_center $b] bx by
  return [to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc eco_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Net at the head of a clock net's buffer chain: a gate's output or the root
proc eco_tree_head {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Clock leaf nets, by the head of their tree
proc eco_leaves {} {
  set leaves [dict create]
  foreach pin [clock_register_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set head [eco_tree_head $net]
    if {![dict exists $leaves $head] || [lsearch -exact [dict get $leaves $head] $net] < 0} {
      dict lappend leaves $head $net
    }
  }
  return $leaves
}

# Round 1: the slot clock trees
# Each gate moves next to the one buffer that it drives: 37 and 45 um of
# wire from an ICGx1 slewed 211 ps at the buffer. A register pin whose clock
# slews over 55 ps at SS moves to the leaf of its own tree whose buffer is
# nearest, where that buffer is at least 5 um nearer than its own.
proc eco_clock_round {} {
  set block [ord::get_db_block]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
    if {[llength $loads] != 1 || [eco_distance $inst [lindex $loads 0]] < 10.0} {
      continue
    }
    set buffer [lindex $loads 0]
    puts [format "eco: %s moves %.1f um to %s" [$inst getName] [eco_distance $inst $buffer] [$buffer getName]]
    lassign [$buffer getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    incr gates
  }

  set leaves [eco_leaves]
  set moved 0
  foreach pin [clock_register_pins] {
    if {[get_property $pin slew_max_rise] <= 55.0} {
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    set sink [$term getInst]
    set net [$term getNet]
    set own [eco_driver $net]
    set best ""
    set best_distance [expr {[eco_distance $sink $own] - 5.0}]
    foreach leaf [dict get $leaves [eco_tree_head $net]] {
      if {$leaf eq $net} {
        continue
      }
      set distance [eco_distance $sink [eco_driver $leaf]]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $term disconnect
      $term connect $best
      incr moved
    }
  }
  puts "eco: $gates clock gates moved, $moved register clock pins moved to nearer leaves"
}

# Round 2: slew, setup and hold on the extracted wires
# The hold margin is the flow's HOLD_SLACK_MARGIN, which this step does not see.
proc eco_timing_round {} {
  repair_design -verbose
  repair_timing -setup -setup_margin 5 -verbose
  repair_timing -hold -hold_margin 5 -verbose
}

eco_round clock eco_clock_round
eco_round timing eco_timing_round
eco_extract eco_final
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators
