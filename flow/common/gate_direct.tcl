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

# Sizes by register count: at most 8, 16 and more
set ::gate_direct_sizes {8 ICGx2_ASAP7_75t_R 16 ICGx3_ASAP7_75t_R 1000000 ICGx4_ASAP7_75t_R}

# Before the tree: move each such gate and take its registers off its net
proc gate_direct_detach {max} {
  set ::gate_direct {}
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
    set names {}
    foreach term $sinks {
      lappend names [list [[$term getInst] getName] [[$term getMTerm] getName]]
      $term disconnect
    }
    lappend ::gate_direct [list [$inst getName] [$net getName] $names]
  }
  puts "gate_direct: [llength $::gate_direct] clock gates drive their registers directly"
}

# After the tree: give each gate its registers back and size it
proc gate_direct_attach {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach record $::gate_direct {
    lassign $record gate_name net_name names
    set gate [$block findInst $gate_name]
    set net [$block findNet $net_name]
    foreach pair $names {
      lassign $pair inst_name pin_name
      [[$block findInst $inst_name] findITerm $pin_name] connect $net
    }
    foreach {count master} $::gate_direct_sizes {
      if {[llength $names] <= $count} {
        $gate swapMaster [$db findMaster $master]
        break
      }
    }
  }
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
