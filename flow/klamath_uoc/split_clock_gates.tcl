# CLOCK GATE SPLIT
# A clock gate whose registers spread wider than the diameter gets one clone per group of registers, so that
# each gated subtree stays small and the tree builder balances the clones on the tree above them. The gate
# of u_return0 clocked 265 registers over 47 x 34 um of the south spine, and its subtree's leaves stood at
# the band's edge, up to 54 um from their registers (71.6 ps of clock slew at TT against 60).
# The clones load the enable and scan enable nets, so repair_design must follow the split. Without it,
# u_return1.load drove eight enables at 335 ps of slew against 320 after global routing.

# Bounding box of a group of {name x y iterm}
proc clock_group_box {group} {
  set xs [lmap load $group {lindex $load 1}]
  set ys [lmap load $group {lindex $load 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The diameter of a group is the diagonal of its bounding box, so no two of its registers are further apart.
proc clock_group_diameter {group} {
  lassign [clock_group_box $group] x0 y0 x1 y1
  return [expr {hypot($x1 - $x0, $y1 - $y0)}]
}

# Median cuts along the longer side
proc bisect_clock_group {group limit} {
  if {[clock_group_diameter $group] <= $limit} {
    return [list $group]
  }
  lassign [clock_group_box $group] x0 y0 x1 y1
  set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $index $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_clock_group [lrange $sorted 0 $half-1] $limit] \
    [bisect_clock_group [lrange $sorted $half end] $limit]]
}

proc split_clock_gates {diameter} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $diameter]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set split 0
  set clones 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }

    # GROUPS
    # Registers are sorted by name first, so that the groups do not depend on the order of the database.
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [[$iterm getInst] getName] $x $y $iterm]
    }
    if {[llength $loads] < 2} {
      continue
    }
    set groups [bisect_clock_group [lsort -index 0 $loads] $limit]
    if {[llength $groups] < 2} {
      continue
    }

    # Centroids, and the group nearest the gate, which keeps the gate itself
    set box [$gate getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set centroids {}
    set keep 0
    set nearest inf
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set keep [llength $centroids]
      }
      lappend centroids [list $x $y]
    }

    # CLONES
    # A clone takes every connection of the gate but its output, supplies included.
    set master [$gate getMaster]
    set largest 0.0
    set number 0
    set suffix 1
    foreach group $groups centroid $centroids {
      set largest [expr {max($largest, [clock_group_diameter $group])}]
      if {$number == $keep} {
        set inst $gate
      } else {
        while {[$block findInst [$gate getName]_clone$suffix] ne "NULL"
               || [$block findNet [$net getName]_clone$suffix] ne "NULL"} {
          incr suffix
        }
        set inst [odb::dbInst_create $block $master [$gate getName]_clone$suffix]
        set clone_net [odb::dbNet_create $block [$net getName]_clone$suffix]
        incr suffix
        $clone_net setSigType [$net getSigType]
        foreach iterm [$gate getITerms] {
          if {$iterm ne $output && [$iterm getNet] ne "NULL"} {
            [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        [$inst findITerm GCLK] connect $clone_net
        incr clones
        foreach load $group {
          set iterm [lindex $load 3]
          $iterm disconnect
          $iterm connect $clone_net
        }
      }
      lassign $centroid x y
      $inst setOrient [$gate getOrient]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr number
    }

    incr split
    puts [format "split_clock_gates: %s, %d registers in %d groups, largest %.1f um" [$gate getName] \
      [llength $loads] [llength $groups] [expr {$largest / [$block getDbUnitsPerMicron]}]]
  }
  puts "split_clock_gates: $split of [llength $gates] clock gates split, $clones clones added, diameter $diameter um"
}
