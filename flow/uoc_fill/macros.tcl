# SRAM PLACEMENT
# The two inclusion SRAMs stand at the west and east ends, flush with the south edge, pins facing the logic
# between them. Entry halves 0 and 1 go west and east.
set block [ord::get_db_block]
set core [$block getCoreArea]
set sram_width 8.36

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
  set y [ord::dbu_to_microns [$core yMin]]
  # Pins are on the master's west edge, so the west SRAM is mirrored to face east.
  set orientation [expr {$side eq "west" ? "MY" : "R0"}]
  place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation $orientation -exact
}
