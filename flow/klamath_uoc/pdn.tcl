# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BAND
# The band's plain stretches, between the west end's port buffers and u_bank0 and u_bank2, and between u_bank3
# and the strip, are obstructed on M6 while the grid is built.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set bank [[$block findInst u_bank2] getBBox]
set band_y0 [$bank yMax]
set band_y1 [[[$block findInst u_bank0] getBBox] yMin]
# pdngen trims the band's M6 pair back to the last M7 strap that it crosses, so the rows at an island's end
# hung on their M2 rails alone: at the strip's west end (3.2 um from the pair's VDD strap) and the crossing's
# east end (9.5 um) they dropped 3.37% and 2.60% (run 20261221-klamath_uoc-final). The pair now runs on past
# every island's end to the next M7 strap in the plain stretch. Each M7 pair (VSS, then VDD) spans 1.216 um
# from 4.288 um, every 10.8 um (the straps below).
proc pair_start_after {x} {
  return [expr {4.288 + 10.8 * ceil(($x - 4.288) / 10.8)}]
}
proc pair_start_before {x} {
  return [expr {4.288 + 10.8 * floor(($x - 1.216 - 4.288) / 10.8)}]
}
set ::band_pdn_obstructions {}
set edges [lsort -real [list $::env(BAND_PORT_BUFFERS) [ord::dbu_to_microns [$bank xMax]] {*}$::env(BAND_ISLANDS) \
  [ord::dbu_to_microns [[[$block findInst u_bank3] getBBox] xMin]] \
  [ord::dbu_to_microns [[[$block findInst u_bank1] getBBox] xMax]]]]
foreach {x0 x1} $edges {
  set x0 [expr {[pair_start_after $x0] + 1.216 + 0.3}]
  set x1 [expr {[pair_start_before $x1] - 0.3}]
  puts [format "pdn: band M6 obstructed from x %.3f to %.3f um" $x0 $x1]
  set x0 [ord::microns_to_dbu $x0]
  set x1 [ord::microns_to_dbu $x1]
  odb::dbObstruction_create $block $m6 $x0 $band_y0 $x1 $band_y1
  lappend ::band_pdn_obstructions [list $x0 $band_y0 $x1 $band_y1]
}

# TOP GRID
# An M8/M9 mesh carries the supply and brings out the pins on M9. M7 straps run north-south over the whole
# die and land on the partitions' M6 pins. The top's own rows have M1/M2 rails, M5 straps and M6 straps,
# tied up to the M7 straps. The M6 straps stand 21.6 um apart at an offset that keeps them out of the band
# (y 150.12 to 162.0), whose M6 tracks carry the fill bus.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 15.0
# The M7 pairs keep 4.5 um or more from the banks' port edges. One pair stood 2.0 um from the port edges of
# u_bank0 and u_bank2, where the router left 45 of its 114 violations after the 5th iteration (M6 shorts
# inside the banks' edges), against 7 at u_bank1 and u_bank3, whose nearest pairs stood 7.1 and 9.5 um away.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.56
# M8 and M9 pairs every 10.8 um. Each bank's 32 mW is drawn at its centre in the drop analysis, and with pairs
# every 21.6 um the top's share read 2.16% on VDD at u_bank3 and 1.95% on VSS once the banks' power counted
# (the closure layout, 1.85% without it). The bumps stay on every fourth VDD and VSS strap.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
# Two more M6 pairs feed the rows that had no M6 strap within 10 um: one above u_fill, where the south spine's
# lowest strap stood 13 um up, and one through the band, whose rows at the spines' crossing and under the strip
# dropped 4.3% and 7.3% on their M2 rails and M5 straps alone. The band's pair covers only the band's rows: its
# plain stretches, whose M6 tracks carry the fill and lookup buses, are obstructed on M6 while the grid is
# built (post_pdn.tcl takes the obstructions away again).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 47.0 -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 155.7 -number_of_straps 1
# The band's rows reach that pair only through M5 straps, so their rails carry the current to the nearest M5
# pair. With the pair already run past the islands' ends, the drop stayed at 3.23% on VDD halfway between the
# strip's M5 pairs (x 374.5 um), where the fill port's buffers stand, and 2.66% on VSS at the crossing's east
# end (x 238.7 um), 10 um from its last M5 pair (run 20261221-klamath_uoc-band). The band's ends and its
# repeater islands get an M5 pair halfway between the regular ones, and the crossing one at its east end.
# Elsewhere these straps stop at the partitions' halos.
set band_m5 {}
foreach {x0 x1} [list 0.0 $::env(BAND_PORT_BUFFERS) {*}$::env(BAND_ISLANDS) \
                      [ord::dbu_to_microns [[[$block findInst u_bank1] getBBox] xMax]] \
                      [ord::dbu_to_microns [[$block getDieArea] xMax]]] {
  for {set x [expr {2.0 + 5.4}]} {$x + 0.312 < $x1} {set x [expr {$x + 10.8}]} {
    if {$x - 0.06 > $x0} {
      lappend band_m5 $x
    }
  }
}
lappend band_m5 [expr {[ord::dbu_to_microns [[[$block findInst u_bank3] getBBox] xMin]] - 1.0 - 0.3}]
# The rows above u_fill's north-west corner hold the return's port buffers and reached the nearest M5 pair 10 um
# east of u_bank2's halo: 2.26% on VDD there, against 1.97% or less elsewhere (run 20261221-release). A pair
# halfway between the regular ones runs up the south spine's west side, 7.7 um from the banks' port edges.
lappend band_m5 [expr {2.0 + 5.4 + 10.8 * 14}]
foreach x $band_m5 {
  puts [format "pdn: extra M5 pair at x %.3f um" $x]
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $x -number_of_straps 1
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7, and between M8 and M9, are spaced out to meet the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The halo stops the top's M5 and M6 straps 3 um short of a partition's sides and 1 um short of its top and
# bottom, clear of its signal pins. The banks' ports face the spines on M6, and a port on the track of a top
# M6 strap that ended 1 um from it had no way out but a via: the router's leftovers sat there (run
# 20261221-make-signoff).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {uoc_bank uoc_fill} -halo {3.0 1.0 3.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
