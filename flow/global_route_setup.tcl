# Routing resources for global routing
source $::env(FLOW_DIR)/tie_padding.tcl

# Less of met1 and met2, which the cells' pins and the rails crowd, and met3 and met4 nearly whole
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
