source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
# Parasitics as the stage has them: extracted once routed, from the guides after global routing.
set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {[string match 5_* $::env(REPORT_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# CELLS
set counts [dict create total 0 flops 0 scan 0 gates 0 buffers 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* $name] || [string match FILLER* $name]} {
    continue
  }
  dict incr counts total
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[string match SDF* $name]} { dict incr counts scan }
  if {[string match ICG* $name]} { dict incr counts gates }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  switch -glob $name {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts "report: cells [dict get $counts total], flops [dict get $counts flops] (scan [dict get $counts scan]),\
      clock gates [dict get $counts gates], buffers [dict get $counts buffers]"
puts [format "report: cell area %.1f um2, macro area %.1f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach flavor {LVT RVT SLVT} {
  puts [format "report: %s %d cells, %.1f%%" $flavor [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / [dict get $counts total]}]]
}

# TIMING AT EACH CORNER
foreach corner $::env(CORNERS) {
  puts [format "report: %s setup worst slack %.1f ps, tns %.1f ps, hold worst slack %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format end

# CONGESTION
# A trial global route on the placed cells, not saved.
if {[info exists ::env(REPORT_ROUTE)] && $::env(REPORT_ROUTE)} {
  source $::env(FASTROUTE_TCL)
  global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_congestion.rpt
}
