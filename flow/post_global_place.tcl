# The unit regions have done their work. Spares, repair buffers and clock cells join no group, and
# detailed placement would push them out of every region, so the regions go before any of them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Spare pool first, so that the scan stitch takes in the spare flops
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/reset_sync_place.tcl
# With the balanced clock tree the reset release gets a tree of its own (fp-f-3)
if {$::env(CLOCK_STRUCTURE) eq "balanced"} {
  source $::env(FLOW_DIR)/reset_tree.tcl
}
