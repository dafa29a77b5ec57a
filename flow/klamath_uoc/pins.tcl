# PORTS
# Lookups enter on the west edge within the band, micro-ops leave south across u_fill on M7, fills enter on
# the east edge of the strip beside u_bank1, in the 40 um nearest the band, and snoops, evictions, AHB-Lite,
# clocks, reset and test enter north over the north spine. Positions come from the placed partitions.
source $::env(PLACE_PORTS_TCL)

# STRAPS ALONG THE PORTS' WIRES
# place_ports keeps a port off the straps that touch the die's edge. The top's M7 straps over u_fill stop 0.6
# to 1.0 um short of the south edge, on u_fill's supply pins, so micro-op ports stood beside or under them,
# and their wires left M7 for M6 inside u_fill to pass them: 560 router violations at the south edge. A port
# here also keeps 0.2 um clear of every strap on its layer that runs toward its edge and comes within 50 um
# of it.
rename free_tracks free_tracks_at_edge
proc free_tracks {side layer_name from to} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set die [$block getDieArea]
  set reach [ord::microns_to_dbu 50.0]
  set keep [expr {[$layer getWidth] / 2 + [ord::microns_to_dbu 0.2]}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        switch $side {
          south { set near [expr {[$box yMin] - [$die yMin] <= $reach && [$box getDY] > [$box getDX]}] }
          north { set near [expr {[$die yMax] - [$box yMax] <= $reach && [$box getDY] > [$box getDX]}] }
          west  { set near [expr {[$box xMin] - [$die xMin] <= $reach && [$box getDX] > [$box getDY]}] }
          east  { set near [expr {[$die xMax] - [$box xMax] <= $reach && [$box getDX] > [$box getDY]}] }
        }
        if {!$near} {
          continue
        }
        if {$side in {south north}} {
          lappend blocked [list [$box xMin] [$box xMax]]
        } else {
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set free {}
  foreach track [free_tracks_at_edge $side $layer_name $from $to] {
    set clear 1
    foreach span $blocked {
      if {$track + $keep > [lindex $span 0] && $track - $keep < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set bank [[$block findInst u_bank2] getBBox]
set bank_top [ord::dbu_to_microns [$bank yMax]]
set bank_width [ord::dbu_to_microns [$bank getDX]]
set north_row [ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] yMin]]
set north_spine_east [ord::dbu_to_microns [[[$block findInst u_bank1] getBBox] xMin]]

# west: one window per layer, each in the band
place_ports west M4 [expr {$bank_top + 0.5}] [expr {$north_row - 0.5}] {lookup0_*}
place_ports west M6 [expr {$bank_top + 0.5}] [expr {$north_row - 0.5}] {lookup1_*}

# south: across the south spine, over u_fill
# The window starts and ends 1 um inside u_fill. From the banks' edges, uop0_count[0] stood 0.03 um from
# u_fill's west edge in the 1.42 um channel, and its wire left M7 there: 22 router markers, all on that net
# (run 20261223-release-1.1-one-end-budgets).
# Over u_fill, which blocks M1 to M6, the top routes on M7 alone (its top signal layer), so a wire that the
# router's track assignment puts beside its pin can only step over on M6 inside u_fill: with 0.256 um pins,
# 41 nets did so near the edge, 149 router markers (run 20261223-release-1.1-make-signoff, trial top on
# placed partitions). Each pin therefore runs on its track across u_fill to 0.6 um above its top edge, where
# the top's own rows begin and M6 is free.
set fill_box [[$block findInst u_fill] getBBox]
place_ports south M7 [expr {[ord::dbu_to_microns [$fill_box xMin]] + 1.0}] \
  [expr {[ord::dbu_to_microns [$fill_box xMax]] - 1.0}] {
  uop0_valid uop0_hit uop0_conflict uop0_count* uop0_next* uop0_data*
  uop1_valid uop1_hit uop1_conflict uop1_count* uop1_next* uop1_data*
}
set pin_top [expr {[ord::dbu_to_microns [$fill_box yMax]] + 0.6}]
foreach name [ports_matching {uop0_* uop1_*}] {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer M7 -location [list $x 0.0] \
    -pin_size [list [ord::dbu_to_microns [$box getDX]] $pin_top] -force_to_die_boundary
}
puts [format "pins: micro-op ports run %.3f um into the die over u_fill" $pin_top]

# east: the strip, from the band up
place_ports east M4 [expr {$north_row + 0.5}] [expr {$north_row + 40.0}] {fill_data*}
place_ports east M6 [expr {$north_row + 0.5}] [expr {$north_row + 40.0}] {
  fill_valid fill_ready fill_laddr* fill_ppage* fill_icidx* fill_count* fill_next*
}

# north: over the north spine, snoops and evictions first from the west
place_ports north M5 [expr {$bank_width + 1.0}] [expr {$north_spine_east - 1.0}] {
  snoop_valid snoop_ready snoop_page snoop_paddr* snoop_icidx*
  evict_valid evict_ready evict_paddr* evict_icidx*
  clk rst_n scan_en test_mode scan_in* scan_out*
  hclk ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*
  ahb_hready ahb_hrdata* ahb_hreadyout ahb_hresp
}
