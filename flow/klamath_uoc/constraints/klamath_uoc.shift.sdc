source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# MODE
# Scan shift: every scan flop takes SI. The value 1 of scan_en is held on the scan flops' SE pins and the port
# is left free: OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so held at the port,
# scan_en left every register behind a gate unclocked (962 of the top's 1,109 registers). With the port free,
# the logic that scan_en drives besides the flops, such as the SRAM chip enables, is timed with both values.
set scan_se {}
foreach scan_flop [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  lappend scan_se [get_pins [get_full_name $scan_flop]/SE]
}
# The synthesized netlist has no scan flops yet: they are swapped in after the floorplan.
if {[llength $scan_se]} {
  set_case_analysis 1 $scan_se
}
# Scan shift: rst_n drives the reset tree past the synchronizer.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The partitions' views carry no slew limit on their pins, so the cells' 320 ps holds for every net.
set_max_transition 320 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BUDGETS
# Every port gets a fifth of the shift period, on the clock of its interface.
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
# The partitions' chains 0 to 19 and the top's chains 20 to 22 shift on clk, and chain 23 on hclk, so
# scan_in[23] and scan_out[23] are fabric ports.
set core_inputs [get_ports {lookup* fill_valid fill_laddr* fill_ppage* fill_icidx* fill_count* fill_next* fill_data* snoop_valid snoop_page snoop_paddr* snoop_icidx* evict_valid evict_paddr* evict_icidx* rst_n scan_en test_mode}]
set core_outputs [get_ports {uop* fill_ready snoop_ready evict_ready}]
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[23]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[23]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# ASYNCHRONOUS PATHS
# rst_n asserts asynchronously into the reset synchronizer in every mode. In shift mode test_mode hands the
# reset tree to rst_n itself, whose recovery and removal into that tree stay timed, and the synchronizer's
# own output is not used; its two flops' release from rst_n has no hold check, as in functional mode.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset.u_sync.*/RESETN}]

# The handshake between clk and hclk is bounded as in functional mode; shift chains never cross clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
