set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place}} {
  error "check_floorplan: unknown stage $stage"
}
set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) < $tolerance}]
}

# TARGETS
set targets {
  uoc_bank    {utilization 0.52 aspect {} top_layer M6 supply_layer M6 chains {clk 4} first_port 0}
  uoc_fill    {utilization 0.54 aspect {} top_layer M6 supply_layer M6 chains {clk 4} first_port 0}
  klamath_uoc {utilization {} aspect 1.25 top_layer M7 supply_layer M9 chains {clk 3 hclk 1} first_port 20}
}
if {![dict exists $targets $level]} {
  error "check_floorplan: unknown level $level"
}
set target [dict get $targets $level]

# FLOW SETTINGS
# The level's config.mk overrides common.mk.
set settings {}
foreach file [list flow/common.mk flow/$level/config.mk] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
}
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq [dict get $target top_layer]}] settings/top_layer \
  "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], target [dict get $target top_layer]"
result [expr {[dict get $settings SCAN_CHAINS] eq [dict get $target chains]}] settings/chains \
  "SCAN_CHAINS is [dict get $settings SCAN_CHAINS], target [dict get $target chains]"
if {[dict get $target utilization] ne ""} {
  result [expr {[dict get $settings OUTLINE_UTILIZATION] == [dict get $target utilization]}] settings/utilization \
    "OUTLINE_UTILIZATION is [dict get $settings OUTLINE_UTILIZATION], target [dict get $target utilization]"
}

# DATABASE
# At the floorplan stage the cells are not placed yet and the chains not stitched, so those checks wait for
# the placed database.
if {$stage eq "place"} {
  read_db $::env(CHECK_PLACED)
} else {
  read_db $::env(CHECK_FLOORPLAN)
}
set block [ord::get_db_block]

# STARTING UTILIZATION
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
}
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(CHECK_FLOORPLAN)
if {[dict get $target utilization] ne ""} {
  set start [utilization [[$floorplan getChip] getBlock]]
  result [expr {abs($start - [dict get $target utilization]) <= 0.01}] utilization/start \
    [format "%.1f%% of the core at the floorplan, target %.0f%%" [expr {100 * $start}] \
      [expr {100 * [dict get $target utilization]}]]
}
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "check_floorplan: %s at %s is %.3f x %.3f um, %.1f%% used" $level $stage $width $height \
  [expr {100 * [utilization $block]}]]

if {$stage eq "place"} {
  set unplaced {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
  }
  result [expr {![llength $unplaced]}] placement/all "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"
}

# OUTLINE
# The die must be 5:4 with its long side east-west, within the die area of the locked limits.
if {[dict get $target aspect] ne ""} {
  set handle [open signoff/$level.limits.toml]
  set limits [read $handle]
  close $handle
  set area_limit ""
  regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> area_limit
  result [near [expr {$width / $height}] [dict get $target aspect] 0.001] outline/aspect \
    [format "%.3f x %.3f um, %.4f to 1, target %s" $width $height [expr {$width / $height}] [dict get $target aspect]]
  result [expr {$area_limit ne "" && $width * $height <= $area_limit}] outline/area \
    [format "%.1f um2, limit %s" [expr {$width * $height}] [expr {$area_limit eq "" ? "not found" : $area_limit}]]
}

# MACROS
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc check_column_macros {block master_name count width} {
  set macros [macros_of $block $master_name]
  result [expr {[llength $macros] == $count}] macros/count "[llength $macros] of $master_name, target $count"
  foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    # pins on the master's west edge must face the logic between the columns
    if {[um [$box xMin]] < 0.01} {
      set ok [expr {$orientation eq "MY"}]
      set side west
    } elseif {abs([um [$box xMax]] - $width) < 0.01} {
      set ok [expr {$orientation eq "R0"}]
      set side east
    } else {
      set ok 0
      set side "neither edge"
    }
    result $ok macros/[$inst getName] "$orientation at the $side column, x [um [$box xMin]] to [um [$box xMax]]"
  }
}

