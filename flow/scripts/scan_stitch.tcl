# SCAN CHAINS
# Scan flops are ordered along a serpentine over horizontal bands of the global placement and cut into
# SCAN_CHAINS chains of equal length. SDFH has only QN, so every link inverts. Each chain starts and ends at
# a buffer beside its port: the RTL ties scan_out low, and that tie is removed here.
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set band [expr {round(5.4 * $microns)}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $along $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count scan flops for $chain_count chains"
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

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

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

  puts "scan stitch: chain $chain has $length flops, from [[lindex $members 0 2] getName]\
        to [[lindex $members end 2] getName]"
}
