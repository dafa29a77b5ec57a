# PARTITION PLACEMENT
# Bank rows sit at the south and north edges with the band between them. The four banks are one layout,
# turned so that every port window faces the spine and lies next to the band. The keep-out at the northeast
# corner pushes u_bank1 west, and u_fill closes the south end of the spine between u_bank2 and u_bank3.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set keepout 24.0

proc partition {block master_name instance_name} {
  foreach inst [$block getInsts] {
    if {[$inst getName] eq $instance_name} {
      if {[[$inst getMaster] getName] ne $master_name} {
        error "$instance_name is a [[$inst getMaster] getName], not a $master_name"
      }
      return $inst
    }
  }
  error "no partition $instance_name"
}

set bank [[partition $block uoc_bank u_bank0] getMaster]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]

# TRACK ALIGNMENT
# Partition pins lie on the partition's own tracks (bank ports on M6 at 0.016 um in a 0.064 um pitch, u_fill's
# on M5 at 0.012 in 0.048), and the top's router reaches a pin on its own tracks only. Each partition is moved
# down or east onto them. A flipped bank's pins count from its far edge.
proc snap_up {value pitch offset} {
  set units [expr {round($value * 1000)}]
  set pitch [expr {round($pitch * 1000)}]
  set offset [expr {round($offset * 1000)}]
  set step [expr {(($offset - $units) % $pitch + $pitch) % $pitch}]
  return [expr {($units + $step) / 1000.0}]
}
set north [expr {[snap_up [expr {$die_height - 0.064}] 0.064 0.032] - $bank_height}]
set band [expr {$north - $bank_height}]
# u_fill stands in the middle of the south spine, with a channel of 1.3 um or more on each side. Snapped east
# from u_bank2's edge, it stood 0.03 um from it, and the two partitions' M6 shapes broke M6.S.2 there.
set fill_x [snap_up [expr {$bank_width + ($die_width - 2 * $bank_width - [ord::dbu_to_microns \
  [[[partition $block uoc_fill u_fill] getMaster] getWidth]]) / 2}] 0.048 0.0]

set places [list \
  u_bank0 uoc_bank 0.0 $north MX \
  u_bank1 uoc_bank [expr {$die_width - $keepout - $bank_width}] $north R180 \
  u_bank2 uoc_bank 0.0 0.0 R0 \
  u_bank3 uoc_bank [expr {$die_width - $bank_width}] 0.0 MY \
  u_fill uoc_fill $fill_x 0.0 R0]

foreach {name master x y orientation} $places {
  partition $block $master $name
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
puts [format "partitions: bank %.3f x %.3f um, band %.3f um, north spine %.3f um, south spine %.3f um" \
  $bank_width $bank_height $band [expr {$die_width - $keepout - 2 * $bank_width}] [expr {$die_width - 2 * $bank_width}]]

# KEEP-OUT
# The core's thermal sensor and process monitor: no cells and no wires through M7.
set microns [$block getDbUnitsPerMicron]
set x0 [expr {round(($die_width - $keepout) * $microns)}]
set y0 [expr {round(($die_height - $keepout) * $microns)}]
set x1 [$die xMax]
set y1 [$die yMax]
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
}

# Rows stop at the keep-out, and the row below it too, so that no rail ends against its obstructions.
set row_height [ord::microns_to_dbu 0.27]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 - $row_height || [$box xMax] <= $x0} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] row_x row_y
  set orientation [$row getOrient]
  set sites [expr {($x0 - $row_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites [$site getWidth]
  }
}

# BAND
# The band holds the port buffers of the lookups and their first repeaters at its west end, a repeater
# island in each plain stretch (BAND_ISLANDS), and the spines' crossing and the strip's foot. Left open, the placer filled it with lookup logic and repeaters, whose pins took the M2 to M4
# tracks that the lookup and fill buses need, and global routing overflowed there. Its rows are cut rather
# than blocked, since the tap cells would stand on blocked rows.
set port_buffer_width [ord::microns_to_dbu $::env(BAND_PORT_BUFFERS)]
set band_y0 [ord::microns_to_dbu $bank_height]
set band_y1 [ord::microns_to_dbu $north]
set edges [lsort -real [list $::env(BAND_PORT_BUFFERS) $bank_width {*}$::env(BAND_ISLANDS) \
  [expr {$die_width - $bank_width}] [expr {$die_width - $keepout}]]]
set blocked {}
foreach {x0 x1} $edges {
  lappend blocked [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $x1]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_y0 || [$box yMax] > $band_y1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set row_y [$box yMin]
  set orientation [$row getOrient]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach cut $blocked {
    lassign $cut cut_x0 cut_x1
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$cut_x1 <= $x0 || $cut_x0 >= $x1} {
        lappend kept $piece
        continue
      }
      if {$cut_x0 > $x0} {
        lappend kept [list $x0 $cut_x0]
      }
      if {$cut_x1 < $x1} {
        lappend kept [list $cut_x1 $x1]
      }
    }
    set pieces $kept
  }
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set start [expr {$x0 + ($site_width - ($x0 - [$box xMin]) % $site_width) % $site_width}]
    set sites [expr {($x1 - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $start $row_y $orientation HORIZONTAL $sites $site_width
      incr index
    }
  }
}
