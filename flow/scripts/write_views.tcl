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
proc read_parasitics {spef} {
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics $spef

# PIN SLEWS AND LOADS
# write_timing_model times every input from an ideal edge without the derates, and lumps each output's own
# net into its pin. On the routed top the inputs see 10 to 230 ps of slew and the clock pins 10 to 30 ps. Its
# model keeps the pins and the clock tree path, at 20 ps of clock slew, and the arcs are timed again below as
# tables with the clock pin's slew as first axis.
set clock_port [get_ports clk]
set clock_slews {10 20 40}
set input_slews {10 40 80 120 160 240 320}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set_input_transition 20 $clock_port
write_timing_model -scene $corner $view.model


set inputs {}
foreach port [all_inputs] {
  if {$port ne $clock_port} {
    lappend inputs $port
  }
}
set period [get_property [get_clocks clk] period]
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# SETUP AND HOLD
# With every input 0 ps after the clock edge, an input's slack is that of its worst path, so its setup is the
# period less that slack and its hold the negated hold slack, with the partition's derates.
set_input_delay 0 -clock clk $inputs
set timed {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach slew $input_slews {
    set_input_transition $slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        if {[finite $setup]} {
          dict lappend timed "$name setup_rising $edge" [expr {$period - $setup}]
        }
        set hold [get_property $port slack_min_$edge]
        if {[finite $hold]} {
          dict lappend timed "$name hold_rising $edge" [expr {-$hold}]
        }
      }
    }
  }
}

# REGISTER CLOCK LATENCY, MIDWAY
# The level above balances its partitions' clocks as sign-off and make check-clock-balance measure them:
# each register's arrival midway between early and late, with the derates. The first line's latency (below),
# the late one without derates at 20 ps, put the banks 8 to 10 ps later at the top than flat timing read them
# (run 20261223-release-1.1-eco). This mean is written at each clock slew of the tables, as the view's second
# line, which the top's tree, its ECO and make report-budgets read (flow/scripts/view_latency.tcl).
#
# The registers' mean clock arrival, SRAMs left out: for each register the mean of its arrivals of the
# rising edge on the sides named (min, max).
proc register_mean {sides} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side $sides {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL"} {
        error "write_views: no clock arrival at [get_full_name $pin]"
      }
      set sum [expr {$sum + [sta::time_sta_ui [$path arrival]] / [llength $sides]}]
    }
    incr count
  }
  if {!$count} {
    error "write_views: no register clock pins"
  }
  return [list [expr {$sum / $count}] $count]
}
set midway {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  lappend midway [format %.2f [lindex [register_mean {min max}] 0]]
}
set midway_latency "/* register clock latency midway, derated, at clock slews [join $clock_slews { }] ps: [join $midway { }] */"
puts "write_views: $midway_latency"

# CLOCK TO OUTPUT
# Each output is timed with its own net as extracted and the load at the pin, so the view's output pins carry
# no capacitance. The top derates these arcs as cell delays, so the derates are taken off here. A new load is
# timed only once the parasitics are read again.
unset_timing_derate

# REGISTER CLOCK LATENCY
# The registers' mean clock arrival, SRAMs left out, goes into the view as its first line, on which the level
# above balanced its clock pins until release 1.1; it is kept for comparison. The mean of the model's shortest and longest clock tree paths put u_fill's
# registers 48 ps late at the top, since its shortest branch is the SRAMs'. It is taken without the
# partition's derates and at 20 ps of clock slew. With the 5% late derate in it (13 ps of the banks' 271.6),
# the banks' registers landed 29 to 32 ps before the top's in flat timing, where the ECO stage had put them
# within 8 ps (run 20261221-closure).
set_input_transition 20 $clock_port
lassign [register_mean max] latency_mean latency_count
set register_latency [format "/* register clock latency: %.2f ps mean over %d registers */" \
  $latency_mean $latency_count]
puts "write_views: $register_latency"

set_input_transition 20 $inputs
set outputs [all_outputs]
set_output_delay 0 -clock clk $outputs
foreach load $loads {
  set_load $load $outputs
  read_parasitics $spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set slack [get_property $port slack_max_$edge]
        if {[finite $slack]} {
          dict set timed "$name cell_$edge" $clock_slew $load [expr {$period - $slack}]
          dict set timed "$name ${edge}_transition" $clock_slew $load [get_property $port slew_max_$edge]
        }
      }
    }
  }
}

# LIBERTY
# The model's scalar checks and its clock-to-output tables are replaced by the tables timed above.
proc numbers {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

proc table {indent kind template index_2 rows} {
  return [list "$indent$kind\($template\) \{" \
    "$indent  index_1(\"[numbers $::clock_slews]\");" \
    "$indent  index_2(\"[numbers $index_2]\");" \
    "$indent  values([join [lmap row $rows {format {"%s"} [numbers $row]}] ", "]);" \
    "$indent\}"]
}

set handle [open $view.model]
set model [split [read $handle] \n]
close $handle
set lines {}
set pin ""
set direction ""
set type ""
for {set index 0} {$index < [llength $model]} {incr index} {
  set line [lindex $model $index]
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    lappend lines "  lu_table_template(clock_slew_load) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[numbers $clock_slews]\");" \
      "    index_2(\"[numbers $loads]\");" \
      "  \}" \
      "  lu_table_template(check_slews) \{" \
      "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[numbers $clock_slews]\");" \
      "    index_2(\"[numbers $input_slews]\");" \
      "  \}"
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*direction : (\w+);} $line -> direction
  regexp {timing_type : (\w+);} $line -> type
  if {$direction eq "output" && [regexp {^(\s*)capacitance : } $line -> indent]} {
    lappend lines "${indent}capacitance : 0;"
    continue
  }

  set rows {}
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
    set key "$pin $type $edge"
    if {![dict exists $timed $key]
        || [llength [set values [dict get $timed $key]]] != [llength $clock_slews] * [llength $input_slews]} {
      error "write_views: $key was not timed at every pair of slews"
    }
    for {set first 0} {$first < [llength $values]} {incr first [llength $input_slews]} {
      lappend rows [lrange $values $first [expr {$first + [llength $input_slews] - 1}]]
    }
    lappend lines {*}[table $indent ${edge}_constraint check_slews $input_slews $rows]
  } elseif {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(template_\d+\) \{$} $line \
      -> indent kind]} {
    set key "$pin $kind"
    if {![dict exists $timed $key]} {
      error "write_views: $key was not timed"
    }
    foreach clock_slew $clock_slews {
      lappend rows [lmap load $loads {dict get $timed $key $clock_slew $load}]
    }
    lappend lines {*}[table $indent $kind clock_slew_load $loads $rows]
  } else {
    lappend lines $line
    continue
  }
  # Skip the model's own rows, up to the table's closing brace.
  while {[incr index] < [llength $model] && ![regexp {^\s*\}$} [lindex $model $index]]} {}
  dict unset timed $key
}
if {[dict size $timed]} {
  error "write_views: the model has no [join [dict keys $timed] {, }]"
}

set handle [open $view w]
puts -nonewline $handle [join [linsert $lines 0 $register_latency $midway_latency] \n]
close $handle
file delete $view.model

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
