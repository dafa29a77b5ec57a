source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/eco_libraries.tcl

# extract_parasitics drops the router's patches from the database in memory, so this session only decides
# the swaps. A second session applies them to the routed database as the router wrote it.
set swap_file $::env(OBJECTS_DIR)/5_4_eco_swaps.tcl
set swap_list {}

# EXTRACTED PARASITICS
# One extraction, read once for each corner, since a single read leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
foreach corner $::env(CORNERS) {
  puts [format "eco: before, %s setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

# REPAIR BY THRESHOLD VOLTAGE
# Cells on paths with less than SWAP_SETUP_MARGIN (ps, 0 where unset) at SS go one flavour faster, and nothing else changes:
# RVT to LVT, and LVT to SLVT where the level loads SLVT from its ECO on (FLOW_ECO_VT in flow/flow.mk).
# ASAP7's flavours share their outline and pins, so the routing stays as it is and no detailed route is
# needed. A rerouting round (incremental global route and detailed_route on this database) started with over
# 200,000 router markers and was stopped. repair_timing crashed on this database with extracted parasitics
# (signal 11), so the swap is done here. Registers, clock gates and clock buffers do not go to SLVT, which
# would shorten their hold paths, and a swap to SLVT stays only if hold at FF stays as it was or positive.
set swap_margin [expr {[info exists ::env(SWAP_SETUP_MARGIN)] ? $::env(SWAP_SETUP_MARGIN) : 0}]
proc swap_faster {name} {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set faster {}
  if {[string match *_ASAP7_75t_R $master]} {
    set faster [get_lib_cells -quiet */[string range $master 0 end-1]L]
  } elseif {[string match *_ASAP7_75t_L $master] && ![regexp {^(DFF|SDF|ICG|DLL|DHL)} $master]
            && ![regexp {^(clk|delaybuf)|clock} $name]} {
    set faster [get_lib_cells -quiet */[string range $master 0 end-1]SL]
  }
  if {![llength $faster]} {
    return 0
  }
  set hold [sta::worst_slack -corner fast -min]
  replace_cell $cell [lindex $faster 0]
  if {[string match *_SL [get_name [lindex $faster 0]]] && [sta::worst_slack -corner fast -min] < min(0, $hold)} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    return 0
  }
  lappend ::swap_list [list [[sta::sta_to_db_inst $cell] getName] [get_name [lindex $faster 0]]]
  return 1
}
set swapped 0
for {set round 0} {$round < 5 && [sta::worst_slack -corner slow -max] < $swap_margin} {incr round} {
  # The cells are named first and swapped after, since a path read after a swap crashed OpenSTA.
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 20 \
                  -slack_max $swap_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
        continue
      }
      lappend candidates [get_full_name $cell]
    }
  }
  set swapped_now 0
  foreach name [lsort -unique $candidates] {
    incr swapped_now [swap_faster $name]
  }
  incr swapped $swapped_now
  puts [format "eco: setup round %d, %d swaps, slow setup %.1f ps" $round $swapped_now [sta::worst_slack -corner slow -max]]
  if {!$swapped_now} {
    break
  }
}
foreach corner $::env(CORNERS) {
  puts [format "eco: after %d swaps, %s setup %.1f ps (tns %.1f), hold %.1f ps" $swapped $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# SLEW BY THRESHOLD VOLTAGE
# The driver of a net with a pin over the slew limit goes one flavour faster, as above. In the bank the five
# pins over the limit after routing had LVT drivers (run 20261223-release-1.1-eco).
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
for {set round 0} {$round < 3} {incr round} {
  set violators [slew_violators]
  puts "eco: [llength $violators] pins over the slew limit: $violators"
  set drivers {}
  foreach name $violators {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {![llength $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set swapped_now 0
  foreach name [lsort -unique $drivers] {
    incr swapped_now [swap_faster $name]
  }
  if {!$swapped_now} {
    break
  }
}
puts "eco: [llength [slew_violators]] pins over the slew limit after the swaps"

# APPLY TO THE ROUTED DATABASE
set handle [open $swap_file w]
foreach swap $swap_list {
  puts $handle "swap_master $swap"
}
close $handle
exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -no_init -exit -threads 1 $::env(FLOW_SCRIPTS)/eco_apply.tcl >@ stdout 2>@ stderr
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
