# Swaps are added to the list that eco_apply.tcl applies to the routed database as the router wrote it.
proc apply_swaps {swap_file swaps} {
  if {![llength $swaps]} {
    return
  }
  set handle [open $swap_file a]
  foreach swap $swaps {
    puts $handle "swap_master $swap"
  }
  close $handle
  exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -no_init -exit -threads 1 \
    $::env(FLOW_SCRIPTS)/eco_apply.tcl >@ stdout 2>@ stderr
}
