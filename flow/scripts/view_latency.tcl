# The registers' mean clock latency that a partition's view states, in ps: the midway figure of its second
# line (write_views.tcl) at the given clock slew, interpolated between the slews it lists and held at its
# ends, as sign-off measures a register's arrival midway between early and late.
proc view_midway_latency {path slew} {
  set handle [open $path]
  set text [read $handle 4096]
  close $handle
  if {![regexp {register clock latency midway, derated, at clock slews ([0-9. ]+) ps: ([0-9. ]+) \*/} $text \
          -> slews values]} {
    error "view_latency: no midway register clock latency in $path"
  }
  if {[llength $slews] != [llength $values] || [llength $slews] < 2} {
    error "view_latency: unparsed midway register clock latency in $path"
  }
  if {$slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $slews]} {incr index} {
    set upper [lindex $slews $index]
    if {$slew <= $upper || $index == [llength $slews] - 1} {
      set lower [lindex $slews [expr {$index - 1}]]
      set low [lindex $values [expr {$index - 1}]]
      set high [lindex $values $index]
      if {$slew >= $upper} {
        return $high
      }
      return [expr {$low + ($high - $low) * ($slew - $lower) / ($upper - $lower)}]
    }
  }
}

# The slow view of a partition master among the level's ADDITIONAL_SLOW_LIBS
proc slow_view_of {master} {
  foreach path $::env(ADDITIONAL_SLOW_LIBS) {
    if {[file tail $path] eq "${master}_slow.lib"} {
      return $path
    }
  }
  error "view_latency: no slow view of $master in ADDITIONAL_SLOW_LIBS"
}
