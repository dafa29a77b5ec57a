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
repair_timing_helper -setup
legalize_repair
estimate_parasitics -placement

# HOLD REPAIR
# A level may name its hold buffer in HOLD_BUFFER_CELL. The cell is allowed for this repair only, since it is
# one of the weak cells that the rest of the flow bars. Legalizing the buffers leaves a few pins just short of
# the margin, so hold is repaired a second time on the legal placement.
set hold_buffer [expr {[info exists ::env(HOLD_BUFFER_CELL)] ? $::env(HOLD_BUFFER_CELL) : ""}]
set buffer_percent [expr {[info exists ::env(HOLD_REPAIR_BUFFERS)] ? $::env(HOLD_REPAIR_BUFFERS) : 50}]
if {$hold_buffer ne ""} {
  unset_dont_use $hold_buffer
}
repair_timing_helper -hold -max_buffer_percent $buffer_percent
legalize_repair
estimate_parasitics -placement
repair_timing_helper -hold -max_buffer_percent $buffer_percent
legalize_repair
if {$hold_buffer ne ""} {
  set_dont_use $hold_buffer
}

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
set hold_masters [dict create]
foreach cell [get_cells -quiet -hierarchical hold*] {
  dict incr hold_masters [get_property $cell ref_name]
}
puts "post_cts: [llength [get_cells -quiet -hierarchical hold*]] hold buffers ($hold_masters)"
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20 -slack_max $::env(HOLD_SLACK_MARGIN)] {
  puts [format "post_cts: hold %.3f ps at %s, short of the margin" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
foreach corner {slow fast} {
  puts [format "post_cts: after repair, %s setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
