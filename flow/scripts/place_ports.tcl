# PORT PLACEMENT HELPERS
# place_ports puts the ports that match a list of patterns, in that order, on free routing tracks of one die
# edge from one coordinate to another (um), so the first port lies at the first coordinate. Tracks under
# supply straps of the same layer are skipped.

proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names && $name ni $found} {
        lappend found $name
      }
    }
    # bus bits in index order
    set found [lsort -command {apply {{a b} {
      regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
      regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
      if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
      return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
    }}} $found]
    if {![llength $found]} {
      error "place_ports: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

proc free_tracks {side layer_name from to} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set vertical_edge [expr {$side in {east west}}]
  set edge [expr {$side eq "east" ? [$die xMax] : $side eq "west" ? [$die xMin] \
                : $side eq "north" ? [$die yMax] : [$die yMin]}]
  set low [ord::microns_to_dbu [expr {min($from, $to)}]]
  set high [ord::microns_to_dbu [expr {max($from, $to)}]]
  set tracks [expr {$vertical_edge ? [$grid getGridY] : [$grid getGridX]}]

  # strap keep-out: half the pin width plus the wide-wire spacing, and PORT_STRAP_TRACKS more tracks
  set pitch [expr {[llength $tracks] > 1 ? [lindex $tracks 1] - [lindex $tracks 0] : 0}]
  set extra [expr {[info exists ::env(PORT_STRAP_TRACKS)] ? $::env(PORT_STRAP_TRACKS) : 0}]
  set keep [expr {[$layer getWidth] / 2 + 2 * [$layer getSpacing] + 8 + $extra * $pitch}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical_edge && [$box xMin] <= $edge && [$box xMax] >= $edge - 1000} {
          lappend blocked [list [$box yMin] [$box yMax]]
        } elseif {!$vertical_edge && [$box yMin] <= $edge && [$box yMax] >= $edge - 1000} {
          lappend blocked [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$track + $keep > [lindex $span 0] && $track - $keep < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

proc place_ports {side layer from to patterns} {
  set names [ports_matching $patterns]
  set tracks [free_tracks $side $layer $from $to]
  if {$from > $to} {
    set tracks [lreverse $tracks]
  }
  if {[llength $tracks] < [llength $names]} {
    error "place_ports: [llength $names] ports need tracks on $side $layer from $from to $to,\
           only [llength $tracks] are free"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set length 0.256
  set step [expr {double([llength $tracks]) / [llength $names]}]
  set index 0
  foreach name $names {
    set track [ord::dbu_to_microns [lindex $tracks [expr {int($index * $step)}]]]
    switch $side {
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $track]; set size [list $length $width] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $track]; set size [list $length $width] }
      north { set location [list $track [ord::dbu_to_microns [$die yMax]]]; set size [list $width $length] }
      south { set location [list $track [ord::dbu_to_microns [$die yMin]]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "place_ports: [llength $names] ports on $side $layer from $from to $to um,\
        [llength $tracks] free tracks"
}
