set block [ord::get_db_block]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin is fed by its own copy of a register-tree buffer, placed at the pin: the buffer that stands
# SRAM_CLOCK_LEVELS stages above the register leaf nearest the pin, or the tree's root if that comes first.
# Joined straight to a leaf net, the pin and its wire slowed that leaf by up to 170 ps at FF, and the SRAM then
# missed hold by 144 ps on every input. Leaves are found through buffers only, so a gated branch is never chosen.
set sram_clock_count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set queue [list [$block findNet $root_name]]
  set best_buffer NULL
  set best_distance inf
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        set drives_register 1
      }
    }
    if {!$drives_register} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_buffer [$driver getInst]
    }
  }
  if {$best_buffer eq "NULL"} {
    error "post_cts: no register leaf of $root_name found for $inst_name/$pin_name"
  }

  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set upper NULL
    foreach buffer_pin [$best_buffer getITerms] {
      if {[$buffer_pin isInputSignal]} {
        set upper [[[$buffer_pin getNet] getFirstOutput] getInst]
      }
    }
    if {$upper eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} {
      break
    }
    set best_buffer $upper
  }

  set master [$best_buffer getMaster]
  set name sram_clock_buffer_$sram_clock_count
  incr sram_clock_count
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach buffer_pin [$best_buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      [$buffer findITerm [[$buffer_pin getMTerm] getName]] connect [$buffer_pin getNet]
    } elseif {[$buffer_pin isOutputSignal]} {
      [$buffer findITerm [[$buffer_pin getMTerm] getName]] connect $net
    }
  }
  $iterm connect $net
  # Placed in the logic column beside the pin; detailed placement makes it legal.
  set side [expr {[[$block findInst $inst_name] getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {int($pin_x + $side * [$master getWidth] * 2)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s/%s on %s, a copy of %s, %d stages above the leaf %.1f um away" $inst_name $pin_name \
    $name [$best_buffer getName] $level [ord::dbu_to_microns $best_distance]]
}
global_connect

# PORT BUDGETS ON THE BUILT TREE
# The budgets count from the mean clock arrival at the registers, which exists only now. The SDC is read again
# so that each port delay takes a reference pin, which removes the false hold misses at the port registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_SCRIPTS)/post_cts_repair.tcl
