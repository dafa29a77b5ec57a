# FREE SPACE
# The top's rows lie in the spines, the strip, the band's crossing and its two ends. Repeaters that
# repair_design puts on a bus's Steiner midpoint, and port buffers put on pins over u_fill, land over a
# partition or in the band, further than the detailed placer reaches (DPL-0036 on 325 repeaters). Each such
# cell is moved into a free area first. A buffer goes to the free point nearest the midpoint between its
# driver and its loads that is nearest to both, so that a repeater of the fill bus stands where the band
# meets the spines and not at one end of a 240 um wire. Other cells go to the nearest free point.
# The 2.7 um channel between u_fill and u_bank3 has no rows and is no free area: the return ports on its south
# edge are points in none. While it counted as one, every route from it to the spine was reckoned through the
# band, and the port buffers of uop1_data[244] to [253] were moved from above u_fill to the band, 150 um from
# their pins (530 ps of slew at uop1_data[248] at sign-off, run 20261221-klamath_uoc-final).
proc free_areas {block} {
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_fill} {
    set box [[$block findInst $name] getBBox]
    set $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set keepout [ord::microns_to_dbu 24.0]
  set port_buffers [ord::microns_to_dbu $::env(BAND_PORT_BUFFERS)]
  lassign $u_bank0 - north_y bank_x -
  lassign $u_bank1 north_east_x - north_east_x1 -
  lassign $u_bank2 - - - south_y
  lassign $u_bank3 south_east_x
  lassign $u_fill - - - fill_y1
  set areas [list \
    [list $bank_x $north_y $north_east_x $height] \
    [list $bank_x $south_y $south_east_x $north_y] \
    [list $bank_x $fill_y1 $south_east_x $south_y] \
    [list $north_east_x1 $north_y $width [expr {$height - $keepout}]] \
    [list $north_east_x1 $south_y $width $north_y] \
    [list 0 $south_y $port_buffers $north_y]]
  foreach {x0 x1} $::env(BAND_ISLANDS) {
    lappend areas [list [ord::microns_to_dbu $x0] $south_y [ord::microns_to_dbu $x1] $north_y]
  }
  return $areas
}

# The west end's rows and the band's repeater islands hold buffers and inverters only.
proc buffer_only_area {areas index} {
  return [expr {$index >= [llength $areas] - [llength $::env(BAND_ISLANDS)] / 2 - 1}]
}

# Wires cross no partition below M7, so a wire between two free areas runs through the band: its length is
# the way from each end to the band plus the way along it. Within one area, or from a point in none (a pin on
# a partition's edge), it is the plain distance. Judged by plain distance, the fill bus's repeaters stood in
# the north spine at the latitude of the fill pins, 25 um above the band on both sides of u_bank1, and the
# bus ran down into the band and up again on M3.
proc area_of {areas x y} {
  set index 0
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

proc route_distance {areas band x0 y0 x1 y1} {
  set from [area_of $areas $x0 $y0]
  set to [area_of $areas $x1 $y1]
  if {$from < 0 || $to < 0 || $from == $to} {
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  lassign $band band_y0 band_y1
  return [expr {max(0, $y0 - $band_y1) + max(0, $band_y0 - $y0) + abs($x1 - $x0)
                + max(0, $y1 - $band_y1) + max(0, $band_y0 - $y1)}]
}

proc nearest_point {areas x y} {
  set best {}
  set best_distance inf
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    set near_x [expr {min(max($x, $x0), $x1)}]
    set near_y [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $near_x $near_y $distance]
    }
  }
  return $best
}

proc term_location {term} {
  if {[string match *dbBTerm* $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}

# Driver and mean load location of a buffer, or nothing for another cell
proc buffer_ends {inst} {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {$input ne "NULL"} {
        return {}
      }
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "NULL" || $output eq "NULL"} {
    return {}
  }
  set driver {}
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [term_location $iterm]
    }
  }
  foreach bterm [$input getBTerms] {
    set driver [term_location $bterm]
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [term_location $iterm]
    }
  }
  foreach bterm [$output getBTerms] {
    lappend loads [term_location $bterm]
  }
  if {![llength $driver] || ![llength $loads]} {
    return {}
  }
  set load_x 0
  set load_y 0
  foreach load $loads {
    set load_x [expr {$load_x + [lindex $load 0]}]
    set load_y [expr {$load_y + [lindex $load 1]}]
  }
  return [list {*}$driver [expr {$load_x / [llength $loads]}] [expr {$load_y / [llength $loads]}]]
}

