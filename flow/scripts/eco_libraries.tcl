# LIBRARIES TAKEN IN AT THE ECO
# A level may load a flavour from its ECO on that its earlier stages did not (FLOW_ECO_VT in flow/flow.mk).
# Its liberty comes with the stage's variables, but the database holds only the LEFs read at the floorplan,
# so each LEF of the stage that the database lacks is read into it here, before any cell is swapped to it.
proc read_eco_libraries {} {
  set lefs [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]
  foreach lef $lefs {
    set name [file rootname [file tail $lef]]
    if {[[ord::get_db] findLib $name] eq "NULL"} {
      read_lef -library $lef
      puts "eco: library $name read into the database"
    }
  }
}
read_eco_libraries
