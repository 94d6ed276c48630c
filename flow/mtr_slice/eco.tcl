# Slice ECO on the routed database (eco_run.tcl, or POST_DETAIL_ROUTE_TCL)
#
# On the routed slice-route-12, extraction showed setup 34.4 ps short at SS
# into slot 0's registers and hold 1.8 ps short at FF on one port path
# (runs/slice_route.rst). Both are mended here by threshold-flavour swaps
# alone: the flavours of an ASAP7 cell share one layout, so no pin moves and
# every wire stays, and no detailed route is needed. The round checks that.
#
# The clock and timing round below (ECO_CLOCK_ROUND=1) was tried as well: on
# placement estimates it mended every clock net but cost setup and hold,
# and its detailed route through the slice's crowded strip started at 16,496
# markers and was not converging, so it is not run by default.
source $::env(MTR_FLOW)/common/eco.tcl
eco_keep_router_database
set_propagated_clock [all_clocks]

# Slew, setup and hold on the extracted wires, after the clock round
# The hold margin keeps room for flat timing, where hold inside a slice
# reads 4 to 6 ps worse than alone.
proc eco_timing_round {} {
  est::set_parasitics_src placement
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Each slow net's driver at its fastest flavour, on the extracted wires
# The flavours share one layout, so no pin moves and no wire changes. The
# drivers are then kept from the hold round's slower flavours. On
# slice-route-12's router database this was the first step of slice-eco-4,
# whose buffers then needed a route that did not converge
# (runs/slice_route.rst).
proc eco_slew_flavours {} {
  set nets [eco_slow_nets 1]
  set swapped 0
  dict for {net clock} $nets {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      continue
    }
    dict set ::eco_kept_cells [get_full_name [get_cells [$driver getName]]] 1
    incr swapped [eco_fastest_flavour $driver]
  }
  puts "eco: [dict size $nets] slow nets, $swapped of their drivers given their fastest flavour"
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
# Mend the markers that the route left, before any timing on its wires
eco_mend_markers $::env(REPORTS_DIR)/5_route_drc.rpt

if {[info exists ::env(ECO_SLEW_ROUND)] && $::env(ECO_SLEW_ROUND)} {
  eco_round slew {eco_report "routed wires"; eco_slew_edits}
  eco_flavour_round
} elseif {[info exists ::env(ECO_CLOCK_ROUND)] && $::env(ECO_CLOCK_ROUND)} {
  eco_round repair {eco_report "routed wires"; eco_clock_round; eco_timing_round}
  eco_extract eco_final
  eco_report "after the round"
} elseif {[env_var_equals ECO_SLEW_FLAVOURS 1]} {
  eco_flavour_round eco_slew_flavours
} else {
  eco_flavour_round
}
