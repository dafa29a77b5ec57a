source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# BUDGETS
# Written by scripts/write_budgets.py from the routed top's outside times; change them there.
set outside [at_mean_arrival clk]

# inputs
set_input_delay {*}$outside -max 505 [get_ports {bank_walk_done*}]
set_input_delay {*}$outside -min 105 [get_ports {bank_walk_done*}]
set_input_delay {*}$outside -max 490 [get_ports {bank_wr_ready*}]
set_input_delay {*}$outside -min 125 [get_ports {bank_wr_ready*}]
set_input_delay {*}$outside -max 2230 [get_ports {evict_icidx*}]
set_input_delay {*}$outside -min -5 [get_ports {evict_icidx*}]
set_input_delay {*}$outside -max 2245 [get_ports {evict_paddr*}]
set_input_delay {*}$outside -min -15 [get_ports {evict_paddr*}]
set_input_delay {*}$outside -max 2190 [get_ports {evict_valid*}]
set_input_delay {*}$outside -min 15 [get_ports {evict_valid*}]
set_input_delay {*}$outside -max 2325 [get_ports {fill_count*}]
set_input_delay {*}$outside -min 60 [get_ports {fill_count*}]
set_input_delay {*}$outside -max 2390 [get_ports {fill_data*}]
set_input_delay {*}$outside -min 15 [get_ports {fill_data*}]
set_input_delay {*}$outside -max 2330 [get_ports {fill_icidx*}]
set_input_delay {*}$outside -min 40 [get_ports {fill_icidx*}]
set_input_delay {*}$outside -max 2410 [get_ports {fill_laddr*}]
set_input_delay {*}$outside -min 40 [get_ports {fill_laddr*}]
set_input_delay {*}$outside -max 2340 [get_ports {fill_next*}]
set_input_delay {*}$outside -min 55 [get_ports {fill_next*}]
set_input_delay {*}$outside -max 2365 [get_ports {fill_ppage*}]
set_input_delay {*}$outside -min 35 [get_ports {fill_ppage*}]
set_input_delay {*}$outside -max 2220 [get_ports {fill_valid*}]
set_input_delay {*}$outside -min 35 [get_ports {fill_valid*}]
set_input_delay {*}$outside -max 320 [get_ports {flush_req*}]
set_input_delay {*}$outside -min 55 [get_ports {flush_req*}]
set_input_delay {*}$outside -max 410 [get_ports {rst_n*}]
set_input_delay {*}$outside -min 85 [get_ports {rst_n*}]
set_input_delay {*}$outside -max 2195 [get_ports {scan_en*}]
set_input_delay {*}$outside -min 5 [get_ports {scan_en*}]
set_input_delay {*}$outside -max 2260 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_input_delay {*}$outside -max 2255 [get_ports {snoop_icidx*}]
set_input_delay {*}$outside -min 0 [get_ports {snoop_icidx*}]
set_input_delay {*}$outside -max 2300 [get_ports {snoop_paddr*}]
set_input_delay {*}$outside -min 0 [get_ports {snoop_paddr*}]
set_input_delay {*}$outside -max 2200 [get_ports {snoop_page*}]
set_input_delay {*}$outside -min 15 [get_ports {snoop_page*}]
set_input_delay {*}$outside -max 2145 [get_ports {snoop_valid*}]
set_input_delay {*}$outside -min -20 [get_ports {snoop_valid*}]

# outputs
set_output_delay {*}$outside -max 965 [get_ports {bank_flush*}]
set_output_delay {*}$outside -min 110 [get_ports {bank_flush*}]
set_output_delay {*}$outside -max 965 [get_ports {bank_inv_index*}]
set_output_delay {*}$outside -min 125 [get_ports {bank_inv_index*}]
set_output_delay {*}$outside -max 815 [get_ports {bank_inv_mask*}]
set_output_delay {*}$outside -min 110 [get_ports {bank_inv_mask*}]
set_output_delay {*}$outside -max 755 [get_ports {bank_inv_valid*}]
set_output_delay {*}$outside -min 135 [get_ports {bank_inv_valid*}]
set_output_delay {*}$outside -max 1000 [get_ports {bank_kill_paddr*}]
set_output_delay {*}$outside -min 60 [get_ports {bank_kill_paddr*}]
set_output_delay {*}$outside -max 905 [get_ports {bank_kill_page*}]
set_output_delay {*}$outside -min 105 [get_ports {bank_kill_page*}]
set_output_delay {*}$outside -max 885 [get_ports {bank_kill_valid*}]
set_output_delay {*}$outside -min 85 [get_ports {bank_kill_valid*}]
set_output_delay {*}$outside -max 635 [get_ports {bank_wr_count*}]
set_output_delay {*}$outside -min 75 [get_ports {bank_wr_count*}]
set_output_delay {*}$outside -max 760 [get_ports {bank_wr_data*}]
set_output_delay {*}$outside -min 50 [get_ports {bank_wr_data*}]
set_output_delay {*}$outside -max 645 [get_ports {bank_wr_next*}]
set_output_delay {*}$outside -min 80 [get_ports {bank_wr_next*}]
set_output_delay {*}$outside -max 660 [get_ports {bank_wr_offset*}]
set_output_delay {*}$outside -min 75 [get_ports {bank_wr_offset*}]
set_output_delay {*}$outside -max 965 [get_ports {bank_wr_ppage*}]
set_output_delay {*}$outside -min 80 [get_ports {bank_wr_ppage*}]
set_output_delay {*}$outside -max 945 [get_ports {bank_wr_set*}]
set_output_delay {*}$outside -min 80 [get_ports {bank_wr_set*}]
set_output_delay {*}$outside -max 695 [get_ports {bank_wr_tag*}]
set_output_delay {*}$outside -min 75 [get_ports {bank_wr_tag*}]
set_output_delay {*}$outside -max 780 [get_ports {bank_wr_valid*}]
set_output_delay {*}$outside -min 110 [get_ports {bank_wr_valid*}]
set_output_delay {*}$outside -max 765 [get_ports {bank_wr_way*}]
set_output_delay {*}$outside -min 90 [get_ports {bank_wr_way*}]
set_output_delay {*}$outside -max 2275 [get_ports {evict_ready*}]
set_output_delay {*}$outside -min 165 [get_ports {evict_ready*}]
set_output_delay {*}$outside -max 2300 [get_ports {fill_ready*}]
set_output_delay {*}$outside -min 165 [get_ports {fill_ready*}]
set_output_delay {*}$outside -max 2360 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 190 [get_ports {scan_out*}]
set_output_delay {*}$outside -max 2290 [get_ports {snoop_ready*}]
set_output_delay {*}$outside -min 200 [get_ports {snoop_ready*}]
set_output_delay {*}$outside -max 565 [get_ports {walk_busy*}]
set_output_delay {*}$outside -min 235 [get_ports {walk_busy*}]
