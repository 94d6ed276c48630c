# Rev B repair procedures

# Signal pins and output ports over their slew limit, each with its slew:
# {object slew kind} from the timer's report, kind pin or port, clock pins
# left out
# The output ports count as the sign-off counts them: on the top's third
# trial, reg_rdata[22] stood at 148.6 ps at SS, which the pins alone missed.
proc revb_slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name slew]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      if {![sta::is_clock $pin]} {
        lappend found [list $pin $slew pin]
      }
      continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "output"} {
      lappend found [list $port $slew port]
    }
  }
  return $found
}

proc revb_slew_pins {} {
  return [lmap pair [revb_slew_violators] {lindex $pair 0}]
}

# Net of a pin or of an output port
proc revb_object_net {object kind} {
  if {$kind eq "port"} {
    set net [[sta::sta_to_db_port $object] getNet]
    return [expr {$net eq "NULL" ? "" : [get_full_name [get_nets -quiet [$net getName]]]}]
  }
  return [get_full_name [get_nets -of_objects $object]]
}

# Nets of those pins and ports, worst first
proc revb_slew_nets {} {
  set worst [dict create]
  foreach pair [revb_slew_violators] {
    lassign $pair object slew kind
    set net [revb_object_net $object $kind]
    if {$net eq ""} {
      continue
    }
    if {![dict exists $worst $net] || [dict get $worst $net] < $slew} {
      dict set worst $net $slew
    }
  }
  set order [lsort -real -decreasing -stride 2 -index 1 $worst]
  return [dict keys $order]
}

# Worst slew over the pins and output ports of a net
proc revb_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set slew [get_property $port slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Driver of a net that the ECO may resize
# Registers, clock gates and macros keep their masters, because the clock
# tree, the scan chains and the macros are frozen.
proc revb_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1 || [sta::is_clock $drivers]} {
    return ""
  }
  set inst [get_cells -of_objects $drivers]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)} [get_property $inst ref_name]]} {
    return ""
  }
  return $inst
}

proc revb_usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [llength [get_lib_cells -quiet */$name]]
}

# Same cell at the next faster threshold voltage
# The R, L and SL flavours of an ASAP7 cell share one layout, so a swap moves
# no pin and needs no new wire. With barred 0 the list of barred cells is
# not read, only the library.
proc revb_faster {name {barred 1}} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq "" || ($barred ? ![revb_usable $base$next] : ![llength [get_lib_cells -quiet */$base$next]])} {
    return ""
  }
  return $base$next
}

# Stronger cells of the same function and flavour, smallest first
proc revb_stronger {name} {
  if {![regexp {^(.*x)[0-9]+(?:p[0-9]+)?f?(_ASAP7_75t_(?:R|L|SL))$} $name -> family flavour]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$name] 0] area]
  set pattern "^[string map {. \\.} $family]\[0-9\]+(p\[0-9\]+)?f?$flavour\$"
  set found [dict create]
  foreach cell [get_lib_cells */$family*$flavour] {
    set other [get_name $cell]
    if {[regexp $pattern $other] && [get_property $cell area] > $area && [revb_usable $other]} {
      dict set found $other [get_property $cell area]
    }
  }
  return [dict keys [lsort -real -stride 2 -index 1 $found]]
}

proc revb_replace {inst name} {
  replace_cell $inst [lindex [get_lib_cells */$name] 0]
}

# Driver of a net that may take a faster flavour
# A register keeps its size, but another flavour of it has the same layout,
# pins and function, so it stays the same sink of the same clock tree and
# the same link of its scan chain. Clock gates and macros keep their
# masters.
proc revb_flavour_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1 || [sta::is_clock $drivers]} {
    return ""
  }
  set inst [get_cells -of_objects $drivers]
  if {[regexp {^(ICG|fakeram)} [get_property $inst ref_name]]} {
    return ""
  }
  return $inst
}

