# Sourced after the parasitics are read, with $out and a proc fail set. Counts the drivers without parasitics
# into listed and partial, and splits the listed ones into unannotated, which drive a load, and loadless.
# A driver whose net reaches no load, such as an unread input port, an SRAM's unused read bit or a clock
# tree's dummy load, has nothing to annotate. Every other listed driver counts.
sta::redirect_file_begin $out/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set handle [open $out/annotation.rpt]
set annotation [read $handle]
close $handle
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "unparsed annotation report $out/annotation.rpt"
}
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
