set dir $::env(UNIT_DIR)
set_thread_count 2
set pdk $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $pdk/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/lef/sky130_fd_sc_hd.lef
read_liberty $pdk/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $dir/netlist.v
link_design upstream_front

# CONSTRAINTS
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
set_max_transition 1.0 [current_design]

# FLOORPLAN
initialize_floorplan -utilization 55 -aspect_ratio 1 -core_space 5 -site unithd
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
estimate_parasitics -placement

# UNIT ENDPOINTS
# The data pins of each unit's flops, by instance name.
set groups {
  aligner {^u_aligner/}
  syndrome {^u_fec/syndrome/}
  chien {^u_fec/chien/}
  root_queue {^u_fec/root_queue/}
  evaluators {^u_fec/g_unit}
  fec_control {^u_fec/[^/]+$}
  solver_stub {^u_fec/solver/}
  buffer_stub {^u_fec/buffer/}
}
foreach {name pattern} $groups {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[regexp $pattern [get_full_name [get_cells -of_objects $pin]]]} { lappend pins $pin }
  }
  if {[llength $pins] == 0} {
    puts "ERROR: no endpoints in unit $name"
    exit 1
  }
  set ::unit_pins($name) $pins
  set clocks {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp $pattern [get_full_name [get_cells -of_objects $pin]]]} { lappend clocks $pin }
  }
  set ::unit_clocks($name) $clocks
}

proc report_units {stage} {
  foreach name [lsort [array names ::unit_pins]] {
    set path [find_timing_paths -path_delay max -to $::unit_pins($name) -group_path_count 1]
    if {$path == ""} { puts "UNIT $stage $name unconstrained"; continue }
    puts [format "UNIT %-8s %-12s slack %7.3f  %s -> %s" $stage $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# REPAIR
# Electrical repair only. The slack after it is the unit's figure.
report_units placed
repair_design
estimate_parasitics -placement
report_units repaired

# The worst path into each unit from the flops of each unit, so that a path
# behind the worst one can be followed from version to version.
foreach name [lsort [array names ::unit_pins]] {
  foreach source [lsort [array names ::unit_clocks]] {
    set path [find_timing_paths -path_delay max -from $::unit_clocks($source) -to $::unit_pins($name) -group_path_count 1]
    if {$path == ""} continue
    puts [format "FROM repaired %-12s from %-12s slack %7.3f" $name $source [get_property $path slack]]
  }
}

# REPORTS
foreach name [lsort [array names ::unit_pins]] {
  puts "=== PATH $name"
  report_checks -path_delay max -to $::unit_pins($name) -format full -digits 3 -fields {fanout cap slew}
}
puts "INSTANCES [llength [get_cells *]]"
