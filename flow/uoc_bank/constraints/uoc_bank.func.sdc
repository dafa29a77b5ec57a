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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# BUDGETS
set outside [at_mean_arrival clk]

# lookup from the top's P registers and steering
set_input_delay {*}$outside -max 600 [get_ports {req_valid req_set* req_tag* req_offset* req_ppage*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_set* req_tag* req_offset* req_ppage*}]

# result to the top's crossbar and X registers
set_output_delay {*}$outside -max 600 [get_ports {res_valid res_hit res_forced res_count* res_next* res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_hit res_forced res_count* res_next* res_data*}]

# write port from the fill partition
set_input_delay {*}$outside -max 550 [get_ports {wr_valid wr_set* wr_way* wr_tag* wr_offset* wr_count* wr_next* wr_ppage* wr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {wr_valid wr_set* wr_way* wr_tag* wr_offset* wr_count* wr_next* wr_ppage* wr_data*}]
set_output_delay {*}$outside -max 700 [get_ports wr_ready]
set_output_delay {*}$outside -min 0 [get_ports wr_ready]

# kill, flush, invalidate and walk from the fill partition
set_input_delay {*}$outside -max 500 [get_ports {kill_valid kill_page kill_paddr* flush inv_valid inv_index* inv_mask*}]
set_input_delay {*}$outside -min 0 [get_ports {kill_valid kill_page kill_paddr* flush inv_valid inv_index* inv_mask*}]
set_output_delay {*}$outside -max 700 [get_ports walk_done]
set_output_delay {*}$outside -min 0 [get_ports walk_done]

# reset from the top's distribution tree
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 250 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
