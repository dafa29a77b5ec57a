# SETUP AFTER LEGALIZATION
# The stock step legalizes after its last repair, and in the bank that moved the kill compare and the
# hold buffers around it enough to lose 30 ps. Setup is repaired once more on the legal placement.
estimate_parasitics -global_routing
puts [format "post_grt: before, slow setup %.1f ps (tns %.1f), fast hold %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]
if {[sta::worst_slack -corner slow -max] < 0} {
  global_route -start_incremental
  repair_timing_helper -setup
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt.rpt
  estimate_parasitics -global_routing
}
puts [format "post_grt: after, slow setup %.1f ps (tns %.1f), fast hold %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]
