source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/port_buffers.tcl

# Regions only guide the global placer. The detailed placer would treat them
# as fences and fail to move repair buffers out of them, and the cells stay
# near where the global placer put them anyway.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# port buffers added by global placement
global_connect
