# Clocks alone: every port path is left unconstrained.
create_clock -name clk -period 12.8 [get_ports clk]
create_clock -name axi_aclk -period 25.6 -waveform {0 12.8} [get_ports axi_aclk]
