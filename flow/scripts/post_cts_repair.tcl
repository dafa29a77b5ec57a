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
# HOLD_REPAIR_BUFFERS sets repair's buffer limit, in percent of the instances, where hold repair is seen to
# loop on an endpoint that no buffer moves: repair then stops at the limit (RSZ-0060), which is reported and
# passed over, and the endpoints still short of the margin are listed. repair_timing's -max_iterations does
# not bound hold repair.
set buffer_percent 50
set tolerate_limit [expr {[info exists ::env(HOLD_REPAIR_BUFFERS)] && $::env(HOLD_REPAIR_BUFFERS) ne ""}]
if {$tolerate_limit} {
  set buffer_percent $::env(HOLD_REPAIR_BUFFERS)
}
if {[catch {repair_timing_helper -max_buffer_percent $buffer_percent} message]} {
  if {!$tolerate_limit || ![regexp {RSZ-0060|Max buffer count} $message]} {
    error $message
  }
  puts "post_cts: hold repair stopped at its limit of $buffer_percent% buffers (RSZ-0060)"
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20 \
                  -slack_max [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]] {
    puts [format "post_cts: hold %.3f ps at %s" [sta::time_sta_ui [get_property $path slack]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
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
