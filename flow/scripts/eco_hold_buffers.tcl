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
foreach name $hold_pins {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] -net $net -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
  lappend touched [sta::sta_to_db_net $net] [$block findNet eco_hold_${index}_net]
  incr index
}
# Only the new buffers move in legalization, so that no other wire goes stale.
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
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

# The router can stop on a pin of an untouched net that it finds no access point for (DRT-1231). That net's
# wire is destroyed too, and the route starts again, up to five times. It can also leave a net open (DRT-0206,
# checkConnectivity), which it names only on its own output: in u_fill that was the scan_out_0 port net, which
# the ECO had not touched (run 20261222-release-1.1). The wires of every net on a port are then destroyed, and
# the route starts again.
set iterations [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
set port_nets_rerouted 0
for {set attempt 1} {1} {incr attempt} {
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
  } elseif {$attempt < 5 && !$port_nets_rerouted && [string match *DRT-0206* "$message $text"]} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
    puts "eco_hold_buffers: a net left open (DRT-0206), the [llength $nets] port nets are routed again"
    set port_nets_rerouted 1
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
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco_hold_buffers: $index buffers inserted and routed"
write_db $::env(RESULTS_DIR)/5_route.odb
