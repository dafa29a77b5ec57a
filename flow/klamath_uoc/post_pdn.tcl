# The band's M6 obstructions, which kept its plain stretches free of straps while the grid was built, go away
# before the common steps: supply pins and port placement.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} {
    continue
  }
  foreach kept $::band_pdn_obstructions {
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $kept} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
if {$removed != [llength $::band_pdn_obstructions]} {
  error "post_pdn: removed $removed of [llength $::band_pdn_obstructions] band obstructions"
}
puts "post_pdn: $removed band obstructions on M6 removed"
source $::env(FLOW_SCRIPTS)/post_pdn.tcl
