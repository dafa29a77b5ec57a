# SCAN CHAINS
# SCAN_CHAINS names each clock source with its number of chains, e.g. "clk 3 hclk 1", so no chain crosses
# clocks. The scan flops of a clock are ordered along a serpentine over horizontal bands of the global
# placement and cut into chains of equal length. SDFH has only QN, so every link inverts. Each chain starts
# and ends at a buffer beside its port, numbered from SCAN_FIRST_PORT: the RTL ties scan_out low, and that
# tie is removed here.
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set band [expr {round(5.4 * $microns)}]

# The port that clocks a flop, through clock gates, buffers and inverters.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  error "scan stitch: no clock port reaches [[$iterm getInst] getName]"
}

set flops {}
foreach {clock count} $::env(SCAN_CHAINS) {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
      error "scan stitch: [$inst getName] is clocked by $clock, which SCAN_CHAINS does not name"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $clock [list $row $along $inst]
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes the cells that drove a net once nothing reads it, back through buffers to the tie cell.
proc release_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      release_net $input
    }
  }
}

proc port_buffer {block master name bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
    $qn connect $net
  }
  return $net
}

proc stitch {block buffer_master chain members} {
  # head: scan_in port, buffer, first flop
  set in_net [port_net $block "scan_in\[$chain\]"]
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set head [port_buffer $block $buffer_master "scan_in_buffer_$chain" $in_bterm]
  [$head findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$head findITerm Y] connect $previous

  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # tail: last flop, buffer, scan_out port in place of the RTL's tie
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    release_net $old_net
  }
  set tail [port_buffer $block $buffer_master "scan_out_buffer_$chain" $out_bterm]
  [$tail findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$tail findITerm Y] connect $out_net
  $out_bterm connect $out_net
}

set chain $first_port
foreach {clock chain_count} $::env(SCAN_CHAINS) {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]]
  set flop_count [llength $ordered]
  if {$flop_count < $chain_count} {
    error "scan stitch: $flop_count scan flops on $clock for $chain_count chains"
  }
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set length [expr {$flop_count / $chain_count + ($index < $flop_count % $chain_count)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    stitch $block $buffer_master $chain $members
    puts "scan stitch: chain $chain on $clock has $length flops, from [[lindex $members 0 2] getName]\
          to [[lindex $members end 2] getName]"
    incr chain
  }
}
