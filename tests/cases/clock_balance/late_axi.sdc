# The axi_aclk tree arrives 300 ps later than it was built.
set_clock_latency -source 0.3 [get_clocks axi_aclk]
