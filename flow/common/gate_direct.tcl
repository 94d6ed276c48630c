# Clock gates that drive their registers directly, without a tree of their own
#
# The tree builder gives every gated clock net a buffer tree. At the top,
# u_select's 64 destination gates (15 registers each) and the intake's mask
# gates (16 each) got a tree of three buffers apiece, all in the spine beside
# the gates' registers, which is where the top's detailed route crowded
# (runs/top_floorplan.rst). A gate with at most GATE_DIRECT_MAX registers,
# and nothing but registers on its output, instead stands at its registers'
# centre and drives them itself: its registers leave the net before the tree
# is built and come back after it, through one buffer beside the gate.

source $::env(MTR_FLOW)/common/clock_hang.tcl

# Each gate is an ICGx2 that drives its registers through one
# GATE_DIRECT_BUFFER beside it. Sized by register count alone (ICGx3 for 9 to
# 16), a gate's 15 registers spread over 43 um saw 120.5 ps at TT in
# top-route-16 against 60 ps; ICGx8DC's 5.9 fF clock pins hung on the tree's
# leaves took them to 150 to 580 ps (top-route-17); and ICGx5, sized by its
# registers' slew on placement estimates, still gave 88.1 ps at TT on 581
# pins once routed (top-route-19). The gates are sized before the tree,
# since their clock pins load it.
set ::gate_direct_master ICGx2_ASAP7_75t_R

# Before the tree: move each such gate, make it an ICGx2, and take its
# registers off its net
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

proc gate_direct_size {gates} {
  set master [[ord::get_db] findMaster $::gate_direct_master]
  foreach record $gates {
    [lindex $record 0] swapMaster $master
  }
  puts "gate_direct: [llength $gates] gates at $::gate_direct_master, each to drive one $::env(GATE_DIRECT_BUFFER)"
}

# After the tree: give each gate its registers back, through a buffer beside
# it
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
