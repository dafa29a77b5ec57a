source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# The flow leaves scan_en free, so that its tree is buffered and shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional mode: scan shift off.
  set_case_analysis 0 [get_ports scan_en]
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
set outside [at_mean_arrival clk]

# fill port from the east strip
set_input_delay {*}$outside -max 820 [get_ports {fill_valid fill_laddr* fill_ppage* fill_icidx* fill_count* fill_next* fill_data*}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_laddr* fill_ppage* fill_icidx* fill_count* fill_next* fill_data*}]
set_output_delay {*}$outside -max 820 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# snoops and evictions from the north pins
set_input_delay {*}$outside -max 860 [get_ports {snoop_valid snoop_page snoop_paddr* snoop_icidx* evict_valid evict_paddr* evict_icidx*}]
set_input_delay {*}$outside -min 0 [get_ports {snoop_valid snoop_page snoop_paddr* snoop_icidx* evict_valid evict_paddr* evict_icidx*}]
set_output_delay {*}$outside -max 860 [get_ports {snoop_ready evict_ready}]
set_output_delay {*}$outside -min 0 [get_ports {snoop_ready evict_ready}]

# write bus to the bank queues
set_output_delay {*}$outside -max 780 [get_ports {bank_wr_valid* bank_wr_set* bank_wr_way* bank_wr_tag* bank_wr_offset* bank_wr_count* bank_wr_next* bank_wr_ppage* bank_wr_data*}]
set_output_delay {*}$outside -min 0 [get_ports {bank_wr_valid* bank_wr_set* bank_wr_way* bank_wr_tag* bank_wr_offset* bank_wr_count* bank_wr_next* bank_wr_ppage* bank_wr_data*}]
set_input_delay {*}$outside -max 630 [get_ports bank_wr_ready*]
set_input_delay {*}$outside -min 0 [get_ports bank_wr_ready*]

# kill, flush, invalidate and walk to and from the banks
set_output_delay {*}$outside -max 830 [get_ports {bank_kill_valid* bank_kill_page bank_kill_paddr* bank_flush bank_inv_valid* bank_inv_index* bank_inv_mask*}]
set_output_delay {*}$outside -min 0 [get_ports {bank_kill_valid* bank_kill_page bank_kill_paddr* bank_flush bank_inv_valid* bank_inv_index* bank_inv_mask*}]
set_input_delay {*}$outside -max 630 [get_ports bank_walk_done*]
set_input_delay {*}$outside -min 0 [get_ports bank_walk_done*]

# control and status registers in the north spine
set_input_delay {*}$outside -max 600 [get_ports flush_req]
set_input_delay {*}$outside -min 0 [get_ports flush_req]
set_output_delay {*}$outside -max 600 [get_ports walk_busy]
set_output_delay {*}$outside -min 0 [get_ports walk_busy]

# reset from the top's distribution tree
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 250 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