proc move_into_free_space {} {
  set block [ord::get_db_block]
  set areas [free_areas $block]
  set band [list [[[$block findInst u_bank2] getBBox] yMax] [[[$block findInst u_bank0] getBBox] yMin]]
  # A buffer that already stands in a free area moves only when its wires detour through the band by more than
  # this, and another area shortens its longer wire by more than this.
  set gain [ord::microns_to_dbu 20.0]
  set moved 0
  set rerouted 0
  set banned 0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {BLOCK CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]
        || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outside [expr {[lindex [nearest_point $areas $x $y] 2] > 0}]
    # The west end's rows are for the lookups' port buffers and repeaters only. Global placement once put 24
    # lookup registers there, 140 um from the lookup logic, and the hold repair after the tree then filled
    # those rows with buffers until detailed placement failed (DPL-0036). Other cells go to the nearest of
    # the other free areas.
    if {!$outside && [buffer_only_area $areas [area_of $areas $x $y]]
        && ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lassign [nearest_point [lrange $areas 0 4] $x $y] near_x near_y
      $inst setLocation [expr {int($near_x - [$box getDX] / 2)}] [expr {int($near_y - [$box getDY] / 2)}]
      incr moved
      incr banned
      continue
    }
    set ends [buffer_ends $inst]
    if {!$outside && ![llength $ends]} {
      continue
    }
    if {[llength $ends]} {
      lassign $ends driver_x driver_y load_x load_y
      set middle_x [expr {($driver_x + $load_x) / 2}]
      set middle_y [expr {($driver_y + $load_y) / 2}]
      set best {}
      set best_reach inf
      foreach area $areas {
        lassign [nearest_point [list $area] $middle_x $middle_y] near_x near_y
        set reach [expr {max([route_distance $areas $band $near_x $near_y $driver_x $driver_y],
                             [route_distance $areas $band $near_x $near_y $load_x $load_y])}]
        if {$reach < $best_reach} {
          set best_reach $reach
          set best [list $near_x $near_y]
        }
      }
      if {!$outside} {
        set reach [expr {max([route_distance $areas $band $x $y $driver_x $driver_y],
                             [route_distance $areas $band $x $y $load_x $load_y])}]
        set straight [expr {max(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
        if {$reach <= $straight + $gain || $best_reach >= $reach - $gain} {
          continue
        }
        incr rerouted
      }
    } else {
      set best [nearest_point $areas $x $y]
    }
    lassign $best near_x near_y
    $inst setLocation [expr {int($near_x - [$box getDX] / 2)}] [expr {int($near_y - [$box getDY] / 2)}]
    incr moved
  }
  puts "free space: moved $moved cells, $rerouted of them buffers in a free area whose wires the band shortens,\
        $banned of them logic out of the buffer-only rows"
}

# DRIVERS OF THE BAND'S PLAIN STRETCHES
# The band's plain stretches hold no cells, so a net that runs along one has no repeater for up to 63 um
# between the islands. repair_design and repair_timing size its driver on the placement estimate, which left
# BUFx2 and BUFx3 port buffers on such wires, and CUGR can put the wire on M2. A weaker buffer that drives
# such a net is made a BUFx6f (0.54 um wide), which takes 63 um of M2 with well under 100 ps of slew. Before
# the islands, BUFx12f drivers at the strip's end took the whole 130 um crossing, and drew the strip's worst
# supply drop (2.49% on VDD, run 20261221-make-signoff). Stronger buffers stay, and other drivers are listed.
proc size_band_drivers {} {
  set block [ord::get_db_block]
  set min_run [ord::microns_to_dbu 40.0]
  set stretches {}
  foreach stretch [plain_stretches $block] {
    lappend stretches [lmap x $stretch {ord::microns_to_dbu $x}]
  }
  set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set sized 0
  set kept 0
  set others {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver NULL
    set xs {}
    foreach iterm [$net getITerms] {
      lappend xs [lindex [term_location $iterm] 0]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend xs [lindex [term_location $bterm] 0]
    }
    if {$driver eq "NULL" || [llength $xs] < 2} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set run 0
    foreach stretch $stretches {
      lassign $stretch s0 s1
      set run [expr {$run + max(0, min($x1, $s1) - max($x0, $s0))}]
    }
    if {$run < $min_run} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      lappend others "[$driver getName] ($master) on [$net getName]"
      continue
    }
    if {![regexp {^BUFx(2|3|4|4f|5)_} $master]} {
      incr kept
      continue
    }
    $driver swapMaster $strong
    incr sized
  }
  puts "band drivers: $sized buffers sized up, $kept were strong enough, [llength $others] other drivers: $others"
}

# Plain stretches of the band between the west end, the islands, the spines' crossing and the strip, in um
proc plain_stretches {block} {
  set edges [list $::env(BAND_PORT_BUFFERS)]
  foreach x $::env(BAND_ISLANDS) {
    lappend edges $x
  }
  lappend edges [ord::dbu_to_microns [[[$block findInst u_bank2] getBBox] xMax]] \
    [ord::dbu_to_microns [[[$block findInst u_bank3] getBBox] xMin]] \
    [ord::dbu_to_microns [[[$block findInst u_bank1] getBBox] xMax]]
  set edges [lsort -real $edges]
  set stretches {}
  foreach {x0 x1} $edges {
    lappend stretches [list $x0 $x1]
  }
  return $stretches
}

# REPEATER ISLANDS
# Every net that spans an island along the band gets a repeater in it, before the resizer's own repair. The
# loads beyond the island, seen from the driver, move to the repeater's output. The repeaters stand in a grid
# over the island's rows, in the order of the nets' driver heights, and detailed placement makes them legal.
# The columns spread over the island's whole width: packed into its west third, the repeaters' pins took
# every M2 and M3 track there, and global routing overflowed on M4 above them.
proc buffer_band_crossings {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set south_y [[[$block findInst u_bank2] getBBox] yMax]
  set north_y [[[$block findInst u_bank0] getBBox] yMin]
  set row_height [ord::microns_to_dbu 0.27]
  set margin [ord::microns_to_dbu 1.0]
  set rows [expr {($north_y - $south_y - 2 * [ord::microns_to_dbu 2.0]) / $row_height}]
  set index 0
  foreach {island_x0 island_x1} $::env(BAND_ISLANDS) {
    set x0 [ord::microns_to_dbu $island_x0]
    set x1 [ord::microns_to_dbu $island_x1]
    set crossings {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver {}
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [term_location $iterm]
        } else {
          lappend loads [list $iterm {*}[term_location $iterm]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver [term_location $bterm]
        } else {
          lappend loads [list $bterm {*}[term_location $bterm]]
        }
      }
      if {![llength $driver]} {
        continue
      }
      lassign $driver driver_x driver_y
      if {$driver_x > $x0 - $margin && $driver_x < $x1 + $margin} {
        continue
      }
      set far {}
      foreach load $loads {
        lassign $load term load_x
        if {($driver_x < $x0 && $load_x > $x1 + $margin) || ($driver_x > $x1 && $load_x < $x0 - $margin)} {
          lappend far $term
        }
      }
      if {[llength $far]} {
        lappend crossings [list $driver_y $net $far]
      }
    }
    set columns [expr {max(1, ([llength $crossings] + $rows - 1) / $rows)}]
    set column [expr {max([ord::microns_to_dbu 0.648], ($x1 - $x0 - 2 * $margin) / $columns)}]
    set placed 0
    foreach crossing [lsort -real -index 0 $crossings] {
      lassign $crossing - net far
      set name band_repeater_$index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set port_name ""
      foreach term $far {
        if {[string match *dbBTerm* $term]} {
          set port_name [$net getName]
        }
        $term disconnect
        $term connect $output
      }
      # A port's net keeps the port's name. Left on the driver's side, that name went into the netlist as a
      # wire beside the port of the same name, which read as a loop through the repeater and two drivers on
      # the port (fill_ready, run 20261224-release-1.2).
      if {$port_name ne ""} {
        $net rename ${name}_in
        $output rename $port_name
      }
      set x [expr {$x0 + $margin + ($placed / $rows) * $column}]
      set y [expr {$south_y + [ord::microns_to_dbu 2.0] + ($placed % $rows) * $row_height}]
      if {$x > $x1 - $margin} {
        error "buffer_band_crossings: island $island_x0 to $island_x1 um is full after $placed repeaters"
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr placed
      incr index
    }
    puts "band repeaters: $placed nets buffered in the island from $island_x0 to $island_x1 um"
  }
}

# REPEATER CHAINS INTO THE PARTITIONS
# repair_design buffers a long net from its load end, so a chain of repeaters into a partition's pin can end
# in one long wire and one short one. The eviction's valid ran from its port buffer 48 um to a repeater, then
# 140 um on M3 to a second repeater 6 um from u_fill's pin: 66 ps of wire delay and 201 ps of slew on the long
# stretch, and the worst setup path of the top (-12.9 ps at SS, run 20261221-closure). The repeaters of each
# chain of single-load buffers that ends on a partition's input pin are spread evenly on the straight line
# from the chain's driver to the pin, where that line stays in free areas. Port buffers stay on their pins.
proc spread_partition_chains {} {
  set block [ord::get_db_block]
  set areas [free_areas $block]
  set min_length [ord::microns_to_dbu 60.0]
  set spread 0
  set repeaters 0
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_fill} {
    foreach load [[$block findInst $name] getITerms] {
      set net [$load getNet]
      if {$net eq "NULL" || ![$load isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      # Walk back from the pin through buffers that drive one load each.
      set chain {}
      set start {}
      while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        # A driver with other loads, a port buffer or any other cell starts the chain.
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]
            || ![string match BUF* [[$inst getMaster] getName]] || [regexp {^(input|output)[0-9]+$} [$inst getName]]
            || [$inst getPlacementStatus] ne "PLACED" || ![llength [buffer_ends $inst]]} {
          set start [term_location $driver]
          break
        }
        set chain [linsert $chain 0 $inst]
        set net [[$inst findITerm A] getNet]
      }
      if {![llength $chain] || ![llength $start]} {
        continue
      }
      # Points of the driver, the repeaters and the pin. Where the straight line from the driver leaves the free
      # areas (the fill bus turns from the band into the spine), the chain's tail from a later repeater is
      # spread instead.
      set points [list $start]
      foreach inst $chain {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      lappend points [term_location $load]
      for {set first 0} {$first < [llength $chain]} {incr first} {
        set tail [lrange $chain $first end]
        set tail_points [lrange $points $first end]
        set total 0
        set longest 0
        foreach from [lrange $tail_points 0 end-1] to [lrange $tail_points 1 end] {
          set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
          set total [expr {$total + $length}]
          set longest [expr {max($longest, $length)}]
        }
        set stretches [expr {[llength $tail] + 1}]
        if {$total < $min_length || $longest < 1.5 * $total / $stretches} {
          break
        }
        lassign [lindex $tail_points 0] x0 y0
        lassign [lindex $tail_points end] x1 y1
        set targets {}
        for {set i 1} {$i <= [llength $tail]} {incr i} {
          set x [expr {$x0 + ($x1 - $x0) * $i / double($stretches)}]
          set y [expr {$y0 + ($y1 - $y0) * $i / double($stretches)}]
          if {[area_of $areas $x $y] < 0} {
            set targets {}
            break
          }
          lappend targets [list $x $y]
        }
        if {![llength $targets]} {
          continue
        }
        foreach inst $tail target $targets {
          set box [$inst getBBox]
          $inst setLocation [expr {int([lindex $target 0] - [$box getDX] / 2)}] \
            [expr {int([lindex $target 1] - [$box getDY] / 2)}]
        }
        puts [format "repeater chains: %s/%s, %d repeaters over %.1f um, longest stretch %.1f um before" $name \
          [[$load getMTerm] getName] [llength $tail] [ord::dbu_to_microns $total] [ord::dbu_to_microns $longest]]
        incr spread
        incr repeaters [llength $tail]
        break
      }
    }
  }
  puts "repeater chains: $repeaters repeaters of $spread chains into the partitions spread evenly"
}
