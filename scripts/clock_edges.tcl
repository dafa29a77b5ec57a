# Sourced by the project's timing scripts, each of which defines fail.
#
# OpenSTA passes no clock edge through an ICG cell whose ENA or SE is held at 1, and every register behind it is
# then left untimed without a message. Up to release 1.0 the shift SDC held the scan_en port at 1, which reaches
# every clock gate's SE, and OpenSTA timed only the registers on ungated clocks in shift mode (17,117 of 19,360
# flat registers had no clock edge); the project's scripts moved the case analysis to the scan flops' SE pins.
# The shift SDCs now hold those pins themselves, and a register without a clock edge fails the check.

# Fails unless a rising clock edge reaches every register clock pin.
proc require_clock_edges {} {
  sta::worst_slack_cmd max
  set registers [all_registers -clock_pins]
  if {![llength $registers]} {
    fail "no register clock pins"
  }
  set unclocked {}
  foreach pin $registers {
    if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] eq "NULL"} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] of [llength $registers] register clock pins see no clock edge, such as\
      [join [lrange $unclocked 0 2] {, }]"
  }
  return [llength $registers]
}
