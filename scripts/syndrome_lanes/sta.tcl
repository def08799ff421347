# OpenSTA with no wires on a netlist of measure.sh (NETLIST), STAGE names the figures.
read_liberty $::env(LIBERTY)
read_verilog $::env(NETLIST)
link_design upstream_front
set stage $::env(STAGE)
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] report.tcl]
