# A constraint on a port that the block does not have.
create_clock -name clk -period 12.8 [get_ports clk]
set_input_delay -clock clk -max 5.8 [get_ports {brx_data[*] brx_ready}]
