# HOLD BY THRESHOLD VOLTAGE
# Hold at the top's lookup ports read +29.8 ps at FF after the tree and +0.9 ps on the routed top (run
# 20261221-klamath_uoc-ports), and the bank's -3.9 ps after a 10 ps margin at the tree. Cells other than
# registers and clock buffers on hold paths with less than HOLD_ECO_MARGIN at FF go from LVT to RVT, one at a
# time, and a swap stays only if setup through the cell keeps that margin at SS. Same outline and pins, so
# the routing stays as it is.
# In ps, the unit of the SDC, which find_timing_paths and path slacks take and give. Until release 1.1 this was
# multiplied by 1e-12, which made every margin here 0 ps.
set margin $::env(HOLD_ECO_MARGIN)
set hold_swaps {}
for {set round 0} {$round < 3} {incr round} {
  # The candidates are named first: a path found before a swap and a timing search is read no more, since
  # reading it afterwards crashed OpenSTA (signal 11 in PathExpanded, this session's fourth build).
  set candidates {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 5 \
                  -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
        continue
      }
      set master [get_property $cell ref_name]
      if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} $master]
          || [regexp {^(clk|delaybuf)|clock} [get_full_name $cell]]} {
        continue
      }
      if {![llength [get_lib_cells -quiet */[string range $master 0 end-1]R]]} {
        continue
      }
      lappend candidates [get_full_name $cell]
    }
  }
  set swapped_now 0
  foreach name [lsort -unique $candidates] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    replace_cell $cell [lindex [get_lib_cells */[string range $master 0 end-1]R] 0]
    set worst [lindex [find_timing_paths -path_delay max -corner slow -through [get_pins -of_objects $cell]] 0]
    if {[llength $worst] && [get_property $worst slack] < $margin} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    lappend hold_swaps [list $name [string range $master 0 end-1]R]
    incr swapped_now
  }
  if {!$swapped_now} {
    break
  }
}
foreach corner $::env(CORNERS) {
  puts [format "eco: after %d hold swaps, %s setup %.1f ps (tns %.1f), hold %.1f ps" [llength $hold_swaps] $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
apply_swaps $swap_file $hold_swaps
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# HOLD BUFFERS
# Where HOLD_ECO_BUFFERS is 1, data pins still short of HOLD_ECO_MARGIN at FF get a buffer and a route of their
# own (eco_hold_buffers.tcl, on the routed database after the swaps), such as a scan flop's SI fed straight by
# the QN of its neighbour, where no data cell can be swapped.
if {[info exists ::env(HOLD_ECO_BUFFERS)] && $::env(HOLD_ECO_BUFFERS)} {
  set short_pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max $margin] {
    lappend short_pins [get_full_name [get_property $path endpoint]]
  }

  # A buffer costs about 28 ps at SS (eco_hold_53691 in u_fill, run 20261222-release-1.1), so a pin gets one
  # only with HOLD_BUFFER_SETUP_ROOM of setup at SS.
  set room $::env(HOLD_BUFFER_SETUP_ROOM)
  set hold_pins {}
  foreach name [lsort -unique $short_pins] {
    set setup [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins [string map {[ \\[ ] \\]} $name]]] 0]
    if {[llength $setup] && [get_property $setup slack] < $room} {
      puts [format "eco: %s keeps its hold miss, with %.1f ps of setup at SS" $name [get_property $setup slack]]
      continue
    }
    lappend hold_pins $name
  }
  puts "eco: [llength $hold_pins] data pins still short of the hold margin at FF: $hold_pins"
  if {[llength $hold_pins]} {
    set handle [open $::env(OBJECTS_DIR)/5_4_eco_hold_pins.tcl w]
    puts $handle [list set hold_pins $hold_pins]
    close $handle
    # The router names a net that it leaves open only on its own output, which the session reads back from
    # this copy. stdbuf writes it out a line at a time.
    set ::env(ECO_ROUTE_LOG) $::env(LOG_DIR)/5_4_eco_hold_buffers.log
    exec stdbuf -oL -eL [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -no_init \
      -exit -threads $::env(NUM_CORES) $::env(FLOW_SCRIPTS)/eco_hold_buffers.tcl |& tee $::env(ECO_ROUTE_LOG) \
      >@ stdout 2>@ stderr
  }
}
