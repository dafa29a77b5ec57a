# PORTS
# Lookups enter on the west edge within the band, micro-ops leave south across u_fill on M7, fills enter on
# the east edge of the strip beside u_bank1, in the 40 um nearest the band, and snoops, evictions, AHB-Lite,
# clocks, reset and test enter north over the north spine. Positions come from the placed partitions.
source $::env(PLACE_PORTS_TCL)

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

# south: across the south spine
place_ports south M7 [expr {$bank_width + 1.0}] [expr {$die_width - $bank_width - 1.0}] {
  uop0_valid uop0_hit uop0_conflict uop0_count* uop0_next* uop0_data*
  uop1_valid uop1_hit uop1_conflict uop1_count* uop1_next* uop1_data*
}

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
