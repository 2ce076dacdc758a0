PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW_DIR := $(PROJECT_DIR)/flow/pmon_lane

export DESIGN_NAME = pmon_lane
export DESIGN_NICKNAME = pmon_lane
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(PROJECT_DIR)/rtl/pmon_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/pmon_lane/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# With the stock adder map (FAx1, HAxp5) and ABC's early pass, the runt counters' 32-bit
# increments missed FAB by 133 ps at placement. Without them ABC maps the netlist once, for delay.
# Flat synthesis keeps the module path in every flop name, which the scan scripts match on.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# ORFS needs an initial core, which floorplan.tcl replaces by the designed strip.
export CORE_UTILIZATION = 52
export FOOTPRINT_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan/scan_swap.tcl
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
# Pins are placed after the grid, so that the north pins can keep clear of the M5 straps.
export POST_PDN_TCL = $(LANE_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SETUP_SLACK_MARGIN = 0
# make hold-margin measured no loss of lane-internal hold under flat timing at the top (0.0 ps
# at all 52,904 matched endpoints, run lane-hold10), so the margin covers only the lane's own
# drop from the repair's estimate to sign-off (4.6 ps on lane-signoff).
export HOLD_SLACK_MARGIN = 10
# The lane keeps its own signals off M6 within this distance of its west and east edges, and its
# view leaves the band open there, so that the top's routes along the edge columns can land V6
# cuts beside the lane. On top-outline the top's M7 routes in those columns took tracks just
# inside the lanes' east edge and met the lanes' M6 obstruction in 19 shorts.
export LANE_EDGE_BAND = 1.0

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan/scan_stitch.tcl
export SCAN_CHAINS = clk_lane:0 clk_core:1 clk_ring:2
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# cts.tcl builds the three trees by hand. Timing repair waits for post_cts.tcl, which first
# measures the port budgets against the built tree.
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW_DIR)/post_cts.tcl
export LANE_FLOW_SDC = $(SDC_FILE)

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/global_route.tcl
