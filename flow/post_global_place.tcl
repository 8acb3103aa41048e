# Unit regions end with global placement, so that repair and clock buffers, which join no region,
# stand beside the cells that they drive
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Spare pool first, so that the scan stitch takes in the spare flops
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
