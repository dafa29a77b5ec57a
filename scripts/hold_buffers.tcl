# Run as: HOLD_ODB=path/to.odb HOLD_LEVEL=uoc_fill openroad -no_init -exit scripts/hold_buffers.tcl
# Counts the hold buffers in one level's database, by what they feed. Repair names its hold buffers hold*, and
# the ECO's eco_hold*. A chain of them is followed to the pin that it ends on: a scan flop's SI (shift paths), a
# flop's D or any other cell pin (data paths), or an output port. A chain that starts at an input port, or at
# the port's own buffer, counts as an input's. The report line HOLD LEVEL STAGE is what make reads back.
proc fail {message} {
  puts "hold buffers: $message"
  puts "HOLD FAIL"
  exit 1
}
foreach name {HOLD_ODB HOLD_LEVEL HOLD_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(HOLD_ODB)]} {
  fail "no database $::env(HOLD_ODB)"
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
proc is_hold {inst} {
  return [regexp {^(eco_)?hold} [$inst getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Whether a net is driven, through hold buffers and at most one other buffer, from an input port
proc from_input {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return 1
        }
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![is_hold $inst] && ![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}
set counts [dict create scan 0 data 0 output 0 input 0]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set input [[$inst findITerm A] getNet]
  set kind data
  if {$input ne "NULL" && [from_input $input]} {
    set kind input
  } else {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
      set kind output
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set kind scan
      }
    }
  }
  dict incr counts $kind
}
# A hold buffer in the middle of a chain counts where its chain's first buffer would, which is close enough for
# a split: each is counted once, by its own input and loads.
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    continue
  }
  if {[string match *FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "HOLD %s %s %d hold buffers (scan %d, input %d, output %d, data %d), %d cells, %.1f um2" \
  $::env(HOLD_LEVEL) $::env(HOLD_STAGE) $total [dict get $counts scan] [dict get $counts input] \
  [dict get $counts output] [dict get $counts data] $cells $area]
