source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The top's configuration names the partitions' slow and fast views only, so their typical ones come in here.
if {[env_var_exists_and_non_empty HANDOFF_LIBS]} {
  foreach path $::env(HANDOFF_LIBS) {
    read_liberty -corner $::env(CORNERS) $path
  }
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef

if {[env_var_exists_and_non_empty HANDOFF_SDC]} {
  # MODE CONSTRAINTS
  # The mode's own SDC on the built tree, so that every port budget takes its reference register. The flow's
  # copy leaves scan_en and test_mode free, which the hand-off must not.
  unset -nocomplain ::env(FLOW_SCAN_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $::env(RESULTS_DIR)/[file tail $::env(HANDOFF_SDC)]
} else {
  # TIMING VIEW OF ONE CORNER
  # One corner a session, since several loaded corners give every view the slow clock-to-output. The
  # partitions inside have views of every corner, so no cell is derated beyond the SDC.
  set corner $::env(CORNERS)
  if {[llength $corner] != 1} {
    error "handoff_views: name one corner, not $corner"
  }
  read_sdc $::env(VIEWS_SDC)
  # The partitions' view constraints know clk only.
  create_clock -name hclk -period 2000 [get_ports hclk]
  set_propagated_clock [all_clocks]
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

  # ABSTRACT
  # Every layer that the block uses is obstructed over the whole die, except where the keep-out is left to
  # the core through M7, and except M9, whose metal is all supply pins that the chip's grid lands on.
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $keepouts]} {
    error "handoff_views: no keep-out blockage in [$block getName]"
  }

  # Rectangles of an obstruction (dbu) left around a keep-out. A keep-out side on the die's edge is taken out
  # to the obstruction's own edge, which can lie a few nm outside the die.
  proc cut {rectangle keepout die} {
    lassign $rectangle x0 y0 x1 y1
    lassign $keepout kx0 ky0 kx1 ky1
    if {$kx0 <= [$die xMin]} { set kx0 [expr {min($kx0, $x0)}] }
    if {$ky0 <= [$die yMin]} { set ky0 [expr {min($ky0, $y0)}] }
    if {$kx1 >= [$die xMax]} { set kx1 [expr {max($kx1, $x1)}] }
    if {$ky1 >= [$die yMax]} { set ky1 [expr {max($ky1, $y1)}] }
    if {$kx0 >= $x1 || $kx1 <= $x0 || $ky0 >= $y1 || $ky1 <= $y0} {
      return [list $rectangle]
    }
    set pieces {}
    if {$ky0 > $y0} { lappend pieces [list $x0 $y0 $x1 $ky0] }
    if {$ky1 < $y1} { lappend pieces [list $x0 $ky1 $x1 $y1] }
    set low [expr {max($y0, $ky0)}]
    set high [expr {min($y1, $ky1)}]
    if {$kx0 > $x0} { lappend pieces [list $x0 $low $kx0 $high] }
    if {$kx1 < $x1} { lappend pieces [list $kx1 $low $x1 $high] }
    return $pieces
  }

  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set output {}
  set in_obstruction 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer eq "M9"} {
        continue
      }
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$layer eq "M9"} {
        continue
      }
      if {$layer ne "M8"} {
        set pieces [list [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]]
        foreach keepout $keepouts {
          set pieces [concat {*}[lmap piece $pieces {cut $piece $keepout $die}]]
        }
        foreach piece $pieces {
          lappend output "${indent}RECT [join [lmap value $piece {ord::dbu_to_microns $value}]] ;"
        }
        continue
      }
    }
    lappend output $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
}
