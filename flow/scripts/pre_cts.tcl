# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 at about 19, which overstates
# insertion delay and sizes the tree too strongly.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers, and hold repair then
# buffers every SRAM input. The SRAM clock pins are taken off the clock net here and joined to the register tree
# once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock for the tree"
