# Run as: FLAT_MODE=func FLAT_CORNER=SS sta -no_init -threads 4 -exit scripts/flat_timing.tcl
# One mode and one corner per session: an SDC cannot be unloaded, and with several corners loaded a block's
# clock-to-output mixes them.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat timing: $message"
  puts "FLAT FAIL"
  exit 1
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set signoff_source [setting FLAT_SIGNOFF build/signoff]
set flow_source [setting FLAT_FLOW build/flow]
set constraints [setting FLAT_CONSTRAINTS flow/klamath_uoc/constraints]
set out [setting FLAT_OUT build/checks/flat/$mode/$corner]
set corners {SS FF}
source [file join [file dirname [info script]] flat_design.tcl]

# REPORTS
proc report_to {file script} {
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$failed} {
    fail "[file tail $file]: $message"
  }
}

report_to $out/setup_paths.rpt {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins} -digits 1
}
report_to $out/hold_paths.rpt {
  report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins} -digits 1
}
report_to $out/summary.rpt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# SUMMARY
# The reports are read back, so that an empty or unparsed report fails rather than reads as zero.
set handle [open $out/summary.rpt]
set text [read $handle]
close $handle
set number {(-?[0-9]+(?:\.[0-9]+)?)}
if {![regexp "worst slack max $number" $text -> setup_wns]
    || ![regexp "tns max $number" $text -> setup_tns]
    || ![regexp "worst slack min $number" $text -> hold_wns]
    || ![regexp "tns min $number" $text -> hold_tns]} {
  fail "unparsed summary in $out/summary.rpt:\n$text"
}
puts "flat timing: $listed drivers without parasitics, $loadless of them with no load"
foreach {check file} {setup setup_paths.rpt hold hold_paths.rpt} {
  set handle [open $out/$file]
  set paths [read $handle]
  close $handle
  if {![regexp {slack \((MET|VIOLATED)\)} $paths]} {
    fail "no $check path in $out/$file"
  }
}

set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
puts [format "FLAT %-5s %s setup WNS %8s TNS %10s  hold WNS %8s TNS %10s  (%s), %d drivers unannotated" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unit [expr {$unannotated + $partial}]]
if {$setup_wns < 0 || $hold_wns < 0 || $unannotated + $partial > 0} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
