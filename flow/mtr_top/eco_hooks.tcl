# Global-route hooks of the top's ECO rounds
#
# A round routes on the route step's layers (grt_layers.tcl: M8 closed) but
# times the clock as extracted, and runs none of the step's repairs after
# the route (grt_restore.tcl): it restores the layers and drops the M8
# guides alone. An ECO counts every cell that it adds, so the step's repairs
# must not run in it. Read by flow/mtr_top/eco.tcl and eco/revb_eco.tcl.
set ::eco_global_route_hooks {
  {source $::env(MTR_FLOW)/mtr_top/grt_layers.tcl; grt_clock_derate 1.0}
  {grt_restore_layers}
}
