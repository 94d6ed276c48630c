# Global routing hook

# Let incremental routes finish with overflow too
# The flow passes GLOBAL_ROUTE_ARGS only to the first route; the incremental
# routes after repair and power recovery stop on any overflow (GRT-0116), so
# they get -allow_congestion here while the overflow is a listed miss.
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)
    && [info commands ::mtr_stock_global_route] eq ""} {
  rename ::global_route ::mtr_stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [::mtr_stock_global_route {*}$args]
  }
}
