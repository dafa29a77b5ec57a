# PORT BUFFERS AT THEIR PINS
# Global placement pulls a port's buffer toward its loads. The fill_data buffers stood 180 um from their pins
# in the strip, and the port nets reached them with up to 723 ps of slew on global-route parasitics. Each
# port's own buffer is put back on its pin, and detailed placement takes it to the nearest row.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# REPEATER ISLANDS
source $::env(FREE_SPACE_TCL)
buffer_band_crossings BUFx4f_ASAP7_75t_L

# LONG WIRES
# The partitions' views give their pins no slew limit, so repair_design leaves the top's long buses into
# them with one buffer. They are buffered by length instead, ahead of the common setup repair. 160 um is
# just under the repeater spacing that the resizer finds best for the estimated wire (178 um). At 80 um the
# fill bus took seven buffers and missed setup by 123 ps.
estimate_parasitics -placement
repair_design -max_wire_length 160 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
spread_partition_chains
move_into_free_space
size_band_drivers
estimate_parasitics -placement
report_checks -through [get_pins u_fill/fill_ppage*] -path_delay max -fields {slew cap} -digits 1

source $::env(FLOW_SCRIPTS)/post_resize.tcl

# The common setup repair adds repeaters on the same long nets.
move_into_free_space
