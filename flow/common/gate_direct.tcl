# Clock gates that drive their registers directly, without a tree of their own
#
# The tree builder gives every gated clock net a buffer tree. At the top,
# u_select's 64 destination gates (15 registers each) and the intake's mask
# gates (16 each) got a tree of three buffers apiece, all in the spine beside
# the gates' registers, which is where the top's detailed route crowded
# (runs/top_floorplan.rst). A gate with at most GATE_DIRECT_MAX registers,
# and nothing but registers on its output, instead stands at its registers'
# centre and drives them itself: its registers leave the net before the tree
# is built and come back after it, and the gate is sized to its load.

source $::env(MTR_FLOW)/common/clock_hang.tcl

# Sizes, weakest first
# Each gate takes the first whose registers' clock slew at the slow corner,
# on placement estimates, is at most GATE_DIRECT_SLEW ps. Sized by register
# count alone (ICGx3 for 9 to 16), a gate's 15 registers spread over 43 um
# saw 120.5 ps at TT in top-route-16 against 60 ps. The gates are sized
# before the tree, since their clock pins load it. ICGx5 is the largest: the
# DC sizes' clock pins take 5.9 fF against 2.2 fF, and 70 ICGx8DC hung on the
# tree's leaves took them to 150 to 580 ps. A gate still too slow at ICGx5
# gets a buffer beside it after the tree (CLOCK_NET_SLEW, post_cts.tcl).
set ::gate_direct_sizes {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

# Before the tree: move each such gate, size it, and take its registers off
# its net
proc gate_direct_detach {max} {
  set ::gate_direct {}
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    set plain 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set master [[[$term getInst] getMaster] getName]
      if {!([string match DFF* $master] || [string match SDF* $master]) || [[$term getMTerm] getName] ne "CLK"} {
        set plain 0
        break
      }
      lappend sinks $term
    }
    if {!$plain || [llength $sinks] == 0 || [llength $sinks] > $max} {
      continue
    }
    set sx 0
    set sy 0
    foreach term $sinks {
      set box [[$term getInst] getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setLocation [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
    lappend gates [list $inst $net $sinks]
  }
  gate_direct_size $gates
  foreach record $gates {
    lassign $record inst net sinks
    set names {}
    foreach term $sinks {
      lappend names [list [[$term getInst] getName] [[$term getMTerm] getName]]
      $term disconnect
    }
    lappend ::gate_direct [list [$inst getName] [$net getName] $names]
  }
  puts "gate_direct: [llength $::gate_direct] clock gates drive their registers directly"
}

# Size each gate to its registers, timed with the clocks propagated
# With GATE_DIRECT_BUFFER set, each gate drives its registers through one
# such buffer beside it (gate_direct_attach), so the gate itself stays the
# smallest size.
proc gate_direct_size {gates} {
  if {![llength $gates]} {
    return
  }
  if {[env_var_exists_and_non_empty GATE_DIRECT_BUFFER]} {
    set master [[ord::get_db] findMaster [lindex $::gate_direct_sizes 0]]
    foreach record $gates {
      [lindex $record 0] swapMaster $master
    }
    puts "gate_direct: [llength $gates] gates at [lindex $::gate_direct_sizes 0], each to drive one $::env(GATE_DIRECT_BUFFER)"
    return
  }
  set db [ord::get_db]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target $::env(GATE_DIRECT_SLEW)
  set worst 0.0
  set counts [dict create]
  foreach record $gates {
    lassign $record gate net sinks
    set pins [lmap term $sinks {clock_pin [[$term getInst] getName] [[$term getMTerm] getName]}]
    foreach master $::gate_direct_sizes {
      $gate swapMaster [$db findMaster $master]
      set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
      if {$slew <= $target} {
        break
      }
    }
    dict incr counts $master
    set worst [expr {max($worst, $slew)}]
  }
  unset_propagated_clock [all_clocks]
  puts [format "gate_direct: sizes %s, slowest register clock %.1f ps (target %s ps)" $counts $worst $target]
}

# After the tree: give each gate its registers back, through a buffer beside
# it where GATE_DIRECT_BUFFER is set
# Placement estimates at CLOCK_WIRE_RC put an ICGx5's 15 registers under
# 65 ps at SS, but routed they saw up to 118 ps (88.1 ps at TT) in
# top-route-19: their nets run on the thin layers, where the wires that the
# figures were fitted to do not.
proc gate_direct_attach {} {
  set block [ord::get_db_block]
  foreach record $::gate_direct {
    lassign $record gate_name net_name names
    set net [$block findNet $net_name]
    foreach pair $names {
      lassign $pair inst_name pin_name
      [[$block findInst $inst_name] findITerm $pin_name] connect $net
    }
  }
  if {![env_var_exists_and_non_empty GATE_DIRECT_BUFFER]} {
    return
  }
  estimate_parasitics -placement
  set master [lindex [get_lib_cells */$::env(GATE_DIRECT_BUFFER)] 0]
  set index 0
  foreach record $::gate_direct {
    lassign $record gate_name net_name names
    set gate [$block findInst $gate_name]
    lassign [[$gate findITerm GCLK] getAvgXY] ok x y
    set pins [lmap pair $names {clock_pin {*}$pair}]
    insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [to_microns $x] [to_microns $y]] -buffer_name gate_direct_buf_$index -net_name gate_direct_net_$index
    incr index
  }
  puts "gate_direct: $index gates drive their registers through one $::env(GATE_DIRECT_BUFFER) each"
}

# Hang each such gate's clock pin where its registers meet the tree's mean
# The tree builder timed each gate's clock pin as a register's, so without
# this its registers fire a gate's delay after the rest. Each gate's pin is
# moved to the ungated tree net that brings its registers nearest the mean
# of the registers on buffer leaves (clock_hang_term in clock_hang.tcl).
proc gate_direct_balance {} {
  if {![llength $::gate_direct]} {
    return
  }
  set block [ord::get_db_block]
  set direct [dict create]
  foreach record $::gate_direct {
    foreach pair [lindex $record 2] {
      dict set direct [lindex $pair 0] 1
    }
  }
  set total 0.0
  set count 0
  foreach pin [clock_register_pins] {
    if {[dict exists $direct [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$total / $count}]
  set candidates [clock_candidates core_clk]
  set errors {}
  foreach record $::gate_direct {
    lassign $record gate_name net_name names
    set gate [$block findInst $gate_name]
    set clock_term [$gate findITerm CLK]
    set register [clock_pin {*}[lindex $names 0]]
    set before [get_property $register arrival_max_rise]
    set lag [expr {$before - [get_property [clock_pin $gate_name CLK] arrival_max_rise]}]
    lassign [$clock_term getAvgXY] ok x y
    set hung [clock_hang_term $clock_term $register $candidates $x $y $mean [expr {$mean - $lag + 30.0}]]
    lappend errors [lindex $hung 1]
  }
  estimate_parasitics -placement
  puts [format "gate_direct: %d gates hung for a register mean of %.1f ps, worst miss %.1f ps" \
    [llength $::gate_direct] $mean [tcl::mathfunc::max {*}$errors]]
}
