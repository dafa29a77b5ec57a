# Views of a partition are written without port delays, driving cells or uncertainty, which the level that
# uses them adds itself.
create_clock -name clk -period 1250 [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
