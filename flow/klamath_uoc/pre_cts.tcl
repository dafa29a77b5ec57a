source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# CLOCK GATES
# Each clock gate is split into one per group of its registers within 25 um, and the enables that the clones
# load are repaired before the tree is built.
source $::env(LEVEL_SCRIPTS)/split_clock_gates.tcl
source $::env(FREE_SPACE_TCL)
split_clock_gates 25
estimate_parasitics -placement
repair_design_helper
move_into_free_space
detailed_placement
check_placement -verbose
