# Views of a partition carry no driving cell, uncertainty or port delay, which the level that uses them adds
# itself. A driving cell on clk would be counted into every arc. write_views.tcl sets the slews and loads at
# the pins. These derates reach the views' setup and hold only, because the top derates the clock-to-output
# arcs as cell delays.
create_clock -name clk -period 1250 [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
