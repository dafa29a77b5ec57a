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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# BUDGETS
# Written by scripts/write_budgets.py from the routed top's outside times; change them there.
set outside [at_mean_arrival clk]

# inputs
set_input_delay {*}$outside -max 500 [get_ports {flush*}]
set_input_delay {*}$outside -min 80 [get_ports {flush*}]
set_input_delay {*}$outside -max 615 [get_ports {inv_index*}]
set_input_delay {*}$outside -min 90 [get_ports {inv_index*}]
set_input_delay {*}$outside -max 575 [get_ports {inv_mask*}]
set_input_delay {*}$outside -min 105 [get_ports {inv_mask*}]
set_input_delay {*}$outside -max 435 [get_ports {inv_valid*}]
set_input_delay {*}$outside -min 85 [get_ports {inv_valid*}]
set_input_delay {*}$outside -max 590 [get_ports {kill_paddr*}]
set_input_delay {*}$outside -min 70 [get_ports {kill_paddr*}]
set_input_delay {*}$outside -max 620 [get_ports {kill_page*}]
set_input_delay {*}$outside -min 110 [get_ports {kill_page*}]
set_input_delay {*}$outside -max 460 [get_ports {kill_valid*}]
set_input_delay {*}$outside -min 105 [get_ports {kill_valid*}]
set_input_delay {*}$outside -max 735 [get_ports {req_offset*}]
set_input_delay {*}$outside -min 10 [get_ports {req_offset*}]
set_input_delay {*}$outside -max 700 [get_ports {req_ppage*}]
set_input_delay {*}$outside -min -10 [get_ports {req_ppage*}]
set_input_delay {*}$outside -max 710 [get_ports {req_set*}]
set_input_delay {*}$outside -min -5 [get_ports {req_set*}]
set_input_delay {*}$outside -max 735 [get_ports {req_tag*}]
set_input_delay {*}$outside -min -5 [get_ports {req_tag*}]
set_input_delay {*}$outside -max 610 [get_ports {req_valid*}]
set_input_delay {*}$outside -min 10 [get_ports {req_valid*}]
set_input_delay {*}$outside -max 480 [get_ports {rst_n*}]
set_input_delay {*}$outside -min 10 [get_ports {rst_n*}]
set_input_delay {*}$outside -max 2265 [get_ports {scan_en*}]
set_input_delay {*}$outside -min -5 [get_ports {scan_en*}]
set_input_delay {*}$outside -max 2340 [get_ports {scan_in*}]
set_input_delay {*}$outside -min -10 [get_ports {scan_in*}]
set_input_delay {*}$outside -max 680 [get_ports {wr_count*}]
set_input_delay {*}$outside -min 95 [get_ports {wr_count*}]
set_input_delay {*}$outside -max 770 [get_ports {wr_data*}]
set_input_delay {*}$outside -min 55 [get_ports {wr_data*}]
set_input_delay {*}$outside -max 705 [get_ports {wr_next*}]
set_input_delay {*}$outside -min 95 [get_ports {wr_next*}]
set_input_delay {*}$outside -max 665 [get_ports {wr_offset*}]
set_input_delay {*}$outside -min 85 [get_ports {wr_offset*}]
set_input_delay {*}$outside -max 685 [get_ports {wr_ppage*}]
set_input_delay {*}$outside -min 85 [get_ports {wr_ppage*}]
set_input_delay {*}$outside -max 740 [get_ports {wr_set*}]
set_input_delay {*}$outside -min 85 [get_ports {wr_set*}]
set_input_delay {*}$outside -max 710 [get_ports {wr_tag*}]
set_input_delay {*}$outside -min 80 [get_ports {wr_tag*}]
set_input_delay {*}$outside -max 595 [get_ports {wr_valid*}]
set_input_delay {*}$outside -min 180 [get_ports {wr_valid*}]
set_input_delay {*}$outside -max 665 [get_ports {wr_way*}]
set_input_delay {*}$outside -min 110 [get_ports {wr_way*}]

# outputs
set_output_delay {*}$outside -max 255 [get_ports {res_count*}]
set_output_delay {*}$outside -min 35 [get_ports {res_count*}]
set_output_delay {*}$outside -max 385 [get_ports {res_data*}]
set_output_delay {*}$outside -min 20 [get_ports {res_data*}]
set_output_delay {*}$outside -max 755 [get_ports {res_forced*}]
set_output_delay {*}$outside -min 85 [get_ports {res_forced*}]
set_output_delay {*}$outside -max 735 [get_ports {res_hit*}]
set_output_delay {*}$outside -min 80 [get_ports {res_hit*}]
set_output_delay {*}$outside -max 255 [get_ports {res_next*}]
set_output_delay {*}$outside -min 20 [get_ports {res_next*}]
set_output_delay {*}$outside -max 670 [get_ports {res_valid*}]
set_output_delay {*}$outside -min 85 [get_ports {res_valid*}]
set_output_delay {*}$outside -max 2380 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 105 [get_ports {scan_out*}]
set_output_delay {*}$outside -max 570 [get_ports {walk_done*}]
set_output_delay {*}$outside -min 55 [get_ports {walk_done*}]
set_output_delay {*}$outside -max 740 [get_ports {wr_ready*}]
set_output_delay {*}$outside -min 75 [get_ports {wr_ready*}]
