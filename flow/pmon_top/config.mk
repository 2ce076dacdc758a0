PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/pmon_top

export DESIGN_NAME = pmon_top
export DESIGN_NICKNAME = pmon_top
export PLATFORM = asap7

# SOURCES
# No lane RTL is read. The lane's Liberty cell stands in for it, so synthesis keeps it a black box.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/pmon_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/pmon_top/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# HARDENED LANE AND SRAMS
# LANE_VIEWS comes from top.mk. The fakeregfile Liberty is typical only and serves both corners,
# with the SDC's 10% derate on those cells.
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LEFS = $(LANE_VIEWS)/pmon_lane.lef $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(LANE_VIEWS)/pmon_lane_slow.lib $(SRAM_LIBS)
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# SYNTHESIS
# As in the lane: no adder map and one ABC pass for delay. DONT_USE_CELLS, with DFFHQx4 barred,
# comes from top.mk on make's command line, because the platform overwrites a value set here.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/pmon_lane_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/pmon_lane_fast.lib $(SRAM_LIBS)

# FLOORPLAN
# ORFS needs an initial core, which floorplan.tcl replaces by the die built from the strips.
# floorplan.tcl cuts the rows around the SRAMs itself, so the tap cell step needs no halo.
export CORE_UTILIZATION = 40
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
# Every macro is fixed by floorplan.tcl. The macro placer still checks the fixed ones with its
# halo, and the platform's 10 um leaves the lanes wider than the core (MPL-0006).
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/clock_muxes.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/clock_mux_release.tcl
export SCAN_CHAINS = clk_core:24 clk_ring:25
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# cts.tcl builds the trunks and leaves only the top's own registers to the tree builder, and
# post_cts.tcl balances every branch, reads the SDC again and repairs. ORFS unsets SDC_FILE by
# then, so the path travels as TOP_FLOW_SDC.
export TOP_FLOW_SDC ?= $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl

# The first detailed route only feeds the ECO's extraction, so it stops after a few passes.
export DETAILED_ROUTE_END_ITERATION = 6

# ECO
# eco.tcl repairs the first route's database on its own extraction, and eco_route.tcl routes it
# again in full. The margins cover the change of the routes from one pass to the next: on
# top-outline, clk_ring leaf nets grew by up to 34 um and 80 hold endpoints missed by up to
# 40.9 ps after a round repaired with 10 ps.
export ECO_HOLD_MARGIN = 15
export ECO_SLEW_MARGIN = 10
export ECO_ROUTE_ITERATIONS = 64
