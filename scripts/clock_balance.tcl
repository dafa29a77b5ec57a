# Run as: CLOCK_CORNER=SS sta -no_init -threads 4 -exit scripts/clock_balance.tcl
# The layout is read as for flat timing, one corner per session, in functional mode.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "clock balance: $message"
  puts "CLOCK FAIL"
  exit 1
}

set mode func
set corner [setting CLOCK_CORNER SS]
set signoff_source [setting CLOCK_SIGNOFF build/signoff]
set flow_source [setting CLOCK_FLOW build/flow]
set constraints [setting CLOCK_CONSTRAINTS flow/klamath_uoc/constraints]
set out [setting CLOCK_OUT build/checks/clocks/$corner]
# The top's tree aims each partition's register mean at the top registers' mean plus the partition's intended
# skew (PARTITION_CLOCK_SKEW in the top's flow configuration), at SS. At that corner a partition further than
# CLOCK_TOLERANCE ps from its aim fails the check.
set flow_config [setting CLOCK_FLOW_CONFIG flow/klamath_uoc/config.mk]
set tolerance [setting CLOCK_TOLERANCE 10.0]
set corners {SS FF TT}
source [file join [file dirname [info script]] flat_design.tcl]
if {$unannotated + $partial} {
  fail "[expr {$unannotated + $partial}] loaded drivers without parasitics, see $out/annotation.rpt"
}

# INTENDED SKEWS
set handle [open $flow_config]
set aims {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+PARTITION_CLOCK_SKEW\s*=\s*(.*)$} $line -> value]} {
    set aims [string trim $value]
  }
}
close $handle
if {![llength $aims] || [llength $aims] % 2} {
  fail "no PARTITION_CLOCK_SKEW pairs in $flow_config"
}

# REGISTERS BY LEVEL
# A register's arrival is midway between its early and late arrival of the rising edge, as the port budgets
# take it. SRAMs and clock gates are left out.
proc level_of {name} {
  if {[regexp {^(u_bank[0-3]|u_fill)/} $name -> instance]} {
    return $instance
  }
  return top
}

source [file join [file dirname [info script]] register_arrivals.tcl]
set arrival [clk_register_arrivals {fakeram* ICG*}]
set level_pins {}
foreach name [dict keys $arrival] {
  dict lappend level_pins [level_of $name] $name
}

proc spread {names} {
  set values [lmap name $names {dict get $::arrival $name}]
  if {![llength $values]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# PORT REGISTERS ACROSS THE BOUNDARIES
# Launching registers are the start points behind a partition's pins and capturing registers the end points
# beyond them, each kept only in its own level. The fill port has no launching register on the die, so it
# launches from the top registers' mean, against which its budget counts.
proc registers {pins side level} {
  if {$side eq "launch"} {
    set found [get_fanin -to $pins -startpoints_only -flat]
  } else {
    set found [get_fanout -from $pins -endpoints_only -flat]
  }
  set names {}
  foreach pin $found {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::arrival $name] && [level_of $name] eq $level} {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

set boundaries {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set requests [get_pins $bank/req_*]
  lappend boundaries "lookup into $bank" [registers $requests launch top] [registers $requests capture $bank]
  set results [get_pins $bank/res_*]
  lappend boundaries "$bank to return" [registers $results launch $bank] [registers $results capture top]
}
set fills [get_pins u_fill/fill_* -filter "direction==input"]
lappend boundaries "fill into u_fill" [dict get $level_pins top] [registers $fills capture u_fill]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set writes [get_pins -filter "direction==input" [list $bank/wr_* $bank/kill_* $bank/inv_* $bank/flush]]
  lappend boundaries "u_fill to $bank" [registers $writes launch u_fill] [registers $writes capture $bank]
}

# REPORT
set report $out/clock_balance.rpt
set handle [open $report w]
puts $handle "Clock arrival at register clock pins, $mode $corner (ps)"
puts $handle [format "%-20s %9s %8s %8s %8s" level registers min mean max]
foreach level {top u_bank0 u_bank1 u_bank2 u_bank3 u_fill} {
  if {![dict exists $level_pins $level]} {
    fail "no registers on clk in $level"
  }
  puts $handle [format "%-20s %9d %8.1f %8.1f %8.1f" $level {*}[spread [dict get $level_pins $level]]]
}
puts $handle ""
puts $handle "Skew at the port registers, capture mean less launch mean, and its range over register pairs (ps)"
puts $handle [format "%-20s %8s %8s %8s %8s %8s %8s" boundary launch mean capture mean skew range]
foreach {boundary launch capture} $boundaries {
  if {![llength $launch] || ![llength $capture]} {
    fail "no port registers found for $boundary"
  }
  lassign [spread $launch] launch_count launch_min launch_mean launch_max
  lassign [spread $capture] capture_count capture_min capture_mean capture_max
  puts $handle [format "%-20s %8d %8.1f %8d %8.1f %8.1f %8s" $boundary $launch_count $launch_mean $capture_count \
    $capture_mean [expr {$capture_mean - $launch_mean}] \
    [format "%.1f..%.1f" [expr {$capture_min - $launch_max}] [expr {$capture_max - $launch_min}]]]
}
close $handle

# SUMMARY
# The report is read back, so that a missing or garbled row fails rather than passes unseen.
set handle [open $report]
set text [read $handle]
close $handle
puts -nonewline $text
set number {(-?[0-9]+\.[0-9])}
set means {}
foreach level {top u_bank0 u_bank1 u_bank2 u_bank3 u_fill} {
  if {![regexp -line "^$level +\[0-9\]+ +$number +$number +$number\$" $text -> minimum mean maximum]} {
    fail "unparsed row of $level in $report"
  }
  lappend means $mean
}
set skews {}
foreach {boundary launch capture} $boundaries {
  if {![regexp -line "^$boundary +\[0-9\]+ +$number +\[0-9\]+ +$number +$number " $text -> from to skew]} {
    fail "unparsed row of $boundary in $report"
  }
  lappend skews [list $skew $boundary]
}
set skews [lsort -real -index 0 $skews]
# AIM
# Each partition's register mean less the top registers' mean, against its intended skew
set top_mean [lindex $means 0]
set misses 0
foreach level {u_bank0 u_bank1 u_bank2 u_bank3 u_fill} mean [lrange $means 1 end] {
  set aim [expr {[dict exists $aims $level] ? [dict get $aims $level] : 0.0}]
  set offset [expr {$mean - $top_mean - $aim}]
  puts [format "CLOCK %s %s %s registers %+.1f ps after the top's, aim %+.1f, off by %+.1f" $mode $corner $level \
    [expr {$mean - $top_mean}] $aim $offset]
  if {$corner eq "SS" && abs($offset) > $tolerance} {
    incr misses
  }
}
puts [format "CLOCK %s %s register means %.1f to %.1f ps, boundary skew %s ps (%s) to %s ps (%s)" $mode $corner \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [lindex $skews 0 0] [lindex $skews 0 1] \
  [lindex $skews end 0] [lindex $skews end 1]]
if {$misses} {
  fail "$misses partitions more than $tolerance ps from their aim at SS"
}
