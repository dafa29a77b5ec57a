# Sourced at the end of each level's POST_CTS_TCL, on the built tree with the SDC read again. A level may
# define legalize_repair, which places the cells that repair added, and after_repair before sourcing this.
if {[info commands legalize_repair] eq ""} {
  proc legalize_repair {} {
    detailed_placement
  }
}

# TIMING REPAIR
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "post_cts: before repair, %s setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
# HOLD_REPAIR_ITERATIONS caps repair's iterations where hold repair is seen to loop short of its margin.
set repair_args {-max_buffer_percent 50}
if {[info exists ::env(HOLD_REPAIR_ITERATIONS)] && $::env(HOLD_REPAIR_ITERATIONS) ne ""} {
  lappend repair_args -max_iterations $::env(HOLD_REPAIR_ITERATIONS)
}
repair_timing_helper {*}$repair_args
legalize_repair

# Setup is repaired again on the legal placement, because legalizing the hold buffers moves cells on the
# paths that the first pass repaired.
estimate_parasitics -placement
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
if {[sta::worst_slack -corner slow -max] < $setup_margin} {
  repair_timing_helper -setup
  legalize_repair
  estimate_parasitics -placement
}
if {[info commands after_repair] ne ""} {
  after_repair
}
check_placement -verbose

# CLOCK ARRIVALS
# SRAM and partition clock pins against the registers' mean, at each corner
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set pin [get_pins $inst_name/$pin_name]
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk]} {
    puts "post_cts: $inst_name/$pin_name has no arrival of clk"
    continue
  }
  dict for {corner seconds} [dict get $arrivals clk] {
    puts [format "post_cts: %s/%s clock arrival %s %.1f ps, registers' mean %.1f ps" $inst_name $pin_name $corner \
      [sta::time_sta_ui $seconds] [mean_clock_arrival clk $corner]]
  }
}

# REPORTS
puts "post_cts: [llength [get_cells -quiet -hierarchical hold*]] hold buffers"
foreach corner {slow fast} {
  puts [format "post_cts: after repair, %s setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
