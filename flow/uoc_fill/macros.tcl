# SRAM PLACEMENT
# The two inclusion SRAMs stand at the west and east ends, flush with the south edge, pins facing the logic
# between them. Entry halves 0 and 1 go west and east.
set block [ord::get_db_block]
set core [$block getCoreArea]
set sram_width 8.36

# The SRAM pins are M4 stubs that sit on the M4 tracks only when the macro's y is a whole number of track
# pitches. The core starts one row above the die, which is off that grid, so y is rounded up to it.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_step [lindex [$track_grid getGridPatternY 0] 2]
set base_y [ord::dbu_to_microns [expr {int(ceil(double([$core yMin]) / $track_step)) * $track_step}]]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 2} {
  error "uoc_fill needs two fakeram7_256x32, found [llength $srams]: $srams"
}

foreach {role side} {incl0 west incl1 east} {
  set matches [lsearch -all -inline -regexp $srams "(^|\[._/\])${role}(\[._/\]|\$)"]
  if {[llength $matches] != 1} {
    error "uoc_fill: SRAM role $role matches [llength $matches] of $srams"
  }
  set x [expr {$side eq "west" ? [ord::dbu_to_microns [$core xMin]] \
                               : [ord::dbu_to_microns [$core xMax]] - $sram_width}]
  set y $base_y
  # Pins are on the master's west edge, so the west SRAM is mirrored to face east.
  set orientation [expr {$side eq "west" ? "MY" : "R0"}]
  place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation $orientation -exact
}
