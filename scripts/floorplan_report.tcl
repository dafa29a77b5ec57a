proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "floorplan report: $message"
  puts "FLOORPLAN FAIL"
  exit 1
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_micron}]
}

set signoff_source [setting FLOORPLAN_SIGNOFF build/signoff]
set flow_source [setting FLOORPLAN_FLOW build/flow]
set out [setting FLOORPLAN_OUT build/checks/floorplan]

# INPUTS
# Sign-off's own layout comes first, the flow's routed database after, as for the other checks.
proc final_database {level} {
  set candidates [list $::signoff_source/$level/layout/final.odb \
    $::flow_source/$level/results/asap7/$level/base/6_final.odb]
  foreach path $candidates {
    if {[file isfile $path]} {
      return $path
    }
  }
  fail "no final database of $level ([join $candidates { or }])"
}

set top_path [final_database klamath_uoc]
set bank_path [final_database uoc_bank]
set bench_path $signoff_source/klamath_uoc/report.json
if {![file isfile $bench_path]} {
  fail "no sign-off report of klamath_uoc ($bench_path) for the bench latencies"
}

set top_db [odb::dbDatabase_create]
odb::read_db $top_db $top_path
set top [[$top_db getChip] getBlock]
set bank_db [odb::dbDatabase_create]
odb::read_db $bank_db $bank_path
set bank [[$bank_db getChip] getBlock]
set dbu_per_micron [[$top_db getTech] getDbUnitsPerMicron]
if {[[$bank_db getTech] getDbUnitsPerMicron] != $dbu_per_micron} {
  fail "$bank_path and $top_path differ in database units"
}

set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach name [concat $banks u_fill] {
  if {[$top findInst $name] eq "NULL"} {
    fail "no instance $name in $top_path"
  }
}
foreach name $banks {
  if {[[[$top findInst $name] getMaster] getName] ne [$bank getName]} {
    fail "$name is no [$bank getName] in $top_path"
  }
}

# PLACEMENT TRANSFORM
# A point of the bank's own layout is turned by the instance's orientation and moved to its origin.
proc to_top {inst x y} {
  set origin [$inst getOrigin]
  switch [$inst getOrient] {
    R0    { set point [list $x $y] }
    R90   { set point [list [expr {-$y}] $x] }
    R180  { set point [list [expr {-$x}] [expr {-$y}]] }
    R270  { set point [list $y [expr {-$x}]] }
    MY    { set point [list [expr {-$x}] $y] }
    MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
    MX    { set point [list $x [expr {-$y}]] }
    MXR90 { set point [list $y $x] }
  }
  return [list [expr {[lindex $point 0] + [lindex $origin 0]}] [expr {[lindex $point 1] + [lindex $origin 1]}]]
}

proc box_to_top {inst box} {
  lassign [to_top $inst [lindex $box 0] [lindex $box 1]] x0 y0
  lassign [to_top $inst [lindex $box 2] [lindex $box 3]] x1 y1
  return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The bank's die must land exactly on the instance's placed box, or the transform is wrong.
foreach name $banks {
  set inst [$top findInst $name]
  set moved [box_to_top $inst [corners [$bank getDieArea]]]
  if {$moved ne [corners [$inst getBBox]]} {
    fail "$name: the bank's die maps to $moved, the instance stands at [corners [$inst getBBox]]"
  }
}

# PIPELINE EDGES
# Registers are found by name as synthesis writes them (u_lookup.laddr0[3]$_DFF_P_). The A edge is also the
# address register inside every SRAM, which is counted as a macro. X is traced back from the return ports
# instead, because u_return1.uop_forced feeds only the event counters and stands in the north spine, while
# u_return0's conflict register was merged into its uop_forced.
set edges {
  P top  {^u_lookup\.(valid|laddr|ppage)[01][[$]}
  R bank {^r_(valid|set|key|ppage)[[$]}
  A bank {^a_[a-z_]+[[$]}
  C bank {^res_[a-z]+[[$]}
  X top  {uop*}
}

proc registers_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [corners [$inst getBBox]]
    }
  }
  return $found
}

# Registers that drive the matching output ports through buffers and inverters only
proc port_registers {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        fail "[$bterm getName] has no driver"
      }
      if {[[$driver getMaster] isSequential]} {
        dict set found [$driver getName] [corners [$driver getBBox]]
        break
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [$iterm getNet]
        }
      }
      if {![llength $inputs]} {
        break
      }
      if {[llength $inputs] > 1} {
        fail "[$bterm getName] is driven through [[$driver getMaster] getName] [$driver getName], not a buffer"
      }
      set net [lindex $inputs 0]
    }
  }
  return [dict values $found]
}