# Faster flavour of a driver: a register's own flavours are taken even where
# the list of barred cells names them, since that list keeps the repairs
# from adding scan flip-flops, not a flip-flop from changing flavour
proc revb_faster_driver {inst} {
  set name [get_property $inst ref_name]
  return [revb_faster $name [expr {![regexp {^(DFF|SDF|DHL|DLL)} $name]}]]
}

# Swap the drivers of slow nets to faster flavours
proc revb_swap_flavours {passes} {
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count 0
    foreach name [revb_slew_nets] {
      set inst [revb_flavour_driver [get_nets $name]]
      if {$inst eq ""} {
        continue
      }
      set target [revb_faster_driver $inst]
      if {$target ne ""} {
        revb_replace $inst $target
        incr count
      }
    }
    incr swapped $count
    puts "eco: flavour pass $pass swapped $count drivers, [llength [revb_slew_pins]] signal pins over the limit"
  }
  return $swapped
}

# Upsize the drivers of slow nets where a stronger cell meets the limit
# A driver that no stronger cell brings under the limit keeps its master, and
# its net is left for buffering. With routed 1, on the routed wires, it
# takes instead the stronger cell that leaves its net fastest, if that is at
# least 5% faster than its own.
proc revb_upsize {passes limit {routed 0}} {
  set resized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count 0
    foreach name [revb_slew_nets] {
      set net [get_nets $name]
      set inst [revb_driver $net]
      if {$inst eq ""} {
        continue
      }
      set original [get_property $inst ref_name]
      set own [revb_net_slew $net]
      set chosen ""
      set best ""
      set best_slew $own
      foreach candidate [revb_stronger $original] {
        revb_replace $inst $candidate
        set slew [revb_net_slew $net]
        if {$slew <= $limit} {
          set chosen $candidate
          break
        }
        if {$slew < $best_slew} {
          set best $candidate
          set best_slew $slew
        }
      }
      if {$chosen eq "" && $routed && $best ne "" && $best_slew < 0.95 * $own} {
        set chosen $best
        revb_replace $inst $best
      }
      if {$chosen eq ""} {
        revb_replace $inst $original
      } else {
        incr count
      }
    }
    incr resized $count
    puts "eco: upsizing pass $pass resized $count drivers, [llength [revb_slew_pins]] signal pins over the limit"
    if {$count == 0} {
      break
    }
  }
  return $resized
}

proc revb_instance_count {} {
  return [llength [get_cells *]]
}

# Buffer slow nets, worst first, within a number of new cells
# repair_design takes every net that breaks a limit, so all slow nets but a
# batch are held with dont_touch while it runs. A batch is a third of the
# cells left, since one net can take several buffers, and a net that a batch
# could not mend is not tried again.
proc revb_buffer_slew {budget} {
  set added 0
  set tried [dict create]
  while {$budget - $added >= 3} {
    set slow [revb_slew_nets]
    set untried [lmap net $slow {expr {[dict exists $tried $net] ? [continue] : $net}}]
    set batch [lrange $untried 0 [expr {($budget - $added) / 3 - 1}]]
    if {![llength $batch]} {
      break
    }
    foreach net $batch {
      dict set tried $net 1
    }
    set held [lmap net $slow {expr {$net in $batch ? [continue] : $net}}]
    if {[llength $held]} {
      set_dont_touch [get_nets $held]
    }
    set before [revb_instance_count]

    # Estimate the new nets from placement
    # Once hold repair has run, repair_design builds its buffer trees from
    # the routed database's global routes, which miss pins (RSZ-0074).
    est::set_parasitics_src placement
    repair_design
    incr added [expr {[revb_instance_count] - $before}]
    if {[llength $held]} {
      unset_dont_touch [get_nets $held]
    }
    puts "eco: buffered [llength $batch] slow nets, $added cells added of $budget"
  }
  return $added
}

