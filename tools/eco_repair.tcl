# Repair of the routed database for flow/eco.tcl, in laypnr's own command; setup aims at
# $setup_margin, which flow/eco.tcl sets from ECO_SETUP_TARGET
# Each round mends slew, setup and hold on the extracted wires, routes the nets it changed, extracts
# them again and is undone if it leaves timing worse. Hold is aimed at a small margin only: at
# 0.05 ns, 400 hold buffers in an earlier round came back with detours through the crowded gaps
# that cost setup.
repair_routed_timing -rounds 4 -setup_margin $setup_margin -hold_margin 0.02 \
  -extract_args [list -ext_model_file $extraction_rules(slow)] \
  -route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_report]
