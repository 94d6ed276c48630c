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
} else {
  eco_flavour_round
}
