# Run as: BUDGET_MODE=func BUDGET_CORNER=SS sta -no_init -threads 2 -exit scripts/budget_slack.tcl
# SS gives setup and FF hold, one mode and corner per session as sign-off times the top. BUDGET_CORNER=table
# then joins the rows of both modes and corners into one table.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "budget slack: $message"
  puts "BUDGET FAIL"
  exit 1
}

proc need {file} {
  if {![file exists $file]} {
    fail "missing $file"
  }
  return $file
}

set corner [setting BUDGET_CORNER SS]
set mode [setting BUDGET_MODE func]
set signoff_source [setting BUDGET_SIGNOFF build/signoff]
set flow_source [setting BUDGET_FLOW build/flow]
set constraints [setting BUDGET_CONSTRAINTS flow/klamath_uoc/constraints]
set partition_constraints [setting BUDGET_PARTITION_CONSTRAINTS flow]
set out [setting BUDGET_OUT build/checks/budgets]
set blocks {u_bank0 uoc_bank u_bank1 uoc_bank u_bank2 uoc_bank u_bank3 uoc_bank u_fill uoc_fill}
file mkdir $out

# PARTITION BUDGETS
# The partition's functional SDC is evaluated in a safe interpreter that records the port delays, the period
# and the uncertainties and ignores every other command. A later delay on a port replaces an earlier one.
proc record {kind args} {
  lappend ::records [list $kind $args]
}

proc port_budgets {cell} {
  set sdc [need $::partition_constraints/$cell/constraints/$cell.$::mode.sdc]
  set ::records {}
  set reader [interp create -safe]
  $reader eval {
    proc unknown {args} {
      return ""
    }
    proc get_ports {patterns} {
      return $patterns
    }
    proc get_clocks {patterns} {
      return $patterns
    }
  }
  foreach command {set_input_delay set_output_delay create_clock set_clock_uncertainty} {
    $reader alias $command record $command
  }
  if {[catch {$reader invokehidden source $sdc} message]} {
    interp delete $reader
    fail "$sdc: $message"
  }
  interp delete $reader

  set budgets [dict create period {} setup_uncertainty {} hold_uncertainty {} input {} output {}]
  foreach entry $::records {
    lassign $entry kind arguments
    switch -- $kind {
      create_clock {
        dict set budgets period [lindex $arguments [expr {[lsearch -exact $arguments -period] + 1}]]
      }
      set_clock_uncertainty {
        foreach side {setup hold} {
          if {[lsearch -exact $arguments -$side] >= 0} {
            dict set budgets ${side}_uncertainty [lindex $arguments [expr {[lsearch -exact $arguments -$side] + 1}]]
          }
        }
      }
      set_input_delay -
      set_output_delay {
        set side [expr {[lsearch -exact $arguments -max] >= 0 ? "max" : "min"}]
        set value [lindex $arguments [expr {[lsearch -exact $arguments -$side] + 1}]]
        set direction [expr {$kind eq "set_input_delay" ? "input" : "output"}]
        foreach pattern [lindex $arguments end] {
          dict set budgets $direction $pattern $side $value
        }
      }
    }
  }
  foreach key {period setup_uncertainty hold_uncertainty} {
    if {![string is double -strict [dict get $budgets $key]]} {
      fail "no $key in $sdc"
    }
  }
  return $budgets
}

# The budget of one port: the last pattern that matches it, as SDC reads them
proc port_budget {budgets direction port side} {
  set found {}
  dict for {pattern sides} [dict get $budgets $direction] {
    if {[string match $pattern $port] && [dict exists $sides $side]} {
      set found [dict get $sides $side]
    }
  }
  return $found
}

proc bus_name {port} {
  regsub {\[[0-9]+\]$} $port "" name
  return $name
}

