# PORTS
# All ports face the spine on the east edge, over the 100 um nearest the band (north in this frame), on M6
# above the east SRAM column. The window stops 5.8 um above u_fill's top edge at the top. Over 80 um the ports
# took 68% of the free tracks, and the top's router left 2 to 103 violations at this edge from build to build. Lookups come first from the band, then results, control, clock and scan,
# and the write port last, since the fill partition sends it from the far end of the spine.
source $::env(PLACE_PORTS_TCL)

set top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
place_ports east M6 $top [expr {$top - 99.0}] {
  req_valid req_set* req_tag* req_offset* req_ppage*
  res_valid res_hit res_forced res_count* res_next* res_data*
  kill_valid kill_page kill_paddr* flush inv_valid inv_index* inv_mask* walk_done
  rst_n scan_en scan_in* scan_out*
  wr_valid wr_ready wr_set* wr_way* wr_tag* wr_offset* wr_count* wr_next* wr_ppage* wr_data*
}

# The clock's root net gets the tree's double-spacing rule, which its neighbour on the next track broke at the
# pins. It takes the last micron of the window alone, with free tracks around it.
place_ports east M6 [expr {$top - 99.5}] [expr {$top - 100.0}] {clk}
