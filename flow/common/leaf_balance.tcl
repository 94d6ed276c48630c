# Clock leaf balancing after the tree

# The tree builder left the top's own registers spread over about 245 ps at
# SS (548 to 793 ps): its taps over the slices move to the free columns and
# the spine, and it balances the clock-gated branches coarsely. Registers
# clocked late then need their lateness in hold buffers on every path from a
# port or an early register. Each clock leaf buffer whose registers fire far
# from the mean is moved: an early one gets a short chain in front of it, and
# a late ungated one is fed from an earlier net of the ungated tree. A leaf
# under a clock gate only ever gets a chain, so that it keeps its gate, and an
# early gate is delayed as a whole first.
set block [ord::get_db_block]
set leaf_window 25.0
set ::leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# The gates that drive their registers directly (gate_direct.tcl), and any
# buffer beside one, are hung on the balanced tree afterwards by
# gate_direct_balance, so balancing leaves them and their registers alone
proc leaf_direct_gate {inst} {
  return [expr {[info exists ::gate_direct] && [lsearch -exact -index 0 $::gate_direct [$inst getName]] >= 0}]
}

proc leaf_behind_direct_gate {buffer} {
  set net [[$buffer findITerm A] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [leaf_direct_gate [$term getInst]]} {
      return 1
    }
  }
  return 0
}

# Registers of core_clk by the buffer that drives their clock pin
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [clock_register_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && ![leaf_behind_direct_gate $driver]} {
      dict lappend groups [$driver getName] [get_property $pin arrival_max_rise]
    }
  }
  return $groups
}

# Clock arrivals of the registers below a clock net, through buffers
proc gate_sink_arrivals {net depth} {
  set arrivals {}
  if {$depth > 12} {
    return $arrivals
  }
  if {$net eq "NULL"} {
    return $arrivals
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {([string match DFF* $master] || [string match SDF* $master]) && [[$term getMTerm] getName] eq "CLK"} {
      lappend arrivals [get_property [clock_pin [$inst getName] CLK] arrival_max_rise]
    } elseif {[string match BUF* $master] && [$inst findITerm Y] ne "NULL"} {
      lappend arrivals {*}[gate_sink_arrivals [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $arrivals
}

# A chain stage's delay at SS, in ps (LEAF_STAGE_PS, or 20)
set ::leaf_stage_ps [expr {[env_var_exists_and_non_empty LEAF_STAGE_PS] ? $::env(LEAF_STAGE_PS) : 20.0}]

# Put a chain of BUFx4 stages in front of a pin
proc leaf_chain {term count} {
  set block [ord::get_db_block]
  set inst [$term getInst]
  set input [$term getNet]
  for {set index 0} {$index < $count} {incr index} {
    set stage [odb::dbInst_create $block $::leaf_master "leaf_balance_$::leaf_stages"]
    $stage setLocation {*}[$inst getLocation]
    $stage setPlacementStatus PLACED
    set net [odb::dbNet_create $block "leaf_balance_${::leaf_stages}_clk"]
    $net setSigType CLOCK
    $term disconnect
    $term connect $net
    [$stage findITerm A] connect $input
    [$stage findITerm Y] connect $net
    set input $net
    incr ::leaf_stages
  }
}

proc leaf_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc leaf_spread {groups} {
  set all [join [dict values $groups]]
  set sorted [lsort -real $all]
  return [format "registers %d, min %.1f, mean %.1f, max %.1f ps" [llength $all] [lindex $sorted 0] [leaf_mean $all] [lindex $sorted end]]
}

set groups [leaf_groups]
if {[dict size $groups] == 0} {
  error "leaf_balance: no clock leaf buffer found"
}
puts "leaf_balance: before, [leaf_spread $groups]"
set ::leaf_stages 0
# Each round measures again, since a stage's delay and a new wire's are
# only estimated
for {set round 1} {$round <= 3} {incr round} {
  set mean [leaf_mean [join [dict values $groups]]]
  set candidates [clock_candidates core_clk]
  set delayed 0
  set moved 0
  # An early clock gate is delayed as a whole, in front of its clock pin:
  # that also gives its enable, which the gate checks against that pin,
  # the time that a chain below the gate would take from it
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      continue
    }
    # Only core_clk's gates: the mean is core_clk's, and top-route-16 had
    # cfg_clk's issue gate delayed by 15 stages to it (cfg_clk skew 343.7 ps)
    if {[leaf_direct_gate $inst] ||
        [lsearch -exact [lmap clock [get_property [clock_pin [$inst getName] CLK] clocks] {get_name $clock}] core_clk] < 0} {
      continue
    }
    set arrivals [gate_sink_arrivals [$gclk getNet] 0]
    if {[llength $arrivals] == 0} {
      continue
    }
    set offset [expr {[leaf_mean $arrivals] - $mean}]
    if {$offset < -$leaf_window} {
      leaf_chain [$inst findITerm CLK] [expr {max(1, round(-$offset / $::leaf_stage_ps))}]
      incr gates
    }
  }
  if {$gates > 0} {
    global_connect
    estimate_parasitics -placement
    set groups [leaf_groups]
  }
  dict for {name arrivals} $groups {
    set buffer [$block findInst $name]
    set offset [expr {[leaf_mean $arrivals] - $mean}]
    set input [[$buffer findITerm A] getNet]
    if {$offset < -$leaf_window} {
      leaf_chain [$buffer findITerm A] [expr {max(1, round(-$offset / $::leaf_stage_ps))}]
      incr delayed
    } elseif {$offset > $leaf_window && [clock_free_net $input]} {
      # Feed the buffer from the ungated net that brings its input nearest
      # the arrival it needs, by the wire estimate of clock_ranked
      set pin [clock_pin $name A]
      set target [expr {[get_property $pin arrival_max_rise] - $offset}]
      lassign [[$buffer findITerm A] getAvgXY] ok x y
      # Only nets that fire earlier than the buffer's input can be upstream of
      # it, so none of them closes a loop
      # A net more than 40 um away would slow the buffer's input past the
      # clock transition limit
      set current [get_property $pin arrival_max_rise]
      set reach [to_dbu 40.0]
      set earlier [lmap candidate $candidates {expr {[lindex $candidate 3] < $current - 5.0
        && abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y) <= $reach ? $candidate : [continue]}}]
      if {[llength $earlier] == 0} {
        continue
      }
      set best [lindex [clock_ranked $earlier $x $y [expr {$target + 30.0}]] 0]
      if {[lindex $best 0] ne $input} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex $best 0]
        incr moved
      }
    }
  }
  global_connect
  estimate_parasitics -placement
  set groups [leaf_groups]
  puts "leaf_balance: round $round, $gates gates and $delayed leaves delayed, $moved leaves moved up the tree, $::leaf_stages stages in all, [leaf_spread $groups]"
  if {$gates + $delayed + $moved == 0} {
    break
  }
}
