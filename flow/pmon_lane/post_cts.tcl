# TIMING WITH THE TREE
# The flow SDC measures the port budgets from the registers' mean clock arrival, which exists
# only once the tree is built. The stage has already dropped SDC_FILE, so the path comes in
# LANE_FLOW_SDC.
set ::clock_tree_built 1

# The estimate leaves clock nets without wires while the clocks are ideal, so they are
# propagated first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(LANE_FLOW_SDC)

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
