# Global routing hook

# Let the global route finish with overflow while it is a listed miss
# The flow passes GLOBAL_ROUTE_ARGS only to the first route. With repair after
# global routing skipped and no power recovery, the flow's incremental routes
# change nothing, but they stop on any overflow (GRT-0116), and with
# -allow_congestion they leave no routes for parasitic estimation (EST-0005),
# so they are skipped.
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)
    && $::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER)
    && [info commands ::mtr_stock_global_route] eq ""} {
  rename ::global_route ::mtr_stock_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "Incremental global route skipped: nothing changed since the first route"
      return
    }
    return [::mtr_stock_global_route {*}$args]
  }
}
