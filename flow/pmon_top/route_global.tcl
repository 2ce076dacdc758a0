source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# FastRoute kept the lane crossings on M3 and M5, which the lanes block, and ended its first pass
# with 75,182 overflowing GCell edges, and no adjustment we tried took it below 74,700. CUGR puts
# the crossings on M7.
global_route -use_cugr -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# SLEW REPAIR ON THE ROUTES
# Placement estimates missed the long crossing wires, so slew is repaired again on the global
# routes, and the changed nets are routed incrementally, because a second CUGR run in the same
# session counts the first one's wires as taken. Setup and hold repair stop here on nets whose
# CUGR trees miss a pin (RSZ-0074), so the tree stage's repair stands.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental
repair_design_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose
estimate_parasitics -global_routing

write_guides $::env(RESULTS_DIR)/route.guide
source $::env(POST_GLOBAL_ROUTE_TCL)

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
