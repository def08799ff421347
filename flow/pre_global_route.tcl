source $::env(MPCP_ROOT)/flow/padding.tcl

# ROUTING RESOURCES
# met1 and met2 carry the cells' pins and the rails' neighbours, so global
# routing leaves them more room than the flow's flat 0.2, which keeps the
# detailed router's work on those layers short. Set here, not at the
# floorplan, because the placer reads them too and would inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15
