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
