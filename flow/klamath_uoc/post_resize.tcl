# LONG WIRES
# The partitions' views give their pins no slew limit, so repair_design leaves the top's long buses into
# them with one buffer. They are buffered by length instead, ahead of the common setup repair. 160 um is
# just under the repeater spacing that the resizer finds best for the estimated wire (178 um). At 80 um the
# fill bus took seven buffers and missed setup by 123 ps.
estimate_parasitics -placement
repair_design -max_wire_length 160
estimate_parasitics -placement
report_checks -through [get_pins u_fill/fill_ppage*] -path_delay max -fields {slew cap} -digits 1

source $::env(FLOW_SCRIPTS)/post_resize.tcl
