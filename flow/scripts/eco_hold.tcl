# HOLD BY THRESHOLD VOLTAGE
# Hold at the top's lookup ports read +29.8 ps at FF after the tree and +0.9 ps on the routed top (run
# 20261221-klamath_uoc-ports), and the bank's -3.9 ps after a 10 ps margin at the tree. Cells other than
# clock gates and clock buffers on hold paths with less than HOLD_ECO_MARGIN at FF go from LVT to RVT, one at
# a time, and a swap stays only if setup through the cell keeps that margin at SS. Same outline and pins, so
# the routing stays as it is. A register is taken only where it launches such a path, as on the scan paths
# from one flop's QN into the next one's SI, where the bank had 1,427 pins short of 14 ps and no data cell to
# swap; its slower clock-to-output lengthens the path, and the swap stays only if hold into the register
# itself stays at the margin or as it was. No capture register or clock cell changes flavor for hold.
set margin $::env(HOLD_ECO_MARGIN)
set hold_swaps {}
for {set round 0} {$round < 3} {incr round} {
  # The candidates are named first: a path found before a swap and a timing search is read no more, since
  # reading it afterwards crashed OpenSTA (signal 11 in PathExpanded, this session's fourth build).
  set candidates {}
  set launchers {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    if {[catch {get_cells -quiet -of_objects [get_property $path startpoint]} start]} {
      continue
    }
    if {[llength $start] && [regexp {^(DFF|SDF)\S*_ASAP7_75t_L$} [get_property $start ref_name]]} {
      dict set launchers [get_full_name $start] 1
    }
  }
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
  foreach name [concat [lsort -unique $candidates] [dict keys $launchers]] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    # A register's data pins, without its clock pin, as objects
    set register [regexp {^(DFF|SDF)} $master]
    set through {}
    set inputs {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        continue
      }
      lappend through $pin
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      }
    }
    if {$register} {
      set own_hold [lindex [find_timing_paths -path_delay min -corner fast -to $inputs] 0]
      set own_before [expr {[llength $own_hold] ? [get_property $own_hold slack] : 1e9}]
    }
    replace_cell $cell [lindex [get_lib_cells */[string range $master 0 end-1]R] 0]
    set worst [lindex [find_timing_paths -path_delay max -corner slow -through $through] 0]
    set undo [expr {[llength $worst] && [get_property $worst slack] < $margin}]
    if {!$undo && $register} {
      set own_hold [lindex [find_timing_paths -path_delay min -corner fast -to $inputs] 0]
      set undo [expr {[llength $own_hold] && [get_property $own_hold slack] < min($margin, $own_before)}]
    }
    if {$undo} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    # The database's name, without the escapes that a register's brackets get in the timer's
    lappend hold_swaps [list [[sta::sta_to_db_inst $cell] getName] [string range $master 0 end-1]R]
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
  # Every endpoint short of the margin, one path each. Up to release 1.1's first ECO this took 100 paths, and
  # the bank's pin at +5.2 ps at FF was the 101st or later (run 20261223-release-1.1-eco).
  # The pins are kept as objects: a name that get_pins reads back needs its brackets escaped where they belong
  # to an instance name (entry_data[154]$_DFF_P_/SI) and not where they index a bus pin (an SRAM's wd_in[160]).
  set short_pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set pin [get_property $path endpoint]
    dict set short_pins [get_full_name $pin] $pin
  }

  # A buffer costs about 28 ps at SS (eco_hold_53691 in u_fill, run 20261222-release-1.1), so a pin gets one
  # only with HOLD_BUFFER_SETUP_ROOM of setup at SS.
  set room $::env(HOLD_BUFFER_SETUP_ROOM)
  set hold_pins {}
  foreach name [lsort [dict keys $short_pins]] {
    set setup [lindex [find_timing_paths -path_delay max -corner slow -to [dict get $short_pins $name]] 0]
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
