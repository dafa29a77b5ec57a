# Placement gate of CI: fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
set odb_file $::env(GATE_ODB)
set sdc_file $::env(GATE_SDC)
set failures 0

proc fail {message} {
  global failures
  puts "GATE FAIL $message"
  incr failures
}

foreach lib_file $::env(GATE_LIBS) {
  read_liberty $lib_file
}
read_db $odb_file
set block [ord::get_db_block]

# CONSTRAINTS
# Every SDC command that names nothing warns with "not found"; the wrapper
# script counts those lines in the log, since OpenSTA does not stop on them.
puts "GATE reading $sdc_file"
read_sdc $sdc_file
puts "GATE read done"

puts "GATE check_setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "GATE check_setup end"

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  puts "GATE note: no macros in [$block getName]"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more unconnected supply pins"
}
foreach net [$block getNets] {
  if {[$net isSpecial] && ([$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND")} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply net [$net getName] is not one connected grid: $message"
    }
  }
}

puts "GATE $failures failures"
if {$failures > 0} {
  exit 1
}
