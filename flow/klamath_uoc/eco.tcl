# TIMING ECO OF THE TOP
# The common ECO first: cells on failing setup paths at SS go from RVT to LVT, and the swaps are applied to
# the routed database (5_route.odb).
source $::env(FLOW_SCRIPTS)/eco_timing.tcl
source $::env(FLOW_SCRIPTS)/eco_swaps.tcl

# PARTITION CLOCK BALANCE
# A partition's registers stand at its clock pin's arrival plus its view's mean register latency (the view's
# first line). The tree balanced them on estimated wires, and the routed top's own registers came 19 ps
# earlier than that estimate put them, so that the banks landed 13 to 16 ps after their aim in flat timing
# (make check-clock-balance, run 20261223-release-1.1-eco). Here the offsets are measured on the extracted
# top as sign-off and the flat check take them: each arrival midway between early and late at SS
# (::clock_arrival::at_vertex), the top's registers by mean_clock_arrival. The offsets were read before from
# the late arrivals, which put u_fill 17 ps later than flat timing did, so that its swaps moved it away from
# its aim. Clock buffers then change flavor while the largest offset from the aims shrinks and no setup or
# hold miss appears or grows: whole levels of the top's own tree LVT to RVT, which delays the top's registers
# and so brings every partition earlier against them, and a partition's leaf and delay buffers either way. A partition's latency is the midway figure of its view at the slew at its pin
# (flow/scripts/view_latency.tcl). This comes before the hold swaps, which then see the final clocks. Same
# outline and pins, so the routing stays as it is.
# The database's SDC is the flow's written copy, without the helpers that the level's SDC sources.
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
source $::env(FLOW_SCRIPTS)/view_latency.tcl
proc partition_offsets {} {
  set skews [expr {[info exists ::env(PARTITION_CLOCK_SKEW)] ? $::env(PARTITION_CLOCK_SKEW) : {}}]
  set top [mean_clock_arrival clk slow]
  set offsets {}
  foreach inst [get_cells -quiet {u_bank0 u_bank1 u_bank2 u_bank3 u_fill}] {
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    set latency [view_midway_latency [slow_view_of $master] [get_property [get_pins $name/clk] slew_max_rise]]
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
    if {![dict exists $arrivals clk slow]} {
      error "eco: no arrival of clk at slow on $name/clk"
    }
    set skew [expr {[dict exists $skews $name] ? [dict get $skews $name] : 0.0}]
    dict set offsets $name [expr {[sta::time_sta_ui [dict get $arrivals clk slow]] + $latency - $top - $skew}]
  }
  if {[dict size $offsets] != 5} {
    error "eco: [dict size $offsets] partitions found, not 5"
  }
  return $offsets
}
proc largest_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
}

# Moves of the balance, each a list of clock buffers with the flavor each goes to. The top's own tree goes to
# RVT one level at a time, from its root buffer down, and only at a level that every one of its registers is
# clocked through and whose buffers are all LVT, so that its registers keep their skew among themselves and
# against the register that the port delays refer to. Buffers of one branch swapped alone clocked the lookup
# registers 9 ps later than that register, and hold at FF on the lookup inputs went from +2.1 to -7.0 ps, so
# that the balance took back three of its five swaps and left u_bank2 and u_fill 11.3 and 10.8 ps from their
# aims in flat timing (run 20261224-release-1.2). A partition's leaf and delay buffers move one at a time,
# either way.
set block [ord::get_db_block]
proc clock_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}
# Clock cells on the output net of a clock cell, and the number of other pins that the net clocks
proc clock_fanout {inst} {
  set cells {}
  set sinks 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[clock_cell [$iterm getInst]]} {
        lappend cells [$iterm getInst]
      } else {
        incr sinks
      }
    }
  }
  return [list $cells $sinks]
}
# Pins clocked below each cell of the top's tree, and the tree's cells by depth from the root buffer
proc count_sinks {inst} {
  lassign [clock_fanout $inst] cells sinks
  foreach cell $cells {
    incr sinks [count_sinks $cell]
  }
  set ::tree_sinks([$inst getName]) $sinks
  return $sinks
}
array unset ::tree_sinks
set root [$block findInst top_clock_root]
if {$root eq "NULL"} {
  error "eco: no top_clock_root"
}
set all_sinks [count_sinks $root]
set depth_cells [dict create 0 [list $root]]
for {set depth 0} {[dict exists $depth_cells $depth]} {incr depth} {
  foreach inst [dict get $depth_cells $depth] {
    foreach cell [lindex [clock_fanout $inst] 0] {
      dict lappend depth_cells [expr {$depth + 1}] $cell
    }
  }
}
set balance_moves {}
dict for {depth cells} $depth_cells {
  set sinks 0
  set move {}
  foreach inst $cells {
    incr sinks $::tree_sinks([$inst getName])
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)\S*_ASAP7_75t_L$} $master]} {
      lappend move [list [$inst getName] [string range $master 0 end-1]R $master]
    } else {
      set move {}
      break
    }
  }
  if {[llength $move] && $sinks == $all_sinks} {
    dict set balance_moves "top tree level $depth" $move
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(u_bank[0-3]|u_fill)_clock_(leaf|delay_[0-9]+)$} $name]
      && [regexp {^(BUF|INV|CKINV)\S*_ASAP7_75t_([LR])$} $master -> kind flavor]} {
    dict set balance_moves $name [list [list $name [string range $master 0 end-1][expr {$flavor eq "L" ? "R" : "L"}] $master]]
  }
}
set balance_cells [concat {*}[lmap move [dict values $balance_moves] {lmap swap $move {lindex $swap 0}}]]
proc apply_move {move side} {
  foreach swap $move {
    replace_cell [get_cells [lindex $swap 0]] [lindex [get_lib_cells */[lindex $swap $side]] 0]
  }
}

