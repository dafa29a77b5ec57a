# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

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
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7, and between M8 and M9, are spaced out to meet the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The halo stops the top's M5 and M6 straps 1 um short of a partition, clear of its signal pins on the edge.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {uoc_bank uoc_fill} -halo 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
