# Run as: FLAT_MODE=func FLAT_CORNER=SS sta -no_init -threads 4 -exit scripts/flat_timing.tcl
# One mode and one corner per session: an SDC cannot be unloaded, and with several corners loaded a block's
# clock-to-output mixes them.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat timing: $message"
  puts "FLAT FAIL"
  exit 1
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set signoff_source [setting FLAT_SIGNOFF build/signoff]
set flow_source [setting FLAT_FLOW build/flow]
set constraints [setting FLAT_CONSTRAINTS flow/klamath_uoc/constraints]
set out [setting FLAT_OUT build/checks/flat/$mode/$corner]
set top klamath_uoc
set blocks {u_bank0 uoc_bank u_bank1 uoc_bank u_bank2 uoc_bank u_bank3 uoc_bank u_fill uoc_fill}
file mkdir $out

# SOURCE FILES
# Sign-off's own netlist and extraction come first, the flow's 6_final.v and 6_final.spef after.
proc level_files {level corner} {
  set signoff_netlist $::signoff_source/$level/layout/final.v
  set signoff_spef $::signoff_source/$level/parasitics/$corner.spef
  set flow_folder $::flow_source/$level/results/asap7/$level/base
  if {[file exists $signoff_netlist]} {
    return [list $signoff_netlist $signoff_spef]
  }
  return [list $flow_folder/6_final.v $flow_folder/6_final.spef]
}

foreach level {uoc_bank uoc_fill klamath_uoc} {
  set files [level_files $level $corner]
  if {![file exists [lindex $files 0]]} {
    fail "no final netlist of $level ($signoff_source/$level/layout/final.v or $flow_source/$level/.../6_final.v)"
  }
  if {![file exists [lindex $files 1]]} {
    fail "missing [lindex $files 1]"
  }
}
set sdc $constraints/$top.$mode.sdc
if {![file exists $sdc]} {
  fail "missing $sdc"
}

# LIBRARIES
switch -- $corner {
  SS -
  FF {}
  default { fail "corner $corner is neither SS nor FF" }
}
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $libraries/asap7sc7p5t_[format $group $flavour $corner]
  }
}
# The SRAMs have only a typical view, which serves both corners.
read_liberty $libraries/fakeram7_64x256.lib
read_liberty $libraries/fakeram7_256x32.lib

# NETLISTS AND PARASITICS
# The partitions are read after the top, so that their netlists replace any empty module the top may carry.
foreach level {klamath_uoc uoc_bank uoc_fill} {
  read_verilog [lindex [level_files $level $corner] 0]
}
if {[catch {link_design $top} message]} {
  fail "link: $message"
}
foreach {instance cell} $blocks {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance in $top"
  }
  if {[get_property [get_cells $instance] ref_name] ne $cell} {
    fail "$instance is not a $cell"
  }
}

read_spef [lindex [level_files $top $corner] 1]
foreach {instance cell} $blocks {
  read_spef -path $instance [lindex [level_files $cell $corner] 1]
}

# CONSTRAINTS
# The SDC reads these: a built tree, no free scan enable, and the mode and corner as sign-off names them.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]
if {[catch {read_sdc $sdc} message]} {
  fail "sdc: $message"
}
set_propagated_clock [all_clocks]
# The top's SDC sees the partitions as views and derates no SRAM. Their typical-only model takes 10% here,
# as in the partitions' own SDCs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# REPORTS
proc report_to {file script} {
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$failed} {
    fail "[file tail $file]: $message"
  }
}

report_to $out/annotation.rpt {
  report_parasitic_annotation -report_unannotated
}
report_to $out/setup_paths.rpt {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins} -digits 1
}
report_to $out/hold_paths.rpt {
  report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins} -digits 1
}
report_to $out/summary.rpt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# SUMMARY
# The reports are read back, so that an empty or unparsed report fails rather than reads as zero.
set handle [open $out/summary.rpt]
set text [read $handle]
close $handle
set number {(-?[0-9]+(?:\.[0-9]+)?)}
if {![regexp "worst slack max $number" $text -> setup_wns]
    || ![regexp "tns max $number" $text -> setup_tns]
    || ![regexp "worst slack min $number" $text -> hold_wns]
    || ![regexp "tns min $number" $text -> hold_tns]} {
  fail "unparsed summary in $out/summary.rpt:\n$text"
}
set handle [open $out/annotation.rpt]
set annotation [read $handle]
close $handle
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "unparsed annotation report $out/annotation.rpt"
}
# A driver whose net reaches no load, such as an unread input port, an SRAM's unused read bit or a clock
# tree's dummy load, has nothing to annotate. Every other listed driver counts.
set unannotated 0
set loadless 0
set names {}
set in_list 0
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
    set in_list 1
  } elseif {[regexp {^Found [0-9]+ partially} $line]} {
    set in_list 0
  } elseif {$in_list && [string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
if {[llength $names] != $listed} {
  fail "annotation report lists [llength $names] drivers, its count says $listed"
}
foreach name $names {
  # A port's net carries its name in the linked netlist; get_nets takes no port in -of_objects.
  if {[string first / $name] < 0} {
    if {![llength [get_ports -quiet $name]]} {
      fail "annotation report names $name, which is no port"
    }
    set net [get_nets -quiet $name]
  } else {
    if {![llength [get_pins -quiet $name]]} {
      fail "annotation report names $name, which is no pin"
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set loads 0
  if {[llength $net]} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  }
  if {$loads} {
    incr unannotated
  } else {
    incr loadless
  }
}
puts "flat timing: $listed drivers without parasitics, $loadless of them with no load"
foreach {check file} {setup setup_paths.rpt hold hold_paths.rpt} {
  set handle [open $out/$file]
  set paths [read $handle]
  close $handle
  if {![regexp {slack \((MET|VIOLATED)\)} $paths]} {
    fail "no $check path in $out/$file"
  }
}

set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
puts [format "FLAT %-5s %s setup WNS %8s TNS %10s  hold WNS %8s TNS %10s  (%s), %d drivers unannotated" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unit [expr {$unannotated + $partial}]]
if {$setup_wns < 0 || $hold_wns < 0 || $unannotated + $partial > 0} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
