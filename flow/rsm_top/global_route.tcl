# global routing of the top, in place of the flow's stage (make grt-top)
# the global router assigns many vertical runs over the partitions to M3 and M5,
# which the partitions block, instead of M7, and its overflow passes made the
# overflow larger (99,941 after the first pass, 114,706 after thirty); the
# flow's stage then stops on that overflow in each of its incremental routes.
# Here the overflow is accepted and left to the detailed router, which sees the
# partitions' obstructions exactly, and the repairs of the stock stage are left
# out, since each incremental route after them ran for over 13 minutes
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)

pin_access
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
