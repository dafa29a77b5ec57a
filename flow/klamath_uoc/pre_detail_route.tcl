# RETURN PINS ACROSS U_FILL
# CUGR brings a return net down M7 across u_fill in its driver's column and jogs to the pin's column in its
# lowest row of cells, over u_fill's obstruction, whatever is obstructed there. The router then left 350 to
# 412 violations there, shorts on M6 with u_fill and VSS. The guides of every net with a pin on the south
# edge over u_fill are drawn again below the rows above u_fill: down M7 in the pin's own column, with the jog
# on M2 to M6 between u_fill and the driver, at least three cell rows.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set fill [[$block findInst u_fill] getBBox]
set die [$block getDieArea]

# CUGR's cell, the smallest side of any guide
set cell inf
foreach bterm [lrange [$block getBTerms] 0 50] {
  foreach guide [[$bterm getNet] getGuides] {
    set cell [expr {min($cell, [[$guide getBox] dx], [[$guide getBox] dy])}]
  }
}
set jog_low [expr {([$fill yMax] / $cell + 1) * $cell}]
set jog_high [expr {$jog_low + 3 * $cell}]

set redrawn 0
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] != [$die yMin] || [$box xMin] < [$fill xMin] || [$box xMax] > [$fill xMax]} {
    continue
  }
  set net [$bterm getNet]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2 / $cell * $cell}]
  set driver_x {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set driver_x [expr {$x / $cell * $cell}]
    set top [expr {max($jog_high, ($y / $cell + 1) * $cell)}]
  }
  # A driver in the channel beside u_fill keeps CUGR's guides.
  if {$driver_x eq "" || $y < $jog_low} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getBox] yMin] < $jog_low} {
      odb::dbGuide_destroy $guide
    }
  }
  set column [odb::new_Rect $pin_x [$die yMin] [expr {$pin_x + $cell}] $top]
  odb::dbGuide_create $net [$tech findLayer M7] [$tech findLayer M7] $column 0
  set x0 [expr {min($pin_x, $driver_x)}]
  set x1 [expr {max($pin_x, $driver_x) + $cell}]
  set jog [odb::new_Rect $x0 $jog_low $x1 $top]
  foreach {layer above} {M2 M3 M3 M4 M4 M5 M5 M6 M6 M7} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] $jog 0
  }
  odb::dbGuide_create $net [$tech findLayer M7] [$tech findLayer M6] \
    [odb::new_Rect $pin_x $jog_low [expr {$pin_x + $cell}] $top] 0
  incr redrawn
}
puts "pre_detail_route: guides of $redrawn return nets drawn again across u_fill"
