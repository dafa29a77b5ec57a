set block [ord::get_db_block]
source $::env(FREE_SPACE_TCL)

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the top's clock nets are routed on M4, M5 and M7 (12
# to 20 ohm/um). Balanced on that estimate, the partitions' registers came 10 to 45 ps and u_fill's 33 ps before
# the top's mean on the routed top, where the estimate had put them within 20 ps of it, and hold at the
# lookup ports was 20 ps worse than estimated. The balance and the repair below use M5's values.
set_wire_rc -clock -layer M5

# PORT BUDGETS ON THE BUILT TREE
# The budgets count from the mean clock arrival at the registers, which exists only now. The SDC is read again
# so that each port delay takes a reference pin, which removes the false hold misses at the port registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# PARTITION CLOCK PINS
# A partition's registers are clocked through its own tree, so its pin is fed early by the view's latency. The
# pins are taken off the tree builder's macro tree (pre_cts hook) and fed by a short tree of their own: a root
# buffer at the clock port, a hub where the spines cross the band, and a leaf buffer at each pin. Each
# partition's registers are then at its pin's arrival plus the view's mean latency. Delay buffers in front of
# the leaves bring every partition to the latest one, and delay buffers at the root of the top's own tree
# bring the top's registers there too. With one buffer every 40 um and no delay at the top's root, the pins
# arrived 375 to 500 ps after the port, 110 to 230 ps late against the top's registers.
# The registers' mean clock latency that the partition's slow view gives, midway between early and late at
# the slew that the pin sees (flow/scripts/view_latency.tcl), which is how sign-off and the flat check take a
# register's arrival. The views' first line, the late latency without derates at 20 ps, put the banks 8 to 10
# ps later than flat timing did (run 20261223-release-1.1-eco).
source $::env(FLOW_SCRIPTS)/view_latency.tcl
proc view_latency {inst_name pin_name} {
  estimate_clock_wires M7
  set slew [get_property [get_pins $inst_name/$pin_name] slew_max_rise]
  estimate_clock_wires M5
  return [view_midway_latency [slow_view_of [get_property [get_cells $inst_name] ref_name]] $slew]
}

proc place_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} {
    error "post_cts: $pin has no arrival of clk at slow"
  }
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

# TRUNK WIRES
# The partitions take every layer up to M6, so the trunk's long wires from the root over the hub to the leaves
# were meant to cross them on M7, while the top's own tree runs on M4 and M5. On the routed top of run
# 20261223-release-1.1-one-end-budgets the trunk ran on M5 (375 um) and M4 (120 um) and 3 um of M7, and the
# partitions at the far ends of it landed 12 ps later than this estimate; the ECO's flavor swaps corrected it. A pin on the trunk is timed with M7's RC for
# every clock wire and the top's registers with M5's. Timed at M5's alone, the partitions' registers came 22
# to 35 ps earlier on the extracted top than this estimate put them (runs 20261221-closure and
# 20261221-release), which release 1.0 added back as a constant.
proc estimate_clock_wires {layer} {
  set_wire_rc -clock -layer $layer
  estimate_parasitics -placement
}
proc trunk_arrival {pin} {
  estimate_clock_wires M7
  set arrival [pin_arrival $pin]
  estimate_clock_wires M5
  return $arrival
}

