# Electrical repair of a measure.sh netlist (UNIT_DIR/netlist.v): the unit
# placement of scripts/fec_timing/place.tcl (square core at 55%, global
# placement at density 0.65 unless DENSITY is given, wires on met2), then
# repair_design only, no timing repair. Reports with placement parasitics and
# writes the repaired netlist, which sta.tcl times again with no wires.
set dir $::env(UNIT_DIR)
set_thread_count 2
set pdk $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $pdk/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/lef/sky130_fd_sc_hd.lef
read_liberty $pdk/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $dir/netlist.v
link_design upstream_front
source [file join [file dirname [info script]] constraints.tcl]
set_max_transition 1.0 [current_design]

initialize_floorplan -utilization 55 -aspect_ratio 1 -core_space 5 -site unithd
make_tracks
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__probe*}]
place_pins -hor_layers met3 -ver_layers met2
# DENSITY varies the placement to show the spread of the result.
set density 0.65
if {[info exists ::env(DENSITY)]} {
  set density $::env(DENSITY)
}
global_placement -skip_io -density $density
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
set stage placed
source [file join [file dirname [info script]] report.tcl]
write_verilog $dir/repaired.v
