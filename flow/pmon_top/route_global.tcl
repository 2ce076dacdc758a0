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

# NO REPAIR ON THE ROUTES
# The tree stage's repair stands. Setup and hold repair on CUGR's routes stop on nets whose trees
# miss a pin (RSZ-0074), and after a slew repair the incremental reroute of the changed nets left
# clk_core paths 270 ps short, where CUGR's own routes failed only scan paths.

source [file join [file dirname [info script]] trunk_guides.tcl]
source [file join [file dirname [info script]] crossing_guides.tcl]
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(POST_GLOBAL_ROUTE_TCL)

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
