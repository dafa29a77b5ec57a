# HOLD BY THE CAPTURE CLOCK
# The bank's last hold misses at FF are port buffers straight into registers whose gated clock arrives about
# 20 ps after the port budget's reference register: r_key behind u_r_gate, and a write-queue entry. No data
# cell on them can change flavor, and an ECO that buffered their data pins left 97 router markers after 64
# iterations of a whole-bank reroute (DRT-1231 on an untouched net first). Here the register itself goes from
# LVT to RVT (a shorter hold time), then the cells of its clock path from RVT to LVT, from the register up, one
# at a time, until the endpoint has 2 ps of hold, which covers the few tenths of a ps between this extraction
# and sign-off's. A swap stays only if that endpoint's hold improves, no other endpoint misses hold at FF and
# setup at SS keeps its slack or stays positive.
proc capture_clock_cells {pin} {
  set cells {}
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 16 && [llength $net]} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    lappend cells [get_full_name $cell]
    set input [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $input]} {
      set input [get_pins -quiet [get_full_name $cell]/A]
    }
    if {![llength $input]} {
      break
    }
    set net [get_nets -quiet -of_objects $input]
  }
  return $cells
}

proc hold_at {pin} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
  return [expr {[llength $path] ? [get_property $path slack] : inf}]
}

proc hold_misses {} {
  return [llength [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max 0]]
}

set target 2.0
set clock_hold_swaps {}
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $target] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach name [lsort -unique $endpoints] {
  set endpoint [get_pins $name]
  set register [get_full_name [get_cells -of_objects $endpoint]]
  foreach cell_name [list $register {*}[capture_clock_cells [get_pins $register/CLK]]] {
    set before [hold_at $endpoint]
    if {$before >= $target} {
      break
    }
    set cell [get_cells $cell_name]
    set master [get_property $cell ref_name]
    set from [expr {$cell_name eq $register ? "L" : "R"}]
    set to [expr {$cell_name eq $register ? "R" : "L"}]
    if {![string match *_ASAP7_75t_$from $master]} {
      continue
    }
    set other [get_lib_cells -quiet */[string range $master 0 end-1]$to]
    if {![llength $other]} {
      continue
    }
    set setup [sta::worst_slack -corner slow -max]
    set misses [hold_misses]
    replace_cell $cell [lindex $other 0]
    set after [hold_at $endpoint]
    set setup_now [sta::worst_slack -corner slow -max]
    if {$after <= $before || [hold_misses] > $misses || $setup_now < min(0, $setup)} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts [format "eco: %s stays as it is, hold at %s %.1f to %.1f ps, setup %.1f to %.1f ps" $cell_name $name \
        $before $after $setup $setup_now]
      continue
    }
    # The routed database names a cell in a generate block with escaped brackets.
    lappend clock_hold_swaps [list [[sta::sta_to_db_inst $cell] getName] [get_name [lindex $other 0]]]
    puts [format "eco: %s to %s, hold at %s %.1f to %.1f ps, setup at SS %.1f ps" $cell_name \
      [get_name [lindex $other 0]] $name $before $after $setup_now]
  }
}
foreach corner $::env(CORNERS) {
  puts [format "eco: after %d clock swaps, %s setup %.1f ps (tns %.1f), hold %.1f ps" [llength $clock_hold_swaps] \
    $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
apply_swaps $swap_file $clock_hold_swaps
report_checks -path_delay min -corner fast -group_path_count 5 -format end
