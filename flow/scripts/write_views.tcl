source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# TIMING VIEW OF ONE CORNER
# One corner a session, since several loaded corners give every view the slow clock-to-output.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "write_views: name one corner, not $corner"
}
# The SRAMs have only a typical view.
foreach macro [find_macros] {
  set sram [get_lib_cells */[[$macro getMaster] getName]]
  set_timing_derate -early 0.90 -cell_delay $sram
  set_timing_derate -late 1.10 -cell_delay $sram
}
# Routed views take the extracted parasitics and the built tree, views after the tree an estimate and the
# built tree, and placed ones an estimate and an ideal clock.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {![string match 3_* $::env(ABSTRACT_SOURCE)]} {
  set_propagated_clock [all_clocks]
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
