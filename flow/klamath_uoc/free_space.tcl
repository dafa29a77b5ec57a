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
  return [list \
    [list $bank_x $north_y $north_east_x $height] \
    [list $bank_x $south_y $south_east_x $north_y] \
    [list $bank_x $fill_y1 $south_east_x $south_y] \
    [list $north_east_x1 $north_y $width [expr {$height - $keepout}]] \
    [list $north_east_x1 $south_y $width $north_y] \
    [list 0 $south_y $port_buffers $north_y]]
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
    if {!$outside && [area_of $areas $x $y] == [llength $areas] - 1
        && ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lassign [nearest_point [lrange $areas 0 end-1] $x $y] near_x near_y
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
        $banned of them logic out of the west end's port buffer rows"
}

# DRIVERS OF THE BAND'S PLAIN STRETCHES
# The band's plain stretches hold no cells, so a net that runs along one has no repeater for 130 to 140 um.
# repair_design and repair_timing size its driver on the placement estimate, which left BUFx2 and BUFx3 port
# buffers of the fill and lookup buses on those wires: at sign-off, fill_data[172]'s input165 (BUFx3) drove
# 39 fF with 132 ps of slew, 29 repeaters after such wires saw 335 to 420 ps, and the fill bus missed setup
# by 39.5 ps (run 20261221-klamath_uoc-final). A weaker buffer that drives such a net is made a BUFx12f at
# the strip's end, where the fill bus misses setup, and a BUFx6f at the west end, whose 10 um of rows hold
# the lookups' 178 port buffers and their repeaters (BUFx12f is 0.972 um wide, BUFx6f 0.54, BUFx2 0.27).
# Either takes the wire's 25 to 40 fF with well under 100 ps of slew. Stronger buffers stay, and other
# drivers are listed.
proc size_band_drivers {} {
  set block [ord::get_db_block]
  set min_run [ord::microns_to_dbu 40.0]
  set crossing [[[$block findInst u_bank3] getBBox] xMin]
  set stretches [list \
    [list [ord::microns_to_dbu $::env(BAND_PORT_BUFFERS)] [[[$block findInst u_bank2] getBBox] xMax]] \
    [list $crossing [[[$block findInst u_bank1] getBBox] xMax]]]
  set east [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set west [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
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
    lassign [$driver getLocation] x
    $driver swapMaster [expr {$x > $crossing ? $east : $west}]
    incr sized
  }
  puts "band drivers: $sized buffers sized up, $kept were strong enough, [llength $others] other drivers: $others"
}
