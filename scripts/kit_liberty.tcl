# Sourced by the project's timing scripts, each of which defines fail.
# The kit's standard cells of one corner (SS, TT or FF) in every flavour, and the SRAMs' typical view, which
# serves every corner. Warning 1212, on timing groups of output pins in the kit's files, is silenced.
proc read_kit_liberty {corner} {
  suppress_msg 1212
  set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $libraries/asap7sc7p5t_[format $group $flavour $corner]
    }
  }
  lappend files $libraries/fakeram7_64x256.lib $libraries/fakeram7_256x32.lib
  foreach file $files {
    if {![file exists $file]} {
      fail "missing $file"
    }
    read_liberty $file
  }
}
