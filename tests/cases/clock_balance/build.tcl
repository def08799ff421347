set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_liberty $kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_verilog $::env(NETLIST)
link_design two_clocks
read_sdc [file dirname [info script]]/two_clocks.sdc

# FLOORPLAN AND PLACEMENT
initialize_floorplan -utilization 20 -aspect_ratio 1 -core_space 10 -site unithd
make_tracks
place_pins -hor_layers met3 -ver_layers met2
global_placement -density 0.5
detailed_placement
write_db $::env(PLACED_ODB)

# CLOCK TREES
# Small buffers and a low sink limit give a tree of several levels even
# for these few registers.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_4 -buf_list {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4} -sink_clustering_enable -sink_clustering_size 8
detailed_placement
write_db $::env(ODB)
