# SRAM PLACEMENT
# Two columns of three, flush with the west and east edges, pins facing the logic column between them.
# The tag and crosscheck arrays sit in the top row, nearest the ports and the result register.
set block [ord::get_db_block]
set core [$block getCoreArea]
set sram_width 33.25
set sram_height 46.8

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
  set y [expr {[ord::dbu_to_microns [$core yMin]] + $row * $sram_height}]
  # Pins are on the master's west edge, so the west column is mirrored to face east.
  set orientation [expr {$side eq "west" ? "MY" : "R0"}]
  place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation $orientation -exact
}