# TABLE OF BOTH CORNERS
if {$corner eq "table"} {
  set rows {}
  foreach mode {func shift} {
    foreach {side file} [list setup $out/$mode.SS.tsv hold $out/$mode.FF.tsv] {
      set handle [open [need $file]]
      set lines [split [string trim [read $handle]] \n]
      close $handle
      foreach line [lrange $lines 1 end] {
        lassign [split $line \t] instance group direction pins budget slack slack_pin margin margin_pin
        dict set rows [list $mode $instance $group $direction] pins $pins
        dict set rows [list $mode $instance $group $direction] $side [list $budget $slack $margin $slack_pin]
      }
    }
  }

  set unit ps
  set tsv [open $out/budgets.tsv w]
  puts $tsv [join {mode partition group direction pins budget_max budget_min setup_slack_ss setup_margin_ss
    hold_slack_ff hold_margin_ff setup_pin hold_pin} \t]
  set report [open $out/budgets.rpt w]
  puts $report "Port budgets of the partitions and the slack of the top timed with their views ($unit)"
  puts $report "Setup at SS, hold at FF. Margin is the budget less the time the top takes outside the partition."
  set previous ""
  set worst {}
  foreach key [lsort -dictionary [dict keys $rows]] {
    lassign $key mode instance group direction
    set row [dict get $rows $key]
    if {![dict exists $row setup] || ![dict exists $row hold]} {
      fail "$mode $instance/$group is in only one corner's table"
    }
    lassign [dict get $row setup] budget_max setup_slack setup_margin setup_pin
    lassign [dict get $row hold] budget_min hold_slack hold_margin hold_pin
    puts $tsv [join [list $mode $instance $group $direction [dict get $row pins] $budget_max $budget_min $setup_slack \
      $setup_margin $hold_slack $hold_margin $setup_pin $hold_pin] \t]
    if {"$mode $instance" ne $previous} {
      puts $report "\n$mode $instance"
      puts $report [format "  %-18s %-4s %5s %7s %7s %9s %9s %9s %9s" group dir pins max min \
        "setup" "margin" "hold" "margin"]
      set previous "$mode $instance"
    }
    puts $report [format "  %-18s %-4s %5s %7s %7s %9s %9s %9s %9s" $group [string range $direction 0 2] \
      [dict get $row pins] $budget_max $budget_min $setup_slack $setup_margin $hold_slack $hold_margin]
    foreach {side value} [list setup $setup_slack hold $hold_slack setup_margin $setup_margin hold_margin $hold_margin] {
      if {[string is double -strict $value] && (![dict exists $worst $side] || $value < [lindex [dict get $worst $side] 0])} {
        dict set worst $side [list $value "$mode $instance/$group"]
      }
    }
  }
  close $tsv
  close $report
  if {![dict exists $worst setup] || ![dict exists $worst hold]} {
    fail "no timed port group in $out/SS.tsv or $out/FF.tsv"
  }
  puts [format "BUDGET table %d groups, worst setup %s %s (%s), worst hold %s %s (%s)" [dict size $rows] \
    [lindex [dict get $worst setup] 0] $unit [lindex [dict get $worst setup] 1] \
    [lindex [dict get $worst hold] 0] $unit [lindex [dict get $worst hold] 1]]
  foreach side {setup_margin hold_margin} {
    if {[dict exists $worst $side]} {
      puts [format "BUDGET table worst %s %s %s (%s)" [string map {_ " "} $side] \
        [lindex [dict get $worst $side] 0] $unit [lindex [dict get $worst $side] 1]]
    }
  }
  exit 0
}

# SOURCE FILES
# Sign-off's final netlist and extraction come first, the flow's 6_final.v and 6_final.spef after. The
# partitions are timed by their flow views, as sign-off times the top.
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
set role [dict get {SS slow FF fast} $corner]
set top klamath_uoc
if {[file exists $signoff_source/$top/layout/final.v]} {
  set netlist $signoff_source/$top/layout/final.v
  set spef [need $signoff_source/$top/parasitics/$corner.spef]
} else {
  set netlist [need $flow_source/$top/results/asap7/$top/base/6_final.v]
  set spef [need $flow_source/$top/results/asap7/$top/base/6_final.spef]
}
set sdc [need $constraints/$top.$mode.sdc]
foreach cell {uoc_bank uoc_fill} {
  set view($cell) [need $flow_source/$cell/results/asap7/$cell/base/${cell}_$role.lib]
  set budgets($cell) [port_budgets $cell]
}

# LIBRARIES
source [file join [file dirname [info script]] kit_liberty.tcl]
read_kit_liberty $corner

# The view's second line gives its registers' mean clock latency midway between early and late, with the
# derates, at each clock slew of its tables, as the partition's own constraints take the mean that its budgets
# count from (flow/scripts/view_latency.tcl). The first line, the late latency without derates at 20 ps, put
# each partition's reference 8 to 10 ps later than flat timing read its registers (run
# 20261223-release-1.1-budget-views).
source [file join [file dirname [info script]] .. flow scripts view_latency.tcl]
foreach cell {uoc_bank uoc_fill} {
  if {[catch {view_midway_latency $view($cell) 20} message]} {
    fail $message
  }
  read_liberty $view($cell)
}

