# Small case of a path across a partition edge that misses setup

# Clock too fast for six buffers behind the edge
create_clock -name clk -period 1.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_output_delay 0.0 -clock clk [get_ports q]