# Buffers in front of the input of a buffer until its output's arrival reaches a target. Each step tries every
# master of DELAY_MASTERS and keeps the one that lands nearest the target, and stops where none lands nearer
# than the arrival without it. With BUFx4 RVT alone, about 35 ps at SS a step, the banks landed up to 17 ps
# from their aim on the estimate (run 20261223-release-1.1-eco); the smaller and faster masters take the
# last step in 10 to 25 ps.
set ::delay_masters {BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
proc delay_to {block buffer target x y prefix {timer pin_arrival}} {
  set output [$buffer getName]/Y
  set added 0
  set arrival [$timer $output]
  while {$arrival < $target - 3.0 && $added < 16} {
    set first $buffer
    set input [[$first findITerm A] getNet]
    set best ""
    set best_arrival $arrival
    foreach master $::delay_masters {
      [$first findITerm A] disconnect
      set net [place_buffer $block $master ${prefix}_$added $input $x $y]
      [$first findITerm A] connect $net
      estimate_parasitics -placement
      set later [$timer $output]
      [$first findITerm A] disconnect
      odb::dbInst_destroy [$block findInst ${prefix}_$added]
      odb::dbNet_destroy $net
      [$first findITerm A] connect $input
      if {abs($later - $target) < abs($best_arrival - $target)} {
        set best $master
        set best_arrival $later
      }
    }
    if {$best eq ""} {
      estimate_parasitics -placement
      break
    }
    [$first findITerm A] disconnect
    set net [place_buffer $block $best ${prefix}_$added $input $x $y]
    [$first findITerm A] connect $net
    set buffer [$block findInst ${prefix}_$added]
    estimate_parasitics -placement
    set arrival [$timer $output]
    incr added
  }
  return $added
}

set root_name [lindex $::sram_clock_pins 0 2]
set port_net [$block findNet $root_name]
set port_box [[lindex [[$block findBTerm $root_name] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - [ord::microns_to_dbu 2.0]}]
set south_west [[$block findInst u_bank2] getBBox]
set south_east [[$block findInst u_bank3] getBBox]
set north_west [[$block findInst u_bank0] getBBox]

# The top's own tree hangs from the port through a buffer of its own, in front of which delay is added later.
set top_loads {}
foreach iterm [$port_net getITerms] {
  lappend top_loads $iterm
}
set top_net [place_buffer $block BUFx24_ASAP7_75t_L top_clock_root $port_net $port_x $port_y]
foreach iterm $top_loads {
  $iterm disconnect
  $iterm connect $top_net
}

set root_net [place_buffer $block BUFx24_ASAP7_75t_L partition_clock_root $port_net $port_x $port_y]
set hub_net [place_buffer $block BUFx24_ASAP7_75t_L partition_clock_hub $root_net \
  [expr {([$south_west xMax] + [$south_east xMin]) / 2}] [expr {([$south_west yMax] + [$north_west yMin]) / 2}]]
set leaves {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  $iterm connect [place_buffer $block BUFx12f_ASAP7_75t_L ${inst_name}_clock_leaf $hub_net $pin_x $pin_y]
  lappend leaves [list $inst_name $pin_name $pin_x $pin_y]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves [lmap leaf $leaves {
  lassign $leaf inst_name pin_name pin_x pin_y
  list $inst_name $pin_name [view_latency $inst_name $pin_name] $pin_x $pin_y
}]
set latest 0.0
foreach leaf $leaves {
  lassign $leaf inst_name pin_name latency
  set latest [expr {max($latest, [trunk_arrival $inst_name/$pin_name] + $latency)}]
}
# PARTITION_CLOCK_SKEW names partitions whose registers are clocked later than the others on purpose, in ps.
set skews [expr {[info exists ::env(PARTITION_CLOCK_SKEW)] ? $::env(PARTITION_CLOCK_SKEW) : {}}]
foreach leaf $leaves {
  lassign $leaf inst_name pin_name latency pin_x pin_y
  set skew [expr {[dict exists $skews $inst_name] ? [dict get $skews $inst_name] : 0.0}]
  set target [expr {$latest - $latency + $skew}]
  set added [delay_to $block [$block findInst ${inst_name}_clock_leaf] $target $pin_x $pin_y ${inst_name}_clock_delay \
    trunk_arrival]
  set arrival [trunk_arrival $inst_name/$pin_name]
  puts [format "post_cts: %s/%s at %.1f ps with %d delay buffers, registers at %.1f ps (view %.1f, target %.1f)" \
    $inst_name $pin_name $arrival $added [expr {$arrival + $latency}] $latency [expr {$target + $latency}]]
}

# The top's registers are delayed by the difference between their mean and the partitions' latest.
set before [mean_clock_arrival clk slow]
set root_arrival [pin_arrival top_clock_root/Y]
set added [delay_to $block [$block findInst top_clock_root] [expr {$root_arrival + $latest - $before}] \
  $port_x $port_y top_clock_delay]
puts [format "post_cts: top registers' mean %.1f ps with %d delay buffers at the root, %.1f ps before" \
  [mean_clock_arrival clk slow] $added $before]
report_checks -path_delay max -to [get_pins u_bank2/req_valid] -format full_clock_expanded -digits 1
global_connect
size_band_drivers

# Repair's cells that land on a partition are moved to free space before legalizing, and repair may have
# sized the band's drivers down again.
proc legalize_repair {} {
  move_into_free_space
  detailed_placement
}
proc after_repair {} {
  size_band_drivers
  detailed_placement
  estimate_parasitics -placement
}
source $::env(FLOW_SCRIPTS)/post_cts_repair.tcl
