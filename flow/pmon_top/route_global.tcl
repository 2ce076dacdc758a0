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

# REPAIR ON THE ROUTES
# Placement estimates missed the long crossing wires, so slew, clock balance, setup and hold are
# repaired again on the global routes. A second CUGR run in the same session counts the first
# one's wires as taken, so changed nets are routed incrementally.
proc reroute {} {
  detailed_placement
  global_route -end_incremental -verbose
  estimate_parasitics -global_routing
  global_route -start_incremental
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental
repair_design_helper
reroute

# Early branches are padded again to the latest unpadded one as the routes give it. A padded
# branch that came out late stays so, because no pad is taken off.
source [file join [file dirname [info script]] clock_balance.tcl]
proc refresh_parasitics {} {
  reroute
}
foreach clock {clk_core clk_sonet clk_ring} {
  balance_clock $clock
}

repair_timing_helper -setup -max_buffer_percent 40
reroute

repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose
estimate_parasitics -global_routing

write_guides $::env(RESULTS_DIR)/route.guide
source $::env(POST_GLOBAL_ROUTE_TCL)

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
