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

# PARTITION EDGES
# A partition's view obstructs its core, so the spare row between its core and the die's edge looks free on
# M1 to M6. The strips along the die's edges, 1.2 um deep, and the channels on both sides of u_fill are
# obstructed, so that the detailed router stays out of them. CUGR's guides do not change with them, and the
# return nets' guides across u_fill are drawn again before detailed routing.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set strip [ord::microns_to_dbu 1.2]
set edge_boxes {}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_fill} {
  set box [[$block findInst $name] getBBox]
  if {[$box yMin] - [$die yMin] < $strip} {
    lappend edge_boxes [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $strip}]]
  }
  if {[$die yMax] - [$box yMax] < $strip} {
    lappend edge_boxes [list [$box xMin] [expr {[$box yMax] - $strip}] [$box xMax] [$die yMax]]
  }
}
set fill [[$block findInst u_fill] getBBox]
set south_west [[$block findInst u_bank2] getBBox]
set south_east [[$block findInst u_bank3] getBBox]
lappend edge_boxes [list [expr {[$south_west xMax] - $strip}] [$fill yMin] [expr {[$fill xMin] + $strip}] \
  [expr {[$fill yMax] - $strip}]]
lappend edge_boxes [list [expr {[$fill xMax] - $strip}] [$fill yMin] [expr {[$south_east xMin] + $strip}] \
  [expr {[$fill yMax] - $strip}]]
foreach box $edge_boxes {
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
  }
}
puts "pre_global_route: [llength $edge_boxes] partition edge strips obstructed on M1 to M6"

# BANKS' PORT EDGES ON M7
# A bank's view obstructs M1 to M6 over its whole outline, so the top's M7 runs freely over the bank's port
# edge. The router reached ports there by a via up from the pin to M7 inside the bank's outline, and came down
# again inside it, beside the ends of the bank's own M6 supply straps: 21 of the 23 leftovers of the closure
# build were such shorts and spacing faults within 0.3 um of the port edges of u_bank0 and u_bank2 (run
# 20261221-closure). M7 is obstructed over a 0.4 um strip inside each bank's port edge, so that every port is
# reached on M6 from the spine and any via to M7 stands outside the bank.
set depth [ord::microns_to_dbu 0.4]
set m7 [$tech findLayer M7]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set box [[$block findInst $name] getBBox]
  # The west banks' ports face east, the east banks' west.
  if {[$box xMin] < [$fill xMin]} {
    odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $depth}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]
  }
}
puts "pre_global_route: M7 obstructed over the port edges of the four banks"
