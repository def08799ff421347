# The unit constraints of scripts/fec_timing/place.tcl: 12.8 ns ideal clock,
# 0.4 ns setup uncertainty, 5% derates, the block's input delays.
create_clock -name clk -period 12.8 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0.81 -clock clk [get_ports {rst_n local_time[*] correct_enable}]
set_input_delay 5.8 -clock clk [get_ports {brx_data[*] brx_valid}]
set_output_delay 0.44 -clock clk [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]
