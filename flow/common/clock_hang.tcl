# Clock pins hung on the built tree

# Pin of an instance for a timing query, with the name's brackets escaped once
proc clock_pin {inst_name pin_name} {
  set plain [string map {\\[ [ \\] ]} $inst_name]
  return [get_pins "[string map {[ \\[ ] \\]} $plain]/$pin_name"]
}

# Check that a clock net is reached from the clock port through buffers only
proc clock_free_net {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Ungated tree nets of one clock with their driver's place and arrival
# The top has a tree of each clock, and a net of the other clock's tree
# would put the pin in the wrong domain.
proc clock_candidates {{clock core_clk}} {
  set candidates {}
  foreach pin [get_pins -hierarchical */Y] {
    set cell [get_cells -of_objects $pin]
    if {$cell eq "NULL" || ![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq "NULL"} {
      continue
    }
    set net [sta::sta_to_db_net $net]
    if {[$net getSigType] ne "CLOCK" || ![clock_free_net $net]} {
      continue
    }
    if {[lsearch -exact [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lassign [[[sta::sta_to_db_inst $cell] findITerm Y] getAvgXY] ok x y
    if {$ok && [string is double -strict $arrival]} {
      lappend candidates [list $net $x $y $arrival]
    }
  }
  if {[llength $candidates] == 0} {
    error "clock_hang: no ungated tree net of $clock found"
  }
  return $candidates
}

# Rank the tree nets for a buffer input by the predicted pin arrival
# The buffer and its load take about 30 ps at SS, and the input wire about
# 0.6 ps a micron.
proc clock_ranked {candidates x y target} {
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net cx cy arrival
    set distance [to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
    lappend ranked [list [expr {abs($arrival + 30.0 + 0.6 * $distance - $target) + 0.2 * $distance}] $candidate]
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

# Feed a buffer from the tree net that brings its load pin nearest the target
# The best few predicted nets are each tried and measured.
proc clock_hang {buffer pin candidates x y target} {
  return [lindex [clock_hang_term [$buffer findITerm A] $pin $candidates $x $y $target $target] 0]
}

# Feed a clock input from the tree net that brings a pin nearest the target
# The nets are ranked by clock_ranked for rank_target, and the best few are
# each tried and measured at the pin. Returns the net's candidate and its
# miss in ps.
# Where the level sets CLOCK_NET_SLEW (ps at the slow corner), a net that the
# new load takes over it is taken only if every other is too: at the top,
# gates hung on the leaves near u_select took four leaf nets to 94 to 110 ps
# (top-route-17).
proc clock_hang_term {term pin candidates x y target rank_target} {
  set best {}
  set best_error 1e12
  set limit [expr {[info exists ::env(CLOCK_NET_SLEW)] && $::env(CLOCK_NET_SLEW) ne "" ? $::env(CLOCK_NET_SLEW) : ""}]
  foreach candidate [lrange [clock_ranked $candidates $x $y $rank_target] 0 5] {
    $term disconnect
    $term connect [lindex $candidate 0]
    estimate_parasitics -placement
    set miss [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    set error $miss
    if {$limit ne "" && [clock_net_slew [lindex $candidate 0]] > $limit} {
      set error [expr {$error + 1000.0}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best_miss $miss
      set best $candidate
    }
    if {$error < 8.0} {
      break
    }
  }
  $term disconnect
  $term connect [lindex $best 0]
  return [list $best $best_miss]
}

# Slowest transition at a load of a net, in ps at the slow corner
proc clock_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Clock pins of the core_clk registers
proc clock_register_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match DFF* $cell] && ![string match SDF* $cell]} {
      continue
    }
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Mean clock arrival of the core_clk registers
proc clock_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [clock_register_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
