source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# MODE
# The flow leaves scan_en and test_mode free, so that their trees are buffered and shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional mode: scan shift off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset through the synchronizer.
  set_case_analysis 0 [get_ports test_mode]
}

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

# CLK INTERFACES
set core [at_mean_arrival clk]

# lookups from the branch predictor
set_input_delay {*}$core -max 450 [get_ports lookup*]
set_input_delay {*}$core -min 0 [get_ports lookup*]

# micro-op return to the micro-op queue
set_output_delay {*}$core -max 500 [get_ports uop*]
set_output_delay {*}$core -min 0 [get_ports uop*]

# fills from the decoders
set_input_delay {*}$core -max 625 [get_ports {fill_valid fill_laddr* fill_ppage* fill_icidx* fill_count* fill_next* fill_data*}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_laddr* fill_ppage* fill_icidx* fill_count* fill_next* fill_data*}]
set_output_delay {*}$core -max 625 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# snoops and evictions
set_input_delay {*}$core -max 675 [get_ports {snoop_valid snoop_page snoop_paddr* snoop_icidx* evict_valid evict_paddr* evict_icidx*}]
set_input_delay {*}$core -min 0 [get_ports {snoop_valid snoop_page snoop_paddr* snoop_icidx* evict_valid evict_paddr* evict_icidx*}]
set_output_delay {*}$core -max 675 [get_ports {snoop_ready evict_ready}]
set_output_delay {*}$core -min 0 [get_ports {snoop_ready evict_ready}]

# scan and test, static in functional mode. The partitions' chains 0 to 19 and the top's chains 20 to 22 run
# on clk; chain 23 runs on hclk, so its ports are budgeted against hclk below.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 250 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core -max 250 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# HCLK INTERFACE
set fabric [at_mean_arrival hclk]

# AHB-Lite, with ahb_hresetn released synchronously to hclk
set_input_delay {*}$fabric -max 1000 [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# scan chain 23, static in functional mode, a fifth of the hclk period as for chains 20 to 22
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[23]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric -max 400 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[23]}]

# ASYNCHRONOUS PATHS
# rst_n asserts asynchronously into the reset synchronizer, which releases it on clk. Bound it to one clk
# period from the pin, with no hold check into the synchronizer's two flops. The path through the reset bypass
# keeps its hold check: the flow reads this SDC with test_mode free, and shift mode times that path.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset.u_sync.*/RESETN}]
# This SDC gives rst_n no input delay, so the flow saw no hold check on the bypass, and the routed top missed
# shift-mode hold there by 32.5 ps at FF (rst_n to u_reset.trunk_n). The flow's copy takes the shift SDC's
# hold budget for rst_n, so that hold repair reaches the bypass; sign-off reads this SDC without it.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_input_delay {*}$core -min 0 [get_ports rst_n]
}

# clk and hclk are asynchronous. Every path between them is part of the register handshake: the request,
# acknowledge and ready synchronizers' first stages, and the address, write data and read data. The address
# and write data load only as the request rises and the read data only as the acknowledge does, so each
# is settled two synchronizer stages before it is sampled. Bound each to one clk period, with no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
