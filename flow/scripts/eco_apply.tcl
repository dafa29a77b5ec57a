read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(FLOW_SCRIPTS)/eco_libraries.tcl
set block [ord::get_db_block]
set swapped 0

proc swap_master {name master_name} {
  set inst [$::block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: $name or $master_name not found"
  }
  $inst swapMaster $master
  incr ::swapped
}
source $::env(OBJECTS_DIR)/5_4_eco_swaps.tcl
puts "eco_apply: $swapped swaps applied to the routed database"

write_db $::env(RESULTS_DIR)/5_route.odb