switch $level {
  uoc_bank {
    check_column_macros $block fakeram7_64x256 6 $width
  }
  uoc_fill {
    check_column_macros $block fakeram7_256x32 2 $width
  }
  klamath_uoc {
    set keepout 24.0
    set banks {u_bank0 MX west north u_bank1 R180 east north u_bank2 R0 west south u_bank3 MY east south}
    foreach {name orientation side row} $banks {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      set east_edge [expr {$row eq "north" ? $width - $keepout : $width}]
      # A partition stands on the top's tracks of its pin layer, so up to one M6 pitch (0.064 um) inside an edge.
      set x_ok [expr {$side eq "west" ? [near [um [$box xMin]] 0 0.064] : [near [um [$box xMax]] $east_edge 0.064]}]
      set y_ok [expr {$row eq "south" ? [near [um [$box yMin]] 0 0.064] : [near [um [$box yMax]] $height 0.064]}]
      result [expr {[$inst getOrient] eq $orientation && $x_ok && $y_ok}] macros/$name \
        "[$inst getOrient] at [um [$box xMin]], [um [$box yMin]]; target $orientation at the $row$side corner"
    }
    set fill [[$block findInst u_fill] getBBox]
    set south_west [[$block findInst u_bank2] getBBox]
    set south_east [[$block findInst u_bank3] getBBox]
    set north_west [[$block findInst u_bank0] getBBox]
    result [expr {[[$block findInst u_fill] getOrient] eq "R0" && [near [um [$fill yMin]] 0]}] macros/u_fill \
      "[[$block findInst u_fill] getOrient] at [um [$fill xMin]], [um [$fill yMin]]"
    # Partitions facing each other keep a gap that the deck and the router accept: none has edges designed
    # for abutment, and their M6 shapes 0.03 um apart broke M6.S.2.
    set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_fill}
    foreach first $partitions {
      foreach second [lrange $partitions [expr {[lsearch $partitions $first] + 1}] end] {
        set a [[$block findInst $first] getBBox]
        set b [[$block findInst $second] getBBox]
        set x_gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set y_gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {$x_gap >= 0 && $y_gap < 0} {
          set gap [um $x_gap]
        } elseif {$y_gap >= 0 && $x_gap < 0} {
          set gap [um $y_gap]
        } elseif {$x_gap < 0 && $y_gap < 0} {
          set gap -1
        } else {
          continue
        }
        result [expr {$gap >= 1.0}] gaps/$first/$second [format "%.3f um, at least 1.0" $gap]
      }
    }
    foreach {name gap} [list band [expr {[um [$north_west yMin]] - [um [$south_west yMax]]}] \
                             channel/west [expr {[um [$fill xMin]] - [um [$south_west xMax]]}] \
                             channel/east [expr {[um [$south_east xMin]] - [um [$fill xMax]]}]] {
      result [expr {$gap >= 0 && $gap <= 12.0}] channels/$name [format "%.3f um, at most 12" $gap]
    }

    # KEEP-OUT
    set x0 [ord::microns_to_dbu [expr {$width - $keepout}]]
    set y0 [ord::microns_to_dbu [expr {$height - $keepout}]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set covered 1
      }
    }
    result $covered keepout/placement "placement blockage over the 24 x 24 um corner"
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $layers} {
        lappend missing $layer
      }
    }
    result [expr {![llength $missing]}] keepout/layers "routing obstructions on M1 to M7, missing: $missing"
    set intruders {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box yMax] > $y0} {
        lappend intruders [$inst getName]
      }
    }
    result [expr {![llength $intruders]}] keepout/cells "[llength $intruders] instances inside: [lrange $intruders 0 4]"
  }
}

# PORTS
proc side_of {block bterm} {
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMax] >= [$die xMax]} { return [list east [um $y] $layer] }
      if {[$box xMin] <= [$die xMin]} { return [list west [um $y] $layer] }
      if {[$box yMax] >= [$die yMax]} { return [list north [um $x] $layer] }
      if {[$box yMin] <= [$die yMin]} { return [list south [um $x] $layer] }
      return [list inside [um $x] $layer]
    }
  }
  return {unplaced 0 none}
}

