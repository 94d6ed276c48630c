# Slice ECO on the routed database (eco_run.tcl, or POST_DETAIL_ROUTE_TCL)
#
# On the routed slice-route-12, extraction showed setup 34.4 ps short at SS
# into slot 0's registers and hold 1.8 ps short at FF on one port path
# (runs/slice_route.rst). Both are mended here by threshold-flavour swaps
# alone: the flavours of an ASAP7 cell share one layout, so no pin moves and
# every wire stays, and no detailed route is needed. The round checks that.
#
# The clock and slew round below (ECO_CLOCK_ROUND=1) was tried as well: on
# placement estimates it mended every clock net but cost setup and hold,
# and its detailed route through the slice's crowded strip started at 16,496
# markers and was not converging, so it is not run by default.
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

# Signal pin slews of one clock net at SS, worst first
proc eco_clock_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Split a slow clock net with a new buffer
# A clock gate's output gets the buffer beside the gate, which then drives
# the long wire. Any other net keeps its nearer loads, and its farther ones,
# those over half the farthest load's distance from the driver, move to a
# buffer halfway between the driver and their centre.
proc eco_split_clock_net {net master index} {
  set driver [eco_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    return 0
  }
  lassign [eco_center $driver] dx dy
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set far $loads
    set x $dx
    set y $dy
  } else {
    set farthest 0.0
    foreach pin $loads {
      set farthest [expr {max($farthest, [eco_distance $driver [[sta::sta_to_db_pin $pin] getInst]])}]
    }
    set far {}
    set sx 0.0
    set sy 0.0
    foreach pin $loads {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[eco_distance $driver $inst] > 0.5 * $farthest} {
        lappend far $pin
        lassign [eco_center $inst] lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
      }
    }
    set x [expr {int(($dx + $sx / [llength $far]) / 2)}]
    set y [expr {int(($dy + $sy / [llength $far]) / 2)}]
  }
  set slew [eco_clock_net_slew $net]
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $far \
    -location [list [to_microns $x] [to_microns $y]] -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
  puts [format "eco: %s (%.1f ps) gets eco_clkbuf_%d at (%.1f, %.1f) um for %d of %d loads" \
    [$net getName] $slew $index [to_microns $x] [to_microns $y] [llength $far] [llength $loads]]
  return 1
}

# Round 1: clock nets over the target, in passes until none is left
# New nets are timed on placement estimates, so the target is set below the
# 70 ps of the requirements.
proc eco_clock_round {} {
  est::set_parasitics_src placement
  set master [lindex [get_lib_cells */$::env(ECO_CLOCK_BUFFER)] 0]
  set index 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set slow {}
    foreach net [sta::find_all_clk_nets] {
      if {[eco_clock_net_slew $net] > $::env(ECO_CLOCK_SLEW)} {
        lappend slow $net
      }
    }
    if {![llength $slow]} {
      break
    }
    foreach net $slow {
      incr index [eco_split_clock_net $net $master $index]
    }
  }
  puts "eco: $index clock buffers added"
}

# Round 2: slew, setup and hold on the extracted wires
# The hold margin keeps room for flat timing, where hold inside a slice
# reads 4 to 6 ps worse than alone.
proc eco_timing_round {} {
  est::set_parasitics_src placement
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Slack per corner, data slews and the slowest clock net
proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set path [find_timing_paths -path_delay $side -corner $corner]
      puts [format "eco: %s %s at %s %.1f ps, %d failing endpoints" $label $check $corner \
        [sta::time_sta_ui [$path slack]] [llength $ends]]
    }
  }
  set worst 0.0
  set worst_net ""
  foreach net [sta::find_all_clk_nets] {
    set slew [eco_clock_net_slew $net]
    if {$slew > $worst} {
      set worst $slew
      set worst_net [$net getName]
    }
  }
  puts [format "eco: %s slowest clock net %s at %.1f ps; %d pins over their slew limit" $label $worst_net $worst \
    [sta::max_slew_violation_count]]
}

