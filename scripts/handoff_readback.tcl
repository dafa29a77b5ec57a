# Run as: READBACK_MODE=func READBACK_CORNER=SS sta -no_init -threads 4 -exit scripts/handoff_readback.tcl
# Reads the top's hand-off as integration would: its netlist, SPEF and mode SDC from build/handoff, the kit's
# Liberty of one corner and the partitions' handed-over views of the same corner. It fails on a missing file,
# a link or SPEF error, an SDC line that matches no object, an unannotated driver, a register that no clock
# edge reaches, or negative slack.
# One mode and one corner per session, as for flat timing.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "handoff readback: $message"
  puts "READBACK FAIL"
  exit 1
}

set mode [setting READBACK_MODE func]
set corner [setting READBACK_CORNER SS]
set handoff [setting READBACK_HANDOFF build/handoff]
set out [setting READBACK_OUT build/checks/readback/$mode/$corner]
set top klamath_uoc
set blocks {u_bank0 uoc_bank u_bank1 uoc_bank u_bank2 uoc_bank u_bank3 uoc_bank u_fill uoc_fill}
set views {SS slow FF fast TT typical}
if {![dict exists $views $corner]} {
  fail "corner $corner is none of [join [dict keys $views] {, }]"
}
set view [dict get $views $corner]
file mkdir $out

set files [list $handoff/$top.v $handoff/$top.spef $handoff/$top.$mode.$view.sdc \
  $handoff/uoc_bank_$view.lib $handoff/uoc_fill_$view.lib]
foreach file $files {
  if {![file exists $file]} {
    fail "missing $file (make handoff writes it)"
  }
}

# LIBRARIES
# The kit's cells at the corner, the SRAMs' typical view, which serves every corner, and the partitions' views.
source [file join [file dirname [info script]] kit_liberty.tcl]
read_kit_liberty $corner
foreach cell {uoc_bank uoc_fill} {
  if {[catch {read_liberty $handoff/${cell}_$view.lib} message]} {
    fail "view of $cell: $message"
  }
}

# NETLIST AND PARASITICS
if {[catch {read_verilog $handoff/$top.v} message]} {
  fail "netlist: $message"
}
if {[catch {link_design $top} message]} {
  fail "link: $message"
}
foreach {instance cell} $blocks {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance in $top"
  }
  if {[get_property [get_cells $instance] ref_name] ne $cell} {
    fail "$instance is not a $cell"
  }
}
if {[catch {read_spef $handoff/$top.spef} message]} {
  fail "extraction: $message"
}
# Drivers whose net has no load have nothing to annotate and are counted apart.
source [file join [file dirname [info script]] annotation.tcl]

# CONSTRAINTS
# Every warning while the SDC is read, such as an object that matches nothing, fails the check.
sta::redirect_file_begin $out/sdc.log
set failed [catch {read_sdc $handoff/$top.$mode.$view.sdc} message]
sta::redirect_file_end
if {$failed} {
  fail "SDC: $message"
}
set handle [open $out/sdc.log]
set sdc_log [string trim [read $handle]]
close $handle
if {$sdc_log ne ""} {
  fail "the SDC read with messages ($out/sdc.log):\n[join [lrange [split $sdc_log \n] 0 9] \n]"
}

# CLOCKED REGISTERS
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1. The hand-off's shift SDC holds the
# scan flops' SE pins rather than the scan_en port for that reason, and every register clock pin must see a
# rising edge (see clock_edges.tcl).
source [file join [file dirname [info script]] clock_edges.tcl]
set registers [require_clock_edges]

# SLACK
# The worst path of every path group, setup and hold each in a report of its own, read back for the worst.
set number {(-?[0-9]+(?:\.[0-9]+)?)}
foreach {check delay} {setup max hold min} {
  sta::redirect_file_begin $out/$check.rpt
  report_checks -path_delay $delay -digits 1
  sta::redirect_file_end
  set handle [open $out/$check.rpt]
  set paths [read $handle]
  close $handle
  set worst($check) ""
  foreach {-> endpoint} [regexp -all -inline -line {^Endpoint: (\S+)} $paths] \
      {-> slack} [regexp -all -inline -line "^\\s*$number\\s+slack \\((?:MET|VIOLATED)\\)" $paths] {
    if {$worst($check) eq "" || $slack < [lindex $worst($check) 0]} {
      set worst($check) [list $slack $endpoint]
    }
  }
  set endpoints [llength [regexp -all -inline -line {^Endpoint: } $paths]]
  set slacks [llength [regexp -all -inline -line {slack \((?:MET|VIOLATED)\)} $paths]]
  if {$worst($check) eq "" || $endpoints != $slacks} {
    fail "unparsed $check paths in $out/$check.rpt: $endpoints endpoints, $slacks slacks"
  }
}
set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
lassign $worst(setup) setup setup_endpoint
lassign $worst(hold) hold hold_endpoint
puts "handoff readback: $listed drivers without parasitics, $loadless of them with no load, $registers register clock pins clocked"
puts [format "READBACK %-5s %s setup %7s at %s, hold %7s at %s (%s), %d drivers unannotated" \
  $mode $corner $setup $setup_endpoint $hold $hold_endpoint $unit [expr {$unannotated + $partial}]]
if {$setup < 0 || $hold < 0 || $unannotated + $partial > 0} {
  puts "READBACK FAIL"
  exit 1
}
puts "READBACK PASS"