# pattern, side, window along the edge (um), layers
switch $level {
  uoc_bank {
    set sides [list * east [expr {$height - 100.0}] $height {M6}]
  }
  uoc_fill {
    set sides [list * north 0 $width {M5}]
  }
  klamath_uoc {
    set south_top [um [[[$block findInst u_bank2] getBBox] yMax]]
    set north_bottom [um [[[$block findInst u_bank0] getBBox] yMin]]
    set bank_width [um [[[$block findInst u_bank2] getBBox] getDX]]
    set sides [list \
      lookup* west $south_top $north_bottom {M4 M6} \
      uop* south $bank_width [expr {$width - $bank_width}] {M7} \
      fill_* east $north_bottom [expr {$north_bottom + 40.0}] {M4 M6} \
      * north $bank_width [expr {$width - 24.0 - $bank_width}] {M5 M7}]
  }
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side low high layers} $sides {
    if {[string match $pattern $name]} {
      lassign [side_of $block $bterm] found where layer
      if {$found ne $side || $where < $low || $where > $high || $layer ni $layers} {
        lappend misplaced "$name ($found $layer at $where)"
      }
      incr checked
      break
    }
  }
}
result [expr {![llength $misplaced]}] ports/sides "$checked ports checked, [llength $misplaced] off their side,\
  window or layer: [lrange $misplaced 0 4]"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [side_of $block $bterm] found where layer
  if {$layer ne "none" && [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high [$bterm getName]
  }
}
result [expr {![llength $high]}] layers/ports "[llength $high] signal ports above [dict get $target top_layer]"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq [list [dict get $target supply_layer]]}] layers/supply \
  "supply pins on $supply_layers, target [dict get $target supply_layer]"

# SCAN SWAP
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
set unscanned {}
foreach name $plain {
  if {![string match *first* $name]} {
    lappend unscanned $name
  }
}
result [expr {![llength $unscanned]}] scan/swap \
  "[llength $plain] plain flops, [llength $unscanned] of them no synchronizer stage: [lrange $unscanned 0 4]"

# SCAN CHAINS
# The chains are stitched after global placement.
if {$stage eq "place"} {
  # Walks each chain from its scan_in port through buffers, SI pins and QN nets to its scan_out port.
  proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    return $loads
  }

  proc next_link {net} {
    # the scan flop whose SI this net reaches, through buffers and inverters, or else a scan_out port
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
    }
    return {none {}}
  }

  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set chain_count [expr {[tcl::mathop::+ {*}[dict values [dict get $target chains]]]}]
  set first [dict get $target first_port]
  set lengths {}
  for {set chain $first} {$chain < $first + $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set last ""
    set ending "no scan_in port"
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      set link [next_link [$bterm getNet]]
      set ending "a dead end"
      while {[lindex $link 0] eq "flop"} {
        set inst [lindex $link 1]
        if {[dict get $scan_flops [$inst getName]]} {
          set ending "a loop at [$inst getName]"
          break
        }
        dict set scan_flops [$inst getName] 1
        incr length
        set last [$inst getName]
        set qn [[$inst findITerm QN] getNet]
        if {$qn eq "NULL"} {
          break
        }
        set link [next_link $qn]
      }
      if {[lindex $link 0] eq "port"} {
        set ending [[lindex $link 1] getName]
      }
    }
    lappend lengths $length
    result [expr {$ending eq "scan_out\[$chain\]" && $length > 0}] scan/chain$chain \
      "$length flops, from scan_in\[$chain\] to $ending"
    result [expr {![string match *first* $last]}] scan/end$chain "last flop $last is no synchronizer's first stage"
  }
  set orphans {}
  dict for {name seen} $scan_flops {
    if {!$seen} {
      lappend orphans $name
    }
  }
  result [expr {![llength $orphans]}] scan/coverage \
    "[dict size $scan_flops] scan flops, [llength $orphans] in no chain: [lrange $orphans 0 4]"
  set offset 0
  foreach {clock count} [dict get $target chains] {
    set group [lrange $lengths $offset [expr {$offset + $count - 1}]]
    incr offset $count
    set spread [expr {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group]}]
    result [expr {$spread <= 1}] scan/balance/$clock "chain lengths $group"
  }
}

puts "check_floorplan: $level, $passed passed, $failed failed"
if {$failed} {
  exit 1
}
