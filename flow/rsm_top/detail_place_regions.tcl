# the groups are legalised into their regions here, and the regions are then removed:
# check_placement stops with a vector range error on any region in this outline, whose
# rows are cut around the partitions, and the stock detailed placement that follows
# only checks and keeps the legal cells
source [file join [file dirname [info script]] plan.tcl]

detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)

foreach group [$::plan_block getGroups] {
  utl::info FLW 950 "[$group getName]: [llength [$group getInsts]] cells legalised in their region"
  odb::dbGroup_destroy $group
}
foreach region [$::plan_block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]
