# LONG WIRES
# The partitions' views give their pins no slew limit, so repair_design leaves the top's long buses into
# them with one buffer. They are buffered by length instead, ahead of the common setup repair.
estimate_parasitics -placement
repair_design -max_wire_length 80
source $::env(FLOW_SCRIPTS)/post_resize.tcl
