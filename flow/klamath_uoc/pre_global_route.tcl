# GLOBAL ROUTER
# FastRoute takes a block's M6 obstruction as blocking M7 above it too, so the 536 return nets, which cross
# u_fill on M7 and nothing else, overflow there and detour through u_bank2 (34,130 overflow on the placed
# top, all of it on the return bus). CUGR keeps M7 open over the partitions. It has no incremental mode, and
# a second full route on top of the first doubled the overflow, so the incremental rounds around the stock
# step's power recovery, which changes nothing here, are skipped.
if {[info commands ::fastroute_global_route] eq ""} {
  rename ::global_route ::fastroute_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      return
    }
    ::fastroute_global_route -use_cugr {*}$args
  }
}
