# SCAN FLOP SWAP
# Every rising- and falling-edge flop without reset becomes the scan flop of the same drive, with SE on
# the scan_en port. SDFH and SDFL have the plain flop's QN polarity. SI stays open until the chains are
# stitched after global placement. Flops named in SCAN_EXCLUDE (synchronizer stages) stay plain.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: the scan_en port drives no net"
}
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavor]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDF${edge}x${drive}_ASAP7_75t_${flavor} for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped to scan flops, [llength $kept] kept plain"
foreach name $kept {
  puts "scan swap: kept $name"
}
