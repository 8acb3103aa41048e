# Spare pool first, so that the scan stitch takes in the spare flops
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/reset_sync_place.tcl