# Repair hold with at most a number of new buffers
# repair_timing checks its limit between passes, so one pass can overshoot
# it. The newest buffers beyond the budget are then removed by name; an empty
# name list would make remove_buffers strip every buffer.
proc revb_hold {label budget} {
  if {$budget <= 0} {
    puts "eco: hold repair $label skipped, no cells left"
    return 0
  }
  set before [get_cells *]
  set percent [expr {100.0 * $budget / [llength $before]}]
  if {[catch {repair_timing -hold -hold_margin $::env(REVB_HOLD_MARGIN) -max_buffer_percent $percent} message]} {
    puts "eco: hold repair $label stopped at its limit: $message"
  }
  set known [dict create]
  foreach cell $before {
    dict set known [get_full_name $cell] 1
  }
  set new [lmap cell [get_cells *] {expr {[dict exists $known [get_full_name $cell]] ? [continue] : [get_full_name $cell]}}]
  if {[llength $new] > $budget} {
    set newest [lsort -decreasing -dictionary $new]
    set excess [lrange $newest 0 [expr {[llength $new] - $budget - 1}]]
    remove_buffers {*}$excess
    puts "eco: hold repair $label removed [llength $excess] buffers beyond its budget"
  }
  set added [expr {[revb_instance_count] - [llength $before]}]
  puts "eco: hold repair $label added $added buffers"
  return $added
}

# Slack, slew and cell figures of the loaded design
proc revb_figures {label} {
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set worst [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "met"}]
      puts "eco: $label $check at $corner $worst, [llength $ends] failing endpoints"
    }
  }
  set pins [revb_slew_violators]
  set worst 0.0
  foreach pair $pins {
    set worst [expr {max($worst, [lindex $pair 1])}]
  }
  puts "eco: $label [llength $pins] signal pins and output ports over the slew limit, worst [format %.1f $worst] ps,\
    [sta::max_slew_violation_count] pins with clock pins"
}

# Mend on the routed wires by threshold-flavour swaps alone
# The flavours of an ASAP7 cell share one layout, so no pin moves and every
# wire stays. The round times the extraction of the routed wires and swaps
# the slow nets' drivers first (registers may take a faster flavour of
# themselves, as before the route), then cells on setup paths, then cells on
# hold paths, where registers, clock gates and macros keep their masters.
proc revb_routed_round {} {
  set ::eco_keep_masters {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)}
  set ::eco_port_budgets 1
  eco_extract revb_routed
  revb_figures "Rev B routed"
  set places [eco_places]
  revb_swap_flavours 2
  eco_setup_flavours $::env(ECO_SETUP_MARGIN) $::env(REVB_HOLD_MARGIN)
  eco_hold_flavours $::env(REVB_HOLD_MARGIN)
  set moved [llength [eco_changed_cells $places]]
  if {$moved} {
    error "eco: $moved cells were added, moved or given another layout by the routed round"
  }
  revb_figures "Rev B after flavour swaps"
}

# Resize and buffer the nets that the flavours left slow, on the routed wires
# A resized driver keeps its net's extracted wire, so each size is timed
# on the wire that it will drive. On the top's fourth trial the flavour
# round left 30 pins and output ports over 100 ps: output ports and long
# nets behind drivers that the estimates had found strong enough, and one
# buffer with 56 loads (runs/revb.rst). The round's nets are routed again
# by eco_round.
proc revb_routed_slew_edits {budget} {
  if {[env_var_exists_and_non_empty REVB_REPAIR_SLEW]} {
    set_max_transition $::env(REVB_REPAIR_SLEW) [current_design]
  }
  set resized [revb_upsize 2 $::env(REVB_SLEW_TARGET) 1]
  # The hold repair's delay cells keep their masters: no hold repair
  # follows this round, and in its first test (revb-top-round-1)
  # repair_design made an input port's HB3xp67 a BUFx2, which took hold at
  # FF to -5.3 ps
  set delay_cells [get_cells -quiet -filter "ref_name =~ HB*" *]
  if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
  }
  set added [revb_buffer_slew $budget]
  if {[llength $delay_cells]} {
    unset_dont_touch $delay_cells
  }
  puts "eco: routed slew round resized $resized drivers and added $added cells of $budget"
}
