set block [ord::get_db_block]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin joins the leaf net of its clock whose driver is nearest the pin. Leaves are found through
# buffers only, so a gated branch is never chosen.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set queue [list [$block findNet $root_name]]
  set best_net NULL
  set best_distance inf
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        set drives_register 1
      }
    }
    if {!$drives_register} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq "NULL"} {
    error "post_cts: no register leaf of $root_name found for $inst_name/$pin_name"
  }
  $iterm connect $best_net
  puts [format "post_cts: %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best_net getName] \
    [ord::dbu_to_microns $best_distance]]
}

# PORT BUDGETS ON THE BUILT TREE
# The budgets count from the mean clock arrival at the registers, which exists only now. The SDC is read again
# so that each port delay takes a reference pin, which removes the false hold misses at the port registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "post_cts: before repair, %s setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

# TIMING REPAIR
repair_timing_helper -max_buffer_percent 30
detailed_placement

# Setup is repaired again on the legal placement, because legalizing the hold buffers moves cells on the
# paths that the first pass repaired.
estimate_parasitics -placement
if {[sta::worst_slack -corner slow -max] < 0} {
  repair_timing_helper -setup
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

foreach corner {slow fast} {
  puts [format "post_cts: after repair, %s setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
