# TIMING ECO OF THE TOP
# The common ECO first: cells on failing setup paths at SS go from RVT to LVT, and the swaps are applied to
# the routed database (5_route.odb).
source $::env(FLOW_SCRIPTS)/eco_timing.tcl
source $::env(FLOW_SCRIPTS)/eco_swaps.tcl

# PARTITION CLOCK BALANCE
# A partition's registers stand at its clock pin's arrival plus its view's mean register latency (the view's
# first line). Where that is more than 10 ps from the top registers' mean at SS plus the partition's intended
# skew on the extracted top, the partition's clock leaf and delay buffers change flavor one at a time, RVT to
# LVT where it is late and LVT to RVT where it is early, while the gap shrinks and no new setup or hold miss
# appears. This comes before the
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

# Offsets count from each partition's intended skew (PARTITION_CLOCK_SKEW).
set skews [expr {[info exists ::env(PARTITION_CLOCK_SKEW)] ? $::env(PARTITION_CLOCK_SKEW) : {}}]
proc skew_of {skews name} {
  return [expr {[dict exists $skews $name] ? [dict get $skews $name] : 0.0}]
}

set clock_swaps {}
dict for {name offset} [partition_offsets] {
  set offset [expr {$offset - [skew_of $skews $name]}]
  puts [format "eco: %s registers %+.1f ps from the top registers' mean at SS plus its intended skew" $name $offset]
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
    set now [expr {[dict get [partition_offsets] $name] - [skew_of $skews $name]}]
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

# SETUP MARGIN
# This session's extraction read the worst setup path 0.9 ps better than sign-off's (fill_data[244] into
# u_fill, +0.5 against -0.4 ps, run 20261221-release), and flat timing read the fill bus into u_fill a few
# ps worse than sign-off on the partition's view (-1.5 ps on fill_data[49] where sign-off passed, same run),
# so the margin covers both. Cells on paths with less than SETUP_ECO_MARGIN at SS go from RVT to LVT, one at
# a time, and a swap stays only if hold at FF stays as it was or positive.
set setup_margin $::env(SETUP_ECO_MARGIN)
set margin_swaps {}
for {set round 0} {$round < 3} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 5 \
                  -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
        continue
      }
      if {[string match *_ASAP7_75t_R [get_property $cell ref_name]]} {
        lappend candidates [get_full_name $cell]
      }
    }
  }
  set swapped_now 0
  foreach name [lsort -unique $candidates] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set faster [get_lib_cells -quiet */[string range $master 0 end-1]L]
    if {![llength $faster]} {
      continue
    }
    set hold [sta::worst_slack -corner fast -min]
    replace_cell $cell [lindex $faster 0]
    if {[sta::worst_slack -corner fast -min] < min(0, $hold)} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    lappend margin_swaps [list [[sta::sta_to_db_inst $cell] getName] [get_name [lindex $faster 0]]]
    incr swapped_now
  }
  if {!$swapped_now || [sta::worst_slack -corner slow -max] >= $setup_margin} {
    break
  }
}
foreach corner $::env(CORNERS) {
  puts [format "eco: after %d margin swaps, %s setup %.1f ps (tns %.1f), hold %.1f ps" [llength $margin_swaps] \
    $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
apply_swaps $swap_file $margin_swaps

# HOLD
source $::env(FLOW_SCRIPTS)/eco_hold.tcl
