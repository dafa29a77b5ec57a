# PORTS
# Every port faces the top's logic on the north edge, on M5, over the full width: those above the SRAMs turn
# onto M6 over them. Snoops, evictions and control come first from the west, the bank bus takes the middle,
# and the fill port lies east, nearest the strip that brings it in.
source $::env(PLACE_PORTS_TCL)

set die [[ord::get_db_block] getDieArea]
set west [expr {[ord::dbu_to_microns [$die xMin]] + 1.0}]
set east [expr {[ord::dbu_to_microns [$die xMax]] - 1.0}]
place_ports north M5 $west $east {
  snoop_valid snoop_ready snoop_page snoop_paddr* snoop_icidx*
  evict_valid evict_ready evict_paddr* evict_icidx*
  flush_req walk_busy clk rst_n scan_en scan_in* scan_out*
  bank_kill_valid* bank_kill_page bank_kill_paddr* bank_flush bank_inv_valid* bank_inv_index* bank_inv_mask*
  bank_walk_done* bank_wr_valid* bank_wr_ready* bank_wr_set* bank_wr_way* bank_wr_tag* bank_wr_offset*
  bank_wr_count* bank_wr_next* bank_wr_ppage* bank_wr_data*
  fill_valid fill_ready fill_laddr* fill_ppage* fill_icidx* fill_count* fill_next* fill_data*
}
