# GLOBAL ROUTER
# FastRoute takes a block's M6 obstruction as blocking M7 above it too, so the 536 return nets, which cross
# u_fill on M7 and nothing else, overflow there and detour through u_bank2 (34,130 overflow on the placed
# top, all of it on the return bus). CUGR keeps M7 open over the partitions. It has no incremental mode, so
# every incremental round of the stock step routes the whole top again (about 10 s).
if {[info commands ::fastroute_global_route] eq ""} {
  rename ::global_route ::fastroute_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args} {
      return
    }
    set kept {}
    foreach arg $args {
      if {$arg ne "-end_incremental"} {
        lappend kept $arg
      }
    }
    ::fastroute_global_route -use_cugr {*}$kept
  }
}
