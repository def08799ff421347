set_thread_count 2
set pdk $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $pdk/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/lef/sky130_fd_sc_hd.lef
read_liberty $pdk/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog netlist.v
link_design fec_solver

# CONSTRAINTS
create_clock -name clk -period 12.8 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_output_delay 0 -clock clk [all_outputs]

# FLOORPLAN
initialize_floorplan -utilization 60 -aspect_ratio 1 -core_space 5 -site unithd
make_tracks
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__probe*}]
place_pins -hor_layers met3 -ver_layers met2

# PLACEMENT
# DENSITY varies the placement to show the spread of the result.
set density 0.65
if {[info exists ::env(DENSITY)]} {
  set density $::env(DENSITY)
}
global_placement -skip_io -density $density
place_pins -hor_layers met3 -ver_layers met2
global_placement -incremental -skip_io -density $density
estimate_parasitics -placement

# LOOP ENDPOINTS
# Every array, gamma and k register, found by the net its output drives.
# The initializer state and the sequencing registers are left out.
set loop_pins {}
foreach register [all_registers -edge_triggered] {
  set q_net [string map {\\ ""} [get_full_name [get_nets -of_objects [get_pins -of_objects $register -filter "direction == output"]]]]
  if {[regexp {^(initializer|init_|step|ready|done|locator_degree)} $q_net]} {
    continue
  }
  lappend loop_pins [get_pins -of_objects $register -filter "lib_pin_name == D"]
}
puts "LOOP_ENDPOINTS [llength $loop_pins]"
if {[llength $loop_pins] < 49 * 16 + 8} {
  puts "ERROR: too few loop endpoints"
  exit 1
}

proc report_loop {stage} {
  global loop_pins
  set path [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $loop_pins -group_path_count 1]
  puts "LOOP_SLACK $stage [format %.3f [get_property $path slack]]"
  set path [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 1]
  puts "REG2REG_SLACK $stage [format %.3f [get_property $path slack]]"
}

report_loop after_global_placement
repair_design
estimate_parasitics -placement
report_loop after_repair_design
repair_timing -setup -setup_margin 0
estimate_parasitics -placement
report_loop after_repair_timing

# repair_timing stops once the worst slack reaches zero, which hides the
# difference between versions. A second pass with 1.5 ns of margin shows how
# much slack repair can reach.
repair_timing -setup -setup_margin 1.5
estimate_parasitics -placement
report_loop after_repair_timing_margin

# REPORTS
report_checks -path_delay max -from [all_registers -clock_pins] -to $loop_pins -format full -digits 3 -fields {fanout cap slew}
report_design_area
puts "INSTANCES [llength [get_cells *]]"