# DESIGN
if {[catch {read_verilog $netlist} message]} {
  fail "netlist $netlist: $message"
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
if {[catch {read_spef $spef} message]} {
  fail "extraction $spef: $message"
}

# CONSTRAINTS
# sta has no database, so the SDC would count the views' clock pins among the registers, which sign-off
# leaves out as blocks. The leaf buffers in front of them are cut while the SDC is read.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
unset -nocomplain ::env(FLOW_SCAN_FREE)

set clock_drivers {}
foreach {instance cell} $blocks {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $instance/clk]] -filter "direction==output"]
  if {[llength $driver] != 1} {
    fail "no single driver of $instance/clk"
  }
  lappend clock_drivers $driver
}
set_disable_timing $clock_drivers
if {[catch {read_sdc $sdc} message]} {
  fail "sdc: $message"
}
unset_disable_timing $clock_drivers
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for clock arrivals, after which the port loads reach the nets only when the extraction is read
# again.
if {[catch {read_spef $spef} message]} {
  fail "extraction $spef: $message"
}
foreach name [array names ::clock_arrival::chosen] {
  puts "budget slack: reference $name"
}

# PORT GROUPS
# Each partition's budgets count from its registers' mean clock arrival, which at the top is the arrival at its
# clock pin, midway between early and late, plus the view's latency. An input's margin is the budget less the
# arrival at the pin after that reference. An output's is its required time at the pin less the one that its
# budget sets, which is the reference plus the period less the setup uncertainty and the budget. Hold takes the
# minimum budgets the same way, with the hold uncertainty. The time outside is the budget at which the margin
# would be zero, the worst of the group's pins (the latest for setup, the earliest for hold).
set side [dict get {SS max FF min} $corner]
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

sta::worst_slack_cmd max
set rows {}
set references {}
set pin_rows {}

# Mean clock arrival of the top's own registers, midway between early and late, for the partitions' offsets
source [file join [file dirname [info script]] register_arrivals.tcl]
set top_arrivals [dict values [clk_register_arrivals {uoc_* ICG*}]]
set top_count [llength $top_arrivals]
set top_sum [expr {$top_count ? [tcl::mathop::+ {*}$top_arrivals] : 0.0}]
if {!$top_count} {
  fail "no clocked register of the top's own"
}
set top_mean [expr {$top_sum / $top_count}]
foreach {instance cell} $blocks {
  set clock_arrival [::clock_arrival::at_vertex [lindex [[get_pins $instance/clk] vertices] 0] rise]
  if {![dict exists $clock_arrival clk]} {
    fail "no clk arrival at $instance/clk"
  }
  set pin_arrival [sta::time_sta_ui [lindex [dict get $clock_arrival clk] 1]]
  set view_latency [view_midway_latency $view($cell) [get_property [get_pins $instance/clk] slew_max_rise]]
  set reference [expr {$pin_arrival + $view_latency}]
  lappend references $instance $pin_arrival [format %.1f $view_latency] $reference
  set period [dict get $budgets($cell) period]
  set setup_uncertainty [dict get $budgets($cell) setup_uncertainty]
  set hold_uncertainty [dict get $budgets($cell) hold_uncertainty]

  set groups {}
  lappend references $period $setup_uncertainty $hold_uncertainty
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    set port [get_property $pin lib_pin_name]
    # The views list their supply pins as plain inputs.
    if {$direction ni {input output} || $port in {clk VDD VSS}} {
      continue
    }
    set group [bus_name $port]
    set budget [port_budget $budgets($cell) $direction $port $side]
    if {![dict exists $groups $group]} {
      dict set groups $group [dict create direction $direction budgets {} pins 0]
    }
    dict set groups $group budgets [lsort -unique [concat [dict get $groups $group budgets] [list $budget]]]
    dict set groups $group pins [expr {[dict get $groups $group pins] + 1}]
    foreach edge {rise fall} {
      set slack [get_property $pin slack_${side}_$edge]
      set arrival [get_property $pin arrival_${side}_$edge]
      if {![finite $slack] || ![finite $arrival]} {
        continue
      }
      if {$direction eq "input"} {
        set outside [expr {$arrival - $reference}]
      } elseif {$side eq "max"} {
        set outside [expr {$reference + $period - $setup_uncertainty - ($arrival + $slack)}]
      } else {
        set outside [expr {$reference + $hold_uncertainty - ($arrival - $slack)}]
      }
      # The pin's own worst arrival after the reference, for the pairs between partitions below
      set relative [expr {$arrival - $reference}]
      set pin_name [get_full_name $pin]
      if {![dict exists $pin_rows $pin_name]} {
        dict set pin_rows $pin_name [list $instance $port $direction $relative $slack]
      } else {
        lassign [dict get $pin_rows $pin_name] - - - old_relative old_slack
        if {$side eq "max" ? $relative > $old_relative : $relative < $old_relative} {
          set old_relative $relative
        }
        dict set pin_rows $pin_name [list $instance $port $direction $old_relative [expr {min($old_slack, $slack)}]]
      }
      if {![dict exists $groups $group outside]
          || ($side eq "max" ? $outside > [dict get $groups $group outside] : $outside < [dict get $groups $group outside])} {
        dict set groups $group outside $outside
        dict set groups $group outside_pin [get_full_name $pin]
      }
      if {$budget eq ""} {
        set margin {}
      } elseif {$direction eq "input" && $side eq "max"} {
        set margin [expr {$reference + $budget - $arrival}]
      } elseif {$direction eq "input"} {
        set margin [expr {$arrival - $reference - $budget}]
      } elseif {$side eq "max"} {
        set margin [expr {$arrival + $slack - ($reference + $period - $setup_uncertainty - $budget)}]
      } else {
        set margin [expr {$reference + $hold_uncertainty - $budget - ($arrival - $slack)}]
      }
      if {![dict exists $groups $group slack] || $slack < [dict get $groups $group slack]} {
        dict set groups $group slack $slack
        dict set groups $group pin [get_full_name $pin]
      }
      if {$margin ne "" && (![dict exists $groups $group margin] || $margin < [dict get $groups $group margin])} {
        dict set groups $group margin $margin
        dict set groups $group margin_pin [get_full_name $pin]
      }
    }
  }
  if {![dict size $groups]} {
    fail "no pins on $instance"
  }
  dict for {group values} $groups {
    set budget [dict get $values budgets]
    if {[llength $budget] > 1} {
      fail "$instance/$group has several budgets: $budget"
    }
    set row [list $instance $group [dict get $values direction] [dict get $values pins] \
      [expr {$budget eq "" ? "-" : $budget}]]
    foreach {key pin_key} {slack pin margin margin_pin outside outside_pin} {
      lappend row [expr {[dict exists $values $key] ? [format %.1f [dict get $values $key]] : "-"}]
      lappend row [expr {[dict exists $values $pin_key] ? [dict get $values $pin_key] : "-"}]
    }
    lappend rows $row
  }
}

