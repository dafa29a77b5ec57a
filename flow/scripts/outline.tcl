# OUTLINE FROM THE NETLIST
# One side of the core is fixed by the macros (OUTLINE_SIDE, e.g. "height 150.12"). The other follows from the
# standard-cell area, counted with the scan flops that the floorplan swaps in, the macro area and the starting
# utilization (OUTLINE_UTILIZATION), rounded up to whole sites or rows.
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor]} {
    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
  }
}

set utilization $::env(OUTLINE_UTILIZATION)
set needed [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
lassign $::env(OUTLINE_SIDE) fixed_side fixed_size
if {$fixed_side eq "height"} {
  set height $fixed_size
  set width [expr {ceil($needed / $height / $site_width) * $site_width}]
} else {
  set width $fixed_size
  set height [expr {ceil($needed / $width / $row_height) * $row_height}]
}

# The die has one spare row height above and below the core. With core and die equal, the bottom
# M1/M2 rail straddled the die edge, got no vias to the M5 straps, and left the first row's VSS open.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width [expr {$height + 2 * $row_height}]]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_height $width [expr {$height + $row_height}]]
puts [format "outline: %.3f x %.3f um, cells %.1f um2 with %.1f um2 of scan, macros %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $scan_area $macro_area \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($width * $height)}]]
