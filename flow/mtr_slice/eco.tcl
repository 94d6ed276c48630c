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

# Slew, setup and hold on the extracted wires, after the clock round
# The hold margin keeps room for flat timing, where hold inside a slice
# reads 4 to 6 ps worse than alone.
proc eco_timing_round {} {
  est::set_parasitics_src placement
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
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
