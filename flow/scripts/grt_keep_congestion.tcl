# the flow reroutes incrementally after the main route without
# -allow_congestion, and so stops on the overflow that the main route was
# told to keep; its incremental routes get the flag here
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_stock {*}$args
  }
}