# Slower flavour of a master, or none: R is the slowest
proc eco_slower {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Faster flavour of a master, or none: SL is the fastest
proc eco_faster {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# A timer name as a pattern that matches only itself
proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Data pins of each path end, from the endpoint back to the launching
# register's output, by name
# Names are taken before any other timing query, since a query can drop the
# timer's path ends.
proc eco_data_pins {ends} {
  set paths {}
  foreach end $ends {
    set data {}
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {[string match */CLK $name]} {
        break
      }
      lappend data $name
    }
    lappend paths $data
  }
  return $paths
}

# Setup by faster flavours on the data path
# Each pass takes the worst path of every endpoint short of the margin, and
# speeds up every cell on it whose output keeps enough hold slack. No cell
# is added. (repair_timing -sequence vt_swap stopped with a crash here.)
proc eco_setup_flavours {margin hold_margin} {
  set swapped 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    # Choose on this pass's paths first: a swap drops the timer's paths
    set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
    set swaps [dict create]
    foreach data [eco_data_pins $ends] {
      foreach name $data {
        set pin [get_pins [eco_escape $name]]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set faster [eco_faster [get_property $cell ref_name]]
        if {$faster ne "" && [get_property $pin slack_min] >= $hold_margin + 10.0} {
          dict set swaps [get_full_name $cell] $faster
        }
      }
    }
    dict for {name master} $swaps {
      replace_cell [get_cells [eco_escape $name]] [lindex [get_lib_cells */$master] 0]
    }
    incr swapped [dict size $swaps]
    if {[dict size $swaps] == 0} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]]
  puts "eco: setup, $swapped flavour swaps, $left endpoints left under $margin ps"
}

# Hold by slower flavours on the data path
# Each pass takes the worst path of every endpoint short of the margin, and
# slows one cell on it, from the launching register on, whose output keeps
# enough setup slack. No cell is added.
proc eco_hold_flavours {margin} {
  set swapped 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    # Choose on this pass's paths first: a swap drops the timer's paths
    set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
    set swaps [dict create]
    foreach data [eco_data_pins $ends] {
      # The launching register first, the endpoint's own cell never
      foreach name [lreverse [lrange $data 1 end]] {
        set pin [get_pins [eco_escape $name]]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set slower [eco_slower [get_property $cell ref_name]]
        if {$slower ne "" && [get_property $pin slack_max] >= $margin + 20.0} {
          dict set swaps [get_full_name $cell] $slower
          break
        }
      }
    }
    dict for {name master} $swaps {
      replace_cell [get_cells [eco_escape $name]] [lindex [get_lib_cells */$master] 0]
    }
    incr swapped [dict size $swaps]
    if {[dict size $swaps] == 0} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]]
  puts "eco: hold, $swapped cells slowed, $left endpoints left under $margin ps"
}

# Flavour swaps on the extracted wires
proc eco_flavour_round {} {
  eco_extract eco_flavours
  eco_report "routed wires"
  set places [eco_places]
  eco_setup_flavours $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
  eco_hold_flavours $::env(ECO_HOLD_MARGIN)
  set moved 0
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] ||
        [dict get $places $name] ne "[$inst getLocation] [$inst getOrient] [eco_footprint [$inst getMaster]]"} {
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved cells were added, moved or given another layout by the flavour round"
  }
  eco_report "after flavour swaps"
}

# A dry run times the edits on placement estimates and routes nothing
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  eco_extract eco_dry
  eco_report "routed wires"
  eco_clock_round
  eco_report "clock estimate"
  eco_timing_round
  eco_report "repair estimate"
  return
}
if {[info exists ::env(ECO_CLOCK_ROUND)] && $::env(ECO_CLOCK_ROUND)} {
  eco_round repair {eco_report "routed wires"; eco_clock_round; eco_timing_round}
  eco_extract eco_final
  eco_report "after the round"
} else {
  eco_flavour_round
}
