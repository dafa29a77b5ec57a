source $::env(FLOW_SCRIPTS)/eco_timing.tcl
source $::env(FLOW_SCRIPTS)/eco_swaps.tcl
source $::env(FLOW_SCRIPTS)/eco_hold.tcl