# PATHS BETWEEN PARTITIONS
# Each partition input is traced back through the top's buffers and inverters to its driver. Where that is
# another partition's output, the pair's row lets scripts/write_budgets.py read the top's own time between the
# two pins (the input's arrival after its reference less the output's after its own) and split the path's
# slack between the two budgets.
set block_instances [dict keys $blocks]
proc partition_source {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return -
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      return -
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    if {[get_full_name $cell] in $::block_instances} {
      return [get_full_name $driver]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1} {
      return -
    }
    set pin [lindex $inputs 0]
  }
  fail "no end to the buffers in front of [get_full_name $pin]"
}
set pairs 0
set handle [open $out/$mode.$corner.pins.tsv w]
puts $handle [join {partition pin direction arrival slack source} \t]
dict for {pin_name values} $pin_rows {
  lassign $values instance port direction relative slack
  set source -
  if {$direction eq "input"} {
    set source [partition_source [get_pins $pin_name]]
    if {$source ne "-" && ![dict exists $pin_rows $source]} {
      fail "$pin_name is driven by $source, which has no timed row"
    }
  }
  if {$source ne "-"} {
    incr pairs
  }
  puts $handle [join [list $instance $port $direction [format %.1f $relative] [format %.1f $slack] $source] \t]
}
close $handle
puts "budget slack: $pairs partition inputs driven by another partition"

# REPORTS
set handle [open $out/$mode.$corner.tsv w]
puts $handle [join [list partition group direction pins budget_$side slack slack_pin margin margin_pin outside \
  outside_pin] \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle

set handle [open $out/$mode.$corner.references.tsv w]
puts $handle [join {partition clock_pin view_latency reference top_mean offset period setup_uncertainty
  hold_uncertainty} \t]
foreach {instance pin_arrival latency reference period setup_uncertainty hold_uncertainty} $references {
  puts $handle [join [list $instance [format %.1f $pin_arrival] $latency [format %.1f $reference] \
    [format %.1f $top_mean] [format %.1f [expr {$reference - $top_mean}]] $period $setup_uncertainty \
    $hold_uncertainty] \t]
}
close $handle

sta::redirect_file_begin $out/$mode.$corner.paths.rpt
foreach {instance cell} $blocks {
  foreach {through} {input output} {
    set pins [get_pins $instance/* -filter "direction==$through"]
    report_checks -path_delay $side -through $pins -fields {slew cap input_pins} -digits 1
  }
}
sta::redirect_file_end

set timed [llength [lsearch -all -not -exact -index 5 $rows -]]
if {!$timed} {
  fail "no port group of any partition is timed"
}
set worst [lindex [lsort -real -index 5 [lsearch -all -inline -not -exact -index 5 $rows -]] 0]
puts [format "BUDGET %s %s %s %d of %d groups timed, worst %s slack %s ps at %s/%s" $mode $corner \
  [dict get {max setup min hold} $side] $timed [llength $rows] [dict get {max setup min hold} $side] \
  [lindex $worst 5] [lindex $worst 0] [lindex $worst 1]]
