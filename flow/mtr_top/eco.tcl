# Top ECO on the routed database (the flow's POST_DETAIL_ROUTE_TCL, or make
# top-eco)
#
# The flow's repairs time estimated wires; on the routed wires a few paths
# stay short of setup and hold. The default round swaps threshold flavours
# only, as the slice's does: the flavours of a cell share one layout, so no
# pin moves, no wire changes and no detailed route is needed.
#
# The repair round (ECO_REPAIR_ROUND=1) buffers the slow data nets, speeds up
# the slow paths, repairs hold and routes the changed nets again. On
# top-route-16 its detailed route ended its 64 iterations with 591 markers,
# 274 of them at x 20 to 40 um, y 120 to 140 um in the spine's west end, one
# of the places where the top's cells stand densest (runs/top_floorplan.rst).
# Splitting the slow clock nets as well (ECO_CLOCK_ROUND=1) left four nets
# into the slices' clock pins at 220 ps on estimates and hold at FF at
# -15.3 ps.

source $::env(MTR_FLOW)/common/eco.tcl
eco_keep_router_database

# Read the constraints afresh, so that the port budgets count from the
# routed tree's registers, as sign-off reads them, and again on each
# extraction (eco_extract): on top-route-18, read before it, the budgets
# left 32 input paths 18.8 ps short of setup at sign-off that the round
# had timed as met
set ::clock_tree_built 1
read_sdc $::env(MTR_SDC)
set_propagated_clock [all_clocks]
set ::eco_port_budgets 1

# The global-route hooks of an ECO round (eco_hooks.tcl)
source $::env(MTR_FLOW)/mtr_top/eco_hooks.tcl

proc eco_top_round {} {
  est::set_parasitics_src placement
  repair_design -verbose
  eco_setup_flavours $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

proc eco_top_clock_round {} {
  if {[info exists ::env(ECO_CLOCK_ROUND)] && $::env(ECO_CLOCK_ROUND)} {
    eco_clock_round
  }
}
# Hold across the slices' boundary and from the top's input ports
# Flat timing (make flat-timing) reads hold on paths out of a slice up to
# 10.8 ps worse than the top's own timing on the slice's views: on
# top-route-20, -8.2 ps against +2.6 ps at FF from a slice's chain output
# into a u_select scan input. It also reads the input ports' budgets
# against the mean clock of every register, the slices' included, which on
# top-route-20's boundary ECO put an input path 9.3 ps worse (lk_req_group[7]
# into g_ingress[0]: +4.1 ps in the top's sign-off, -5.2 ps flat). Each data
# or scan input of a register that a slice's pin or an input port leads to,
# with under ECO_BOUNDARY_HOLD_MARGIN ps of hold at the fast corner, gets a
# delay cell (ECO_BOUNDARY_HOLD_CELL) in front of it, on free sites beside
# its cell.
proc eco_boundary_hold_edits {} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_BOUNDARY_HOLD_MARGIN)]
  # Each path end's pin and slack before eco_data_pins queries the timer,
  # which can drop the path ends
  set records [lmap end $ends {list [$end pin] [sta::time_sta_ui [$end slack]]}]
  set endpoints {}
  foreach record $records data [eco_data_pins $ends] {
    lassign $record end_pin slack
    # Register inputs only: an output port has no cell to stand beside
    set end_term [sta::sta_to_db_pin $end_pin]
    if {$end_term eq "NULL" || [[$end_term getMTerm] getName] ni {D SI}} {
      continue
    }
    foreach pin $data {
      set term [sta::sta_to_db_pin $pin]
      if {($term ne "NULL" && [[[$term getInst] getMaster] isBlock]) ||
          ($term eq "NULL" && [string first / [get_full_name $pin]] < 0)} {
        lappend endpoints $record
        break
      }
    }
  }
  set master [lindex [get_lib_cells */$::env(ECO_BOUNDARY_HOLD_CELL)] 0]
  set index 0
  foreach record $endpoints {
    lassign $record pin slack
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [eco_center $inst] x y
    set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [to_microns $x] [to_microns $y]] -buffer_name eco_hold_buf_$index -net_name eco_hold_net_$index]]
    set over [llength [eco_place_free $cell $x $y]]
    puts [format "eco_hold: %s (%.1f ps at FF) gets %s, %.1f um from its cell, with %d other nets over it" \
      [get_full_name $pin] $slack [$cell getName] [eco_distance $cell $inst] $over]
    incr index
  }
  puts "eco: $index delay cells in front of path ends that a slice or an input port leads to"
}

# Clock nets over ECO_CLOCK_NET_SLEW at SS, each split once on free sites
proc eco_clock_net_edits {} {
  set index 0
  foreach net [sta::find_all_clk_nets] {
    if {[clock_net_slew $net] > $::env(ECO_CLOCK_NET_SLEW)} {
      incr index [eco_split_clock_net $net [lindex [get_lib_cells */$::env(ECO_CLOCK_BUFFER)] 0] $index eco_clk]
    }
  }
  puts "eco: $index clock buffers added"
}

# Slow nets on the routed wires, mended ahead of the delay cells
# (eco_slew_edits in common/eco.tcl, with ECO_SLEW_EDITS=1): a net with a
# register clock pin over ECO_CLOCK_PIN_SLEW, another pin over ECO_DATA_SLEW
# or, as a clock net, a load over ECO_CLOCK_NET_SLEW (ps at SS or FF) gets
# its driver's fastest flavour and, if still slow, a buffer. The split
# clock nets move their registers' clocks, so the delay cells are chosen
# after them, on placement estimates of the new nets.
proc eco_boundary_round {} {
  eco_report "routed wires"
  eco_free_places_begin
  if {[env_var_equals ECO_SLEW_EDITS 1]} {
    eco_slew_edits
    est::set_parasitics_src placement
    eco_report "slew edits on estimates"
  }
  if {[env_var_exists_and_non_empty ECO_BOUNDARY_HOLD_MARGIN]} {
    eco_boundary_hold_edits
  }
  if {[env_var_equals ECO_CLOCK_NET_SPLIT 1]} {
    eco_clock_net_edits
  }
}

# A dry run times the edits on placement estimates and routes nothing
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  eco_extract eco_dry
  eco_report "routed wires"
  eco_top_clock_round
  eco_top_round
  eco_report "repair estimate"
  return
}
if {[info exists ::env(ECO_REPAIR_ROUND)] && $::env(ECO_REPAIR_ROUND)} {
  eco_round repair {eco_report "routed wires"; eco_top_clock_round; eco_top_round}
  eco_extract eco_final
  eco_report "after the round"
} elseif {[env_var_exists_and_non_empty ECO_BOUNDARY_HOLD_MARGIN] || [env_var_equals ECO_CLOCK_NET_SPLIT 1] ||
          [env_var_equals ECO_SLEW_EDITS 1]} {
  eco_round boundary eco_boundary_round
  eco_flavour_round
} else {
  eco_flavour_round
}
