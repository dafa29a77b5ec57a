# TIMING ECO OF THE TOP
# The common ECO first: cells on failing setup paths at SS go from RVT to LVT, and the swaps are applied to
# the routed database (5_route.odb).
source $::env(FLOW_SCRIPTS)/eco_timing.tcl

# Swaps are added to the list that eco_apply.tcl applies to the routed database as the router wrote it.
proc apply_swaps {swap_file swaps} {
  if {![llength $swaps]} {
    return
  }
  set handle [open $swap_file a]
  foreach swap $swaps {
    puts $handle "swap_master $swap"
  }
  close $handle
  exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -no_init -exit -threads 1 \
    $::env(FLOW_SCRIPTS)/eco_apply.tcl >@ stdout 2>@ stderr
}

# PARTITION CLOCK BALANCE
# A partition's registers stand at its clock pin's arrival plus its view's mean register latency (the view's
# first line). Where that is more than 10 ps from the top registers' mean at SS on the extracted top, the
# partition's clock leaf and delay buffers change flavor one at a time, RVT to LVT where it is late and LVT to
# RVT where it is early, while the gap shrinks and no new setup or hold miss appears. This comes before the
# hold swaps, which then see the final clocks. Same outline and pins, so the routing stays as it is.
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc partition_offsets {} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  set partitions {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match uoc_* $master]} {
      set handle [open [lindex [lsearch -inline -all $::env(ADDITIONAL_SLOW_LIBS) */${master}_slow.lib] 0]]
      set first [gets $handle]
      close $handle
      if {![regexp {register clock latency: ([0-9.]+) ps} $first match latency]} {
        error "eco: no register clock latency in the slow view of $master"
      }
      dict set partitions [get_full_name $cell] [expr {[clock_arrival $pin] + $latency}]
    } elseif {![string match fakeram* $master]} {
      set sum [expr {$sum + [clock_arrival $pin]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  return [dict map {name arrival} $partitions {expr {$arrival - $mean}}]
}

set clock_swaps {}
dict for {name offset} [partition_offsets] {
  puts [format "eco: %s registers %+.1f ps from the top registers' mean at SS" $name $offset]
  if {abs($offset) <= 10.0} {
    continue
  }
  set from [expr {$offset > 0 ? "_R" : "_L"}]
  set to [expr {$offset > 0 ? "_L" : "_R"}]
  foreach buffer [get_cells -quiet [list ${name}_clock_leaf ${name}_clock_delay_*]] {
    set master [get_property $buffer ref_name]
    if {![string match *_ASAP7_75t$from $master]} {
      continue
    }
    set target [get_lib_cells -quiet */[string range $master 0 end-[string length $from]]$to]
    if {![llength $target]} {
      continue
    }
    set setup [sta::worst_slack -corner slow -max]
    set hold [sta::worst_slack -corner fast -min]
    replace_cell $buffer [lindex $target 0]
    set now [dict get [partition_offsets] $name]
    if {abs($now) >= abs($offset) || [sta::worst_slack -corner slow -max] < min(0, $setup)
        || [sta::worst_slack -corner fast -min] < min(0, $hold)} {
      replace_cell $buffer [lindex [get_lib_cells */$master] 0]
      continue
    }
    lappend clock_swaps [list [get_full_name $buffer] [get_name [lindex $target 0]]]
    set offset $now
    puts [format "eco: %s to %s, %s registers now %+.1f ps" [get_full_name $buffer] [get_name [lindex $target 0]] \
      $name $offset]
  }
}
apply_swaps $swap_file $clock_swaps

# HOLD BY THRESHOLD VOLTAGE
# Hold at the lookup ports read +29.8 ps at FF after the tree and +0.9 ps on the routed top (run
# 20261221-klamath_uoc-ports), where sign-off read 2 to 3 ps less than the flow before. Cells other than
# registers and clock buffers on hold paths with less than HOLD_ECO_MARGIN at FF go from LVT to RVT, one at a
# time, and a swap stays only if setup through the cell keeps that margin at SS. Same outline and pins, so
# the routing stays as it is.
set margin [expr {$::env(HOLD_ECO_MARGIN) * 1e-12}]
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
