# Run as: BOUNDARY_CORNER=SS sta -no_init -threads 2 -exit scripts/flat_boundaries.tcl
# SS gives setup and FF hold, one corner per session as for flat timing. BOUNDARY_CORNER=table then joins the
# two corners' rows into one table.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat boundaries: $message"
  puts "BOUNDARY FAIL"
  exit 1
}

set mode [setting BOUNDARY_MODE func]
set corner [setting BOUNDARY_CORNER SS]
set signoff_source [setting BOUNDARY_SIGNOFF build/signoff]
set flow_source [setting BOUNDARY_FLOW build/flow]
set constraints [setting BOUNDARY_CONSTRAINTS flow/klamath_uoc/constraints]
set folder [setting BOUNDARY_OUT build/checks/boundaries]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# TABLE OF BOTH CORNERS
if {$corner eq "table"} {
  set rows {}
  foreach {check file} [list setup $folder/$mode-SS/boundaries.tsv hold $folder/$mode-FF/boundaries.tsv] {
    if {![file exists $file]} {
      fail "missing $file"
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    foreach line [lrange $lines 1 end] {
      lassign [split $line \t] boundary slack startpoint endpoint
      dict set rows $boundary $check [list $slack $endpoint]
    }
  }
  if {![dict size $rows]} {
    fail "no boundary in $folder/$mode-SS or $folder/$mode-FF"
  }

  set handle [open $folder/$mode.tsv w]
  puts $handle [join {boundary setup_slack_ss setup_endpoint hold_slack_ff hold_endpoint} \t]
  set report [open $folder/$mode.rpt w]
  puts $report "Worst path across each boundary in flat timing, $mode mode (ps)\n"
  puts $report [format "%-24s %9s  %-44s %9s  %s" boundary "setup SS" "endpoint" "hold FF" "endpoint"]
  dict for {boundary values} $rows {
    foreach check {setup hold} {
      if {![dict exists $values $check]} {
        fail "$boundary has no $check row"
      }
    }
    lassign [dict get $values setup] setup setup_endpoint
    lassign [dict get $values hold] hold hold_endpoint
    puts $handle [join [list $boundary $setup $setup_endpoint $hold $hold_endpoint] \t]
    puts $report [format "%-24s %9s  %-44s %9s  %s" $boundary $setup $setup_endpoint $hold $hold_endpoint]
  }
  close $handle
  close $report
  set handle [open $folder/$mode.rpt]
  puts -nonewline [read $handle]
  close $handle
  puts "BOUNDARY $mode table, [dict size $rows] boundaries"
  exit 0
}

# FLAT DESIGN
set out $folder/$mode-$corner
set corners {SS FF}
if {$corner ni $corners} {
  fail "corner $corner is neither SS nor FF"
}
source [file join [file dirname [info script]] flat_design.tcl]

# BOUNDARIES
# Each boundary is a set of hierarchical pins that its paths cross, with the start or end points that confine
# them where the pins alone would take in other paths.
proc pins {patterns {direction input}} {
  set found [get_pins -quiet $patterns -filter "direction==$direction"]
  if {![llength $found]} {
    fail "no $direction pins match $patterns"
  }
  return $found
}

set boundaries {}
foreach bank $banks {
  lappend boundaries "lookup into $bank" [list -through [pins $bank/req_*]]
}
set returns [get_cells -quiet u_return*]
if {![llength $returns]} {
  fail "no return registers u_return* at the top"
}
foreach bank $banks {
  lappend boundaries "$bank to return" [list -through [pins $bank/res_* output] -to $returns]
}
lappend boundaries "fill into u_fill" [list -through [pins u_fill/fill_*]]
foreach bank $banks {
  lappend boundaries "u_fill to $bank write" [list -through [pins $bank/wr_*]]
  lappend boundaries "u_fill to $bank kill" [list -through [pins [list $bank/kill_* $bank/flush $bank/inv_*]]]
}
foreach interface {snoop evict} {
  set ports [get_ports -quiet ${interface}_* -filter "direction==input"]
  if {![llength $ports]} {
    fail "no input ports ${interface}_*"
  }
  lappend boundaries "$interface into u_fill" [list -from $ports -through [pins u_fill/${interface}_*]]
}

# WORST PATHS
set side [dict get {SS max FF min} $corner]
set rows {}
sta::redirect_file_begin $out/paths.rpt
foreach {boundary arguments} $boundaries {
  puts "BOUNDARY $boundary"
  set ends [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    lappend rows [list $boundary - - -]
    puts "no path\n"
    continue
  }
  set end [lindex $ends 0]
  lappend rows [list $boundary [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  report_checks -path_delay $side {*}$arguments -fields {slew cap input_pins} -digits 1
}
sta::redirect_file_end

set handle [open $out/boundaries.tsv w]
puts $handle [join {boundary slack startpoint endpoint} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle

# SUMMARY
set timed [lsearch -all -inline -not -exact -index 1 $rows -]
if {![llength $timed]} {
  fail "no path across any boundary"
}
set worst [lindex [lsort -real -index 1 $timed] 0]
puts [format "BOUNDARY %s %s %s %d of %d boundaries timed, worst slack %s ps (%s), %d drivers unannotated" \
  $mode $corner [dict get {max setup min hold} $side] [llength $timed] [llength $rows] [lindex $worst 1] \
  [lindex $worst 0] [expr {$unannotated + $partial}]]
