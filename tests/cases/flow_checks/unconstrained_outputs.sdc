# Clocks and inputs only, so every output is an unconstrained endpoint
create_clock -name clk -period 889 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_input_delay -clock clk 0 [all_inputs]