# Count, bounding box and centroid of the cell centres, in um
proc extent {boxes} {
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  set x_sum 0.0
  set y_sum 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x_min [expr {min($x_min, $x0)}]
    set y_min [expr {min($y_min, $y0)}]
    set x_max [expr {max($x_max, $x1)}]
    set y_max [expr {max($y_max, $y1)}]
    set x_sum [expr {$x_sum + ($x0 + $x1) / 2.0}]
    set y_sum [expr {$y_sum + ($y0 + $y1) / 2.0}]
  }
  set count [llength $boxes]
  return [list $count [um $x_min] [um $y_min] [um $x_max] [um $y_max] [um [expr {$x_sum / $count}]] \
    [um [expr {$y_sum / $count}]]]
}

set srams {}
foreach inst [$bank getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [corners [$inst getBBox]]
  }
}
if {[llength $srams] != 6} {
  fail "[llength $srams] SRAMs in $bank_path, expected 6"
}

set edge_rows {}
foreach {edge level pattern} $edges {
  set block [expr {$level eq "top" ? $top : $bank}]
  if {$edge eq "X"} {
    set boxes [port_registers $block $pattern]
  } else {
    set boxes [registers_of $block $pattern]
  }
  if {![llength $boxes]} {
    fail "no registers of edge $edge in [expr {$level eq "top" ? $top_path : $bank_path}]"
  }
  if {$level eq "top"} {
    lappend edge_rows [list $edge top flops {*}[extent $boxes]]
    continue
  }
  foreach name $banks {
    set inst [$top findInst $name]
    lappend edge_rows [list $edge $name flops {*}[extent [lmap box $boxes {box_to_top $inst $box}]]]
  }
  if {$edge eq "A"} {
    foreach name $banks {
      set inst [$top findInst $name]
      lappend edge_rows [list $edge $name SRAMs {*}[extent [lmap box $srams {box_to_top $inst $box}]]]
    }
  }
}

# OBSTACLES
# The keep-out is a hard placement blockage with routing obstructions of the same outline.
set die [$top getDieArea]
set keepouts {}
foreach blockage [$top getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [corners [$blockage getBBox]]
  set layers {}
  foreach obstruction [$top getObstructions] {
    if {[corners [$obstruction getBBox]] eq $box} {
      lappend layers [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  lappend keepouts $box [lsort -dictionary $layers]
}
if {![llength $keepouts]} {
  fail "no hard placement blockage (keep-out) in $top_path"
}

set obstacles {}
foreach name [concat $banks u_fill] {
  dict set obstacles $name [corners [[$top findInst $name] getBBox]]
}
set number 0
foreach {box layers} $keepouts {
  dict set obstacles [expr {[llength $keepouts] == 2 ? "keep-out" : "keep-out[incr number]"}] $box
}

# GAPS
# Two boxes face each other where they share a span on one axis and other boxes between them hide less than
# half of it. A partition would otherwise face the die edge through a channel of 1.3 um. Boxes that touch only
# at a corner, or overlap, are left out.
proc covered {low high intervals} {
  set length 0
  set reach $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    set from [expr {max($from, $reach)}]
    set to [expr {min($to, $high)}]
    if {$to > $from} {
      incr length [expr {$to - $from}]
      set reach $to
    }
  }
  return $length
}

proc facing_gap {first second others} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set x_low [expr {max($ax0, $bx0)}]
  set x_high [expr {min($ax1, $bx1)}]
  set y_low [expr {max($ay0, $by0)}]
  set y_high [expr {min($ay1, $by1)}]
  if {$y_high > $y_low && ($bx0 >= $ax1 || $ax0 >= $bx1)} {
    set axis x
    set gap_low [expr {min($ax1, $bx1)}]
    set gap_high [expr {max($ax0, $bx0)}]
    set corridor [list $gap_low $y_low $gap_high $y_high]
    set span_low $y_low
    set span_high $y_high
  } elseif {$x_high > $x_low && ($by0 >= $ay1 || $ay0 >= $by1)} {
    set axis y
    set gap_low [expr {min($ay1, $by1)}]
    set gap_high [expr {max($ay0, $by0)}]
    set corridor [list $x_low $gap_low $x_high $gap_high]
    set span_low $x_low
    set span_high $x_high
  } else {
    return {}
  }
  set shadows {}
  lassign $corridor cx0 cy0 cx1 cy1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 < $cx1 && $ox1 > $cx0 && $oy0 < $cy1 && $oy1 > $cy0} {
      lappend shadows [expr {$axis eq "x" ? [list $oy0 $oy1] : [list $ox0 $ox1]}]
    }
  }
  if {$gap_high > $gap_low && 2 * [covered $span_low $span_high $shadows] >= $span_high - $span_low} {
    return {}
  }
  return [list $axis [expr {$gap_high - $gap_low}] [expr {$span_high - $span_low}]]
}

