source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# FastRoute kept the lane crossings on M3 and M5, which the lanes block, and ended its first pass
# with 75,182 overflowing GCell edges, and no adjustment we tried took it below 74,700. CUGR puts
# the crossings on M7. Its trees can miss a pin where it overflows, which stops the resizer's
# estimate from the routes (RSZ-0074), so this stage runs in place of the flow's own and repairs
# nothing. The detailed router takes what CUGR left.
global_route -use_cugr -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(POST_GLOBAL_ROUTE_TCL)

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
