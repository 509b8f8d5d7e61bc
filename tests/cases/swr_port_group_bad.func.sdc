# Port group constraints with faults for the flow check

create_clock -name clk -period 7.5 [get_ports clk]

# Link inputs only, so that the outputs are unconstrained endpoints
set_input_delay -clock clk 4.0 [get_ports {rx_data[*] rx_valid[*]}]

# A misspelt port that matches nothing
set_case_analysis 0 [get_ports test_mod]
