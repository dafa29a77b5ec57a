# SRAM PLACEMENT
# Two columns of three, flush with the west and east edges, pins facing the logic column between them.
# The tag and crosscheck arrays sit in the top row, nearest the ports and the result register.
set block [ord::get_db_block]
set core [$block getCoreArea]
set sram_width 33.25
set sram_height 46.8

# The SRAM pins are M4 stubs that sit on the M4 tracks only when the macro's y is a whole number of track
# pitches. The core starts one row above the die, which is off that grid, so y is rounded up to it.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_step [lindex [$track_grid getGridPatternY 0] 2]
set base_y [ord::dbu_to_microns [expr {int(ceil(double([$core yMin]) / $track_step)) * $track_step}]]
# Stacked SRAMs stand six M4 tracks apart. Abutted, the lowest pin stub of the upper SRAM touched the
# obstruction of the one below, which the router can't mend (four markers left at every iteration).
set stack_pitch [expr {$sram_height + [ord::dbu_to_microns [expr {6 * $track_step}]]}]

set places {
  tag        west 2
  xcheck     east 2
  data0      west 1
  data1      east 1
  data2      west 0
  data3      east 0
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 6} {
  error "uoc_bank needs six fakeram7_64x256, found [llength $srams]: $srams"
}

foreach {role side row} $places {
  set matches [lsearch -all -inline -regexp $srams "(^|\[._/\])${role}(\[._/\]|\$)"]
  if {[llength $matches] != 1} {
    error "uoc_bank: SRAM role $role matches [llength $matches] of $srams"
  }
  set x [expr {$side eq "west" ? [ord::dbu_to_microns [$core xMin]] \
                               : [ord::dbu_to_microns [$core xMax]] - $sram_width}]
  set y [expr {$base_y + $row * $stack_pitch}]
  # Pins are on the master's west edge, so the west column is mirrored to face east.
  set orientation [expr {$side eq "west" ? "MY" : "R0"}]
  place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation $orientation -exact
}
