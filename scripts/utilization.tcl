# INPUTS
if {![info exists ::env(UTILIZATION_DATABASES)] || ![llength $::env(UTILIZATION_DATABASES)]} {
  error "utilization: name the placed or routed databases in UTILIZATION_DATABASES"
}
foreach path $::env(UTILIZATION_DATABASES) {
  if {![file isfile $path]} {
    error "utilization: $path is missing"
  }
}

# Length of a row (dbu) that no macro or hard placement blockage covers
proc free_length {row blocked} {
  set box [$row getBBox]
  set spans {}
  foreach other $blocked {
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      set low [expr {max([$other xMin], [$box xMin])}]
      set high [expr {min([$other xMax], [$box xMax])}]
      if {$high > $low} {
        lappend spans [list $low $high]
      }
    }
  }
  set covered 0
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    set low [expr {max($low, $reach)}]
    if {$high > $low} {
      set covered [expr {$covered + $high - $low}]
      set reach $high
    }
  }
  return [expr {[$box dx] - $covered}]
}

# TABLE
# Fillers and tap cells are left out of the cell area, as in the floorplan check, so that the figures compare
# with the starting utilization.
set format "%-12s %-8s %8s %12s %12s %7s %7s %12s %12s %7s"
puts [format $format level stage cells "cells (um2)" "rows (um2)" "of rows" macros "macros (um2)" "core (um2)" "of core"]
foreach path $::env(UTILIZATION_DATABASES) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set scale [expr {double([[$db getTech] getDbUnitsPerMicron])**2}]

  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $scale}]
      lappend blocked [$inst getBBox]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr cells
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $scale}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blocked [$blockage getBBox]
    }
  }

  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + double([free_length $row $blocked]) * [[$row getSite] getHeight] / $scale}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $scale}]

  puts [format $format [$block getName] [file rootname [file tail $path]] $cells [format %.1f $cell_area] \
    [format %.1f $row_area] [format %.1f%% [expr {100 * $cell_area / $row_area}]] $macros [format %.1f $macro_area] \
    [format %.1f $core_area] [format %.1f%% [expr {100 * ($cell_area + $macro_area) / $core_area}]]]
  odb::dbDatabase_destroy $db
}
