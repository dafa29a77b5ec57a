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
if {$corner ni $corners} {
  fail "corner $corner is none of [join $corners {, }]"
}
source [file join [file dirname [info script]] kit_liberty.tcl]
read_kit_liberty $corner

# NETLISTS
# The partitions are read after the top, so that their netlists replace any empty module the top may carry.
foreach level {klamath_uoc uoc_bank uoc_fill} {
  if {[catch {read_verilog [lindex [level_files $level $corner] 0]} message]} {
    fail "netlist of $level: $message"
  }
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

# PARASITICS
# read_spef -path drops every coupling capacitor whose other node is a port of the partition, and
# u_bank0/res_data[164] kept 3.2 of its 11.2 fF. Each partition's extraction is therefore read from a copy in
# which a net's couplings are ground capacitors on its own nodes, as read_spef grounds them anyway. Both nets
# of a coupling list it, so each side keeps its share.
proc ground_couplings {source target} {
  set input [open $source]
  set output [open $target w]
  set section ""
  set own {}
  set prefix ""
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set words [split [string trimright $line] " "]
      switch -- [lindex $words 0] {
        *D_NET {
          set own [dict create [lindex $words 1] 1]
          set prefix [lindex $words 1]:
          set section ""
        }
        *CONN -
        *CAP -
        *RES -
        *END {
          set section [lindex $words 0]
        }
        *P -
        *I {
          if {$section eq "*CONN"} {
            dict set own [lindex $words 1] 1
          }
        }
      }
    } elseif {$section eq "*CAP"} {
      set words [split [string trimright $line] " "]
      if {[llength $words] == 4} {
        lassign $words id first second value
        if {[dict exists $own $first] || [string first $prefix $first] == 0} {
          set line "$id $first $value"
        } elseif {[dict exists $own $second] || [string first $prefix $second] == 0} {
          set line "$id $second $value"
        }
      }
    }
    puts $output $line
  }
  close $input
  close $output
}

if {[catch {read_spef [lindex [level_files $top $corner] 1]} message]} {
  fail "extraction of $top: $message"
}
foreach cell {uoc_bank uoc_fill} {
  set grounded($cell) $out/$cell.grounded.spef
  if {[catch {ground_couplings [lindex [level_files $cell $corner] 1] $grounded($cell)} message]} {
    fail "extraction of $cell: $message"
  }
}
foreach {instance cell} $blocks {
  if {[catch {read_spef -path $instance $grounded($cell)} message]} {
    fail "extraction of $instance, copied from [lindex [level_files $cell $corner] 1]: $message"
  }
}
foreach cell {uoc_bank uoc_fill} {
  file delete $grounded($cell)
}

# PARASITICS REPORT
source [file join [file dirname [info script]] annotation.tcl]

# CONSTRAINTS
# The SDC reads these: a built tree, no free scan enable, and the mode and corner as sign-off names them.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast TT typical} $corner]

# The port budgets count from the mean clock arrival of every register that the SDC finds clocked. Sign-off
# sees the partitions as views and counts the top's own registers only, which at FF is 26 ps earlier. The
# clock is therefore stopped at each partition's clock pin while the SDC is read, and let through after.
set partition_clock_pins {}
foreach {instance cell} $blocks {
  set net [get_nets -quiet $instance/clk]
  if {$net eq ""} {
    fail "no clock net clk in $instance"
  }
  set pins [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {![llength $pins]} {
    fail "no cell on the clock net of $instance"
  }
  lappend partition_clock_pins {*}$pins
}
set_disable_timing $partition_clock_pins
if {[catch {read_sdc $sdc} message]} {
  fail "sdc: $message"
}
unset_disable_timing $partition_clock_pins
set_propagated_clock [all_clocks]

# CLOCKED REGISTERS
# Every register clock pin must see a rising edge, in shift too, where the SDC holds the scan flops' SE pins
# and leaves the clock gates' free (see clock_edges.tcl).
source [file join [file dirname [info script]] clock_edges.tcl]
set registers [require_clock_edges]
puts "flat design: $registers register clock pins clocked"

# The top's SDC sees the partitions as views and derates no SRAM. Their typical-only model takes 10% here,
# as in the partitions' own SDCs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
