# Clock arrival at the registers on clk, midway between the early and late arrival of the rising edge, as the
# port budgets take it. Registers whose master matches one of the glob patterns in skip are left out, and so are
# registers without both arrivals. Returns a dict from register name to arrival in ps.
proc clk_register_arrivals {skip} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $master]} {
        set skipped 1
      }
    }
    if {$skipped || [lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] clk] < 0} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
      continue
    }
    dict set arrivals [get_full_name $cell] \
      [expr {[sta::time_sta_ui [$early arrival]] / 2 + [sta::time_sta_ui [$late arrival]] / 2}]
  }
  return $arrivals
}
