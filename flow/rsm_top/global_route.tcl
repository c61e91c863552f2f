# global routing of the top, in place of the flow's stage (make grt-top)
# The stock router counts the partitions' blocked layers in its planar
# capacity, so runs over the partitions landed on M3 and M5 (about 100,000 of
# overflow, 42 mm of M5 guides inside the partitions). The three-dimensional
# router keeps them on M7. Its remaining overflow is accepted and left to the
# detailed router, and the stock stage's repairs are left out, since each
# incremental route after them ran for over 13 minutes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)

pin_access
global_route -use_cugr -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
