# Top ECO on the routed database (make top-eco), not run by the top's flow
#
# On top-route-16 its one round's detailed route ended its 64 iterations with
# 591 markers, 274 of them at x 20 to 40 um, y 120 to 140 um in the spine's
# west end, one of the places where the top's cells stand densest, so the
# flow does not run it (runs/top_floorplan.rst).
#
# The flow's repair at global route timed estimated wires. On top-route-16's
# routed wires the final report gave setup -42.9 ps at SS and 302 pins over
# the slew limit, 227 of them clock pins (runs/top_floorplan.rst). Its full
# detailed route took 33 minutes, so one round buffers the slow data nets,
# speeds up the slow paths (flavours first, then any repair), repairs hold,
# and routes the changed nets again. Splitting the slow clock nets as well (ECO_CLOCK_ROUND=1) left
# four nets into the slices' clock pins at 220 ps on estimates and hold at
# FF at -15.3 ps, so it is not run by default.

source $::env(MTR_FLOW)/common/eco.tcl

# Read the constraints afresh, so that the port budgets count from the
# routed tree's registers, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(MTR_SDC)
set_propagated_clock [all_clocks]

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
eco_round repair {eco_report "routed wires"; eco_top_clock_round; eco_top_round}
eco_extract eco_final
eco_report "after the round"
