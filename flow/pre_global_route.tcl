source $::env(MPCP_ROOT)/flow/padding.tcl

# ROUTING RESOURCES
# met1 and met2 carry the cells' pins, so global routing leaves them some
# room for the detailed router's pin access. With 0.45 and 0.35 there the
# solver's wiring overflowed by up to twice the capacity (first routing run),
# so the upper layers give the router all they have. Set here, not at the
# floorplan, because the placer reads them too and would inflate the cells.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_global_routing_layer_adjustment met5 0.05

# CLOCK NETS
# The tree's nets carry a double-spacing rule. Over the congested solver,
# global routing gave it up net by net, with three more iterations each time,
# so it is taken off the clock nets before routing.
set ndr_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_count
  }
}
puts "mpcp: non-default rule taken off $ndr_count nets"
