source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(OBJECTS_DIR)/5_4_eco_hold_pins.tcl

# HOLD BUFFERS
# A hold miss with no cell to swap, a port buffer straight into a register, gets a buffer in front of the
# register's data pin. The touched nets are routed again on the routed database.
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
set touched {}
set index 0
# Brackets in a register's name are escaped, and a bus pin's index is not (an SRAM's wd_in[160]).
proc find_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "eco_hold_buffers: no single pin $name"
  }
  return $pin
}
foreach name $hold_pins {
  set pin [find_pin $name]
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] -net $net -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
  lappend touched [sta::sta_to_db_net $net] [$block findNet eco_hold_${index}_net]
  incr index
}
# Only the new buffers move in legalization, so that no other wire goes stale. They keep a site free on each
# side: abutting a scan flop, one left its SE pin without an access point (DRT-1231), and u_fill's route then
# kept 62 markers through every iteration (run 20261223-release-1.1-budget-views).
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
set new_buffers [get_cells eco_hold_*]
set_placement_padding -instances $new_buffers -left 1 -right 1
detailed_placement
set_placement_padding -instances $new_buffers -left 0 -right 0
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net $touched {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router can stop on a pin of an untouched net that it finds no access point for (DRT-1231), or leave an
# untouched net open (DRT-0206, checkConnectivity), as it did on u_fill's scan_out_0 port net (run
# 20261222-release-1.1). That net's wire is destroyed too, and the route starts again, up to five times. The
# open net is named only on the router's own output, read back from ECO_ROUTE_LOG.
proc open_nets {log start} {
  if {![file exists $log]} {
    error "eco_hold_buffers: no router output $log"
  }
  set handle [open $log]
  set text [string range [read $handle] $start end]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}
set iterations [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
file delete -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set log_start [file size $::env(ECO_ROUTE_LOG)]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $iterations \
                       -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set nets {}
  if {$attempt < 5 && [regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "eco_hold_buffers: no access point on $inst_name/$pin_name, net [$net getName] is routed again"
    lappend nets $net
  } elseif {$attempt < 5 && [string match *DRT-0206* "$message $text"]} {
    foreach name [open_nets $::env(ECO_ROUTE_LOG) $log_start] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_hold_buffers: the router left net $name open, which the database does not hold"
      }
      puts "eco_hold_buffers: net $name left open (DRT-0206), routed again"
      lappend nets $net
    }
    if {![llength $nets]} {
      error "eco_hold_buffers: DRT-0206 without a net named in $::env(ECO_ROUTE_LOG)"
    }
  } else {
    error "eco_hold_buffers: detailed routing failed: $message"
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

# ROUTER MARKERS
# The route may end with markers where the router gave up, which it reports without an error. The ECO may
# leave no more than the detailed route that it started from, and gets one more route to clear them.
proc router_markers {report} {
  if {![file exists $report]} {
    error "eco_hold_buffers: no router report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
set base_markers [router_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [router_markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
puts "eco_hold_buffers: $markers router markers, $base_markers after the detailed route"
if {$markers > $base_markers} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $iterations -verbose 1
  set markers [router_markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  puts "eco_hold_buffers: $markers router markers after a second route"
  if {$markers > $base_markers} {
    error "eco_hold_buffers: $markers router markers left, against $base_markers after the detailed route"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco_hold_buffers: $index buffers inserted and routed"
write_db $::env(RESULTS_DIR)/5_route.odb