set names [dict keys $obstacles]
set gap_rows {}
foreach first $names {
  foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
    set others [dict values [dict remove $obstacles $first $second]]
    set gap [facing_gap [dict get $obstacles $first] [dict get $obstacles $second] $others]
    if {[llength $gap]} {
      lappend gap_rows [list $first $second {*}$gap]
    }
  }
}

# A die edge is a box of no width along the die's side.
lassign [corners $die] die_x0 die_y0 die_x1 die_y1
set die_edges [list west [list $die_x0 $die_y0 $die_x0 $die_y1] east [list $die_x1 $die_y0 $die_x1 $die_y1] \
  south [list $die_x0 $die_y0 $die_x1 $die_y0] north [list $die_x0 $die_y1 $die_x1 $die_y1]]
set edge_gap_rows {}
foreach name $names {
  set others [dict values [dict remove $obstacles $name]]
  foreach {side line} $die_edges {
    set gap [facing_gap [dict get $obstacles $name] $line $others]
    if {[llength $gap]} {
      lappend edge_gap_rows [list $name $side {*}$gap]
    }
  }
}

# BENCH LATENCY
set handle [open $bench_path]
set bench [read $handle]
close $handle
set latencies {}
foreach index {0 1 2 3} {
  set figures {}
  foreach key [list bench_latency_bank$index bench_min_latency_bank$index bench_max_latency_bank$index] {
    if {![regexp "\"$key\": *(\[0-9.\]+)" $bench -> value]} {
      fail "no $key in $bench_path"
    }
    lappend figures $value
  }
  lappend latencies [list u_bank$index {*}$figures]
}

# REPORT
file mkdir $out
set report $out/floorplan.rpt
set handle [open $report w]
puts $handle "Top: $top_path"
puts $handle "Bank: $bank_path"
puts $handle "Bench: $bench_path"
puts $handle [format "Die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts $handle ""

puts $handle "Lookup to return latency in the workload run (cycles)"
puts $handle [format "%-8s %6s %6s %6s" bank mean min max]
foreach row $latencies {
  puts $handle [format "%-8s %6.1f %6.1f %6.1f" {*}$row]
}
puts $handle ""

puts $handle "Pipeline edges in top coordinates (um), centroid of cell centres"
set format "%-5s %-8s %-6s %5s %8s %8s %8s %8s %9s %9s"
puts $handle [format $format edge level kind count x_min y_min x_max y_max x_centre y_centre]
foreach row $edge_rows {
  puts $handle [format "%-5s %-8s %-6s %5d %8.3f %8.3f %8.3f %8.3f %9.3f %9.3f" {*}$row]
}
puts $handle ""

puts $handle "Keep-out (um)"
foreach {box layers} $keepouts {
  lassign $box x0 y0 x1 y1
  puts $handle [format "x %.3f to %.3f, y %.3f to %.3f, %.3f x %.3f, placement blockage, obstructions on %s" \
    [um $x0] [um $x1] [um $y0] [um $y1] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] \
    [expr {[llength $layers] ? [join $layers {, }] : "no layer"}]]
}
puts $handle ""

puts $handle "Gaps between facing partitions and the keep-out (um)"
set format "%-10s %-10s %4s %8s %8s"
puts $handle [format $format from to axis gap span]
foreach row [lsort -real -index 3 $gap_rows] {
  lassign $row first second axis gap span
  puts $handle [format "%-10s %-10s %4s %8.3f %8.3f" $first $second $axis [um $gap] [um $span]]
}
puts $handle ""

puts $handle "Gaps to the die edge (um)"
puts $handle [format $format from edge axis gap span]
foreach row $edge_gap_rows {
  lassign $row name side axis gap span
  puts $handle [format "%-10s %-10s %4s %8.3f %8.3f" $name $side $axis [um $gap] [um $span]]
}
close $handle

# SUMMARY
set handle [open $report]
puts -nonewline [read $handle]
close $handle
set partition_gaps [lsearch -all -inline -not -regexp $gap_rows keep-out]
set narrowest [lindex [lsort -real -index 3 $partition_gaps] 0]
puts [format "FLOORPLAN %d edge rows, latency %s cycles, narrowest gap %.3f um (%s to %s)" [llength $edge_rows] \
  [join [lmap row $latencies {lindex $row 1}] /] [um [lindex $narrowest 3]] [lindex $narrowest 0] \
  [lindex $narrowest 1]]