set clock_swaps {}
set offsets [partition_offsets]
dict for {name offset} $offsets {
  puts [format "eco: %s registers %+.1f ps from their aim at SS" $name $offset]
}
puts [format "eco: %d moves of %d clock buffers may change flavor for the balance (%d pins under the top's tree): %s" \
  [dict size $balance_moves] [llength $balance_cells] $all_sinks [join [dict keys $balance_moves] ", "]]
# Each move is timed once, alone, for what it does to each partition's offset. The moves are then chosen on
# the sum of those effects, each time the one that leaves the smallest largest offset, and applied together.
# Timing every move again after each choice took two minutes a round. Where setup at SS or hold at FF then
# ends worse than before and negative, chosen moves are undone one at a time until it does not.
set effects {}
dict for {name move} $balance_moves {
  apply_move $move 1
  set moved [partition_offsets]
  apply_move $move 2
  dict set effects $name [dict map {key value} $moved {expr {$value - [dict get $offsets $key]}}]
}
set model $offsets
set chosen {}
while {[largest_offset $model] > 3.0} {
  set best {}
  set best_largest [expr {[largest_offset $model] - 0.5}]
  dict for {name effect} $effects {
    if {[dict exists $chosen $name]} {
      continue
    }
    set trial [dict map {key value} $model {expr {$value + [dict get $effect $key]}}]
    if {[largest_offset $trial] < $best_largest} {
      set best $name
      set best_largest [largest_offset $trial]
    }
  }
  if {$best eq ""} {
    break
  }
  dict set chosen $best 1
  set model [dict map {key value} $model {expr {$value + [dict get $effects $best $key]}}]
}
set setup [sta::worst_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
foreach name [dict keys $chosen] {
  apply_move [dict get $balance_moves $name] 1
}
proc balance_excess {setup hold} {
  return [expr {min([sta::worst_slack -corner slow -max] - min(0, $setup),
                    [sta::worst_slack -corner fast -min] - min(0, $hold))}]
}
while {[dict size $chosen] && [balance_excess $setup $hold] < 0} {
  # Undo the move whose own undo leaves setup and hold best. Undoing from the last chosen took back three of
  # five moves and left u_bank2 15.6 ps from its aim (run 20261224-release-1.2).
  set undo {}
  foreach name [dict keys $chosen] {
    apply_move [dict get $balance_moves $name] 2
    set excess [balance_excess $setup $hold]
    apply_move [dict get $balance_moves $name] 1
    if {$undo eq "" || $excess > $best_excess} {
      set undo $name
      set best_excess $excess
    }
  }
  apply_move [dict get $balance_moves $undo] 2
  dict unset chosen $undo
  puts "eco: $undo keeps its flavor, since the balance's swaps cost setup or hold"
}
foreach name [dict keys $chosen] {
  foreach swap [dict get $balance_moves $name] {
    lappend clock_swaps [lrange $swap 0 1]
  }
}
set offsets [partition_offsets]
puts [format "eco: %d clock buffers change flavor for the balance (%s), largest offset %.1f ps: %s" [llength $clock_swaps] \
  [join [dict keys $chosen] ", "] [largest_offset $offsets] \
  [join [lmap {key value} $offsets {format "%s %+.1f" $key $value}] ", "]]
foreach corner $::env(CORNERS) {
  puts [format "eco: after the balance, %s setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
apply_swaps $swap_file $clock_swaps

# SETUP MARGIN
# This session's extraction read the worst setup path 0.9 ps better than sign-off's (fill_data[244] into
# u_fill, +0.5 against -0.4 ps, run 20261221-release), and flat timing read the fill bus into u_fill a few
# ps worse than sign-off on the partition's view (-1.5 ps on fill_data[49] where sign-off passed, same run),
# so the margin covers both. Cells on paths with less than SETUP_ECO_MARGIN at SS go from RVT to LVT, one at
# a time, and a swap stays only if hold at FF stays as it was or positive.
# LVT cells go on to SLVT, registers, clock gates and clock cells aside, as in the common ECO, since the top
# loads SLVT from its ECO on (FLOW_ECO_VT in flow/flow.mk). The top's repeaters were all LVT on its worst path
# after the balance, snoop_valid into u_fill at +5.7 ps on the views, which flat timing read at -0.6 ps (run
# 20261223-release-1.1-make-signoff). Such a swap stays only if hold at FF stays at 10 ps, or as it was where
# it was less.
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
      # The clock buffers that the balance may swap keep the flavor it left them.
      if {[regexp {_ASAP7_75t_[RL]$} [get_property $cell ref_name]]
          && [lsearch -exact $balance_cells [get_full_name $cell]] < 0} {
        lappend candidates [get_full_name $cell]
      }
    }
  }
  set swapped_now 0
  foreach name [lsort -unique $candidates] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set floor 0.0
    if {[string match *_ASAP7_75t_R $master]} {
      set faster [get_lib_cells -quiet */[string range $master 0 end-1]L]
    } elseif {![regexp {^(DFF|SDF|ICG|DLL|DHL)} $master] && ![regexp {^(clk|delaybuf)|clock} $name]} {
      set faster [get_lib_cells -quiet */[string range $master 0 end-1]SL]
      set floor 10.0
    } else {
      set faster {}
    }
    if {![llength $faster]} {
      continue
    }
    set hold [sta::worst_slack -corner fast -min]
    replace_cell $cell [lindex $faster 0]
    if {[sta::worst_slack -corner fast -min] < min($floor, $hold)} {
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
