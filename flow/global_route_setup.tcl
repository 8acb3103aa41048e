# Routing resources for global routing
source $::env(FLOW_DIR)/tie_padding.tcl

# met1 and met2 keep room for the cells' pins and the rails. met3 and met4 carry no pin access, and
# the stacked vias through met3 take 7% of it where pins are densest (flow/wire_demand.py, fp-a-1),
# so they keep only what that share, rounded up, asks.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05
