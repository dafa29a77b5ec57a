# Sourced by the project's timing scripts, each of which defines fail.
#
# OpenSTA passes no clock edge through an ICG cell whose ENA or SE is held at 1, and every register behind it is
# then left untimed without a message. The shift SDC holds scan_en at 1, which reaches every clock gate's SE, so
# read as it is, OpenSTA times only the registers on ungated clocks in shift mode (17,117 of 19,360 flat
# registers had no clock edge). Sign-off times them. The hand-off's shift SDC holds the scan flops' SE pins
# instead (flow/scripts/handoff_views.tcl); the project's own shift SDCs, which sign-off reads, hold the port.

# Moves the shift SDC's case analysis on scan_en from the port to the scan flops' SE pins. The flops then
# shift as the SDC intends, and the clock gates, whose SE is left free, pass the clock. Logic that scan_en
# drives besides, such as the SRAM enables, is timed with scan_en free, which can only add paths.
proc open_clock_gates_for_shift {} {
  set port [get_ports -quiet scan_en]
  if {$port eq ""} {
    fail "no port scan_en"
  }
  unset_case_analysis $port
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name=~SDFH*"] {
    lappend pins [get_pins [get_full_name $cell]/SE]
  }
  if {![llength $pins]} {
    fail "no scan flop SDFH* to hold in shift"
  }
  set_case_analysis 1 $pins
  return [llength $pins]
}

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
