TOP_CONFIG := $(CURDIR)/flow/pmon_top/config.mk
TOP_WORK := $(abspath $(BUILD))/pmon_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/pmon_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_SDC ?= constraints/pmon_top/flow.sdc

# LANE VIEWS
# The views follow the lane's latest database, placed until the lane is routed.
LANE_VIEWS := $(LANE_WORK)/views
LANE_DB = $(firstword $(wildcard $(addprefix $(LANE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb)))
LANE_VIEW_FILES := $(LANE_VIEWS)/pmon_lane.lef $(LANE_VIEWS)/pmon_lane_slow.lib \
  $(LANE_VIEWS)/pmon_lane_typical.lib $(LANE_VIEWS)/pmon_lane_fast.lib \
  $(LANE_VIEWS)/pmon_lane_slow.latency $(LANE_VIEWS)/pmon_lane_fast.latency
LANE_GDS := $(LANE_RESULTS)/6_final.gds

LANE_ABSTRACT = env -u MAKEFLAGS -u MFLAGS LANE_DB=$(LANE_DB) LANE_VIEWS=$(LANE_VIEWS) \
  LANE_ABSTRACT_SDC=$(LANE_VIEWS)/abstract.sdc \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_VIEWS)/work \
  NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/lane_abstract.tcl

TOP_ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
  LANE_VIEWS=$(LANE_VIEWS) LANE_GDS=$(LANE_GDS) SDC_FILE=$(abspath $(TOP_SDC)) TOP_FLOW_SDC=$(abspath $(TOP_SDC))

# STAGE INPUTS
TOP_SOURCES := rtl/pmon_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
ABSTRACT_INPUTS = flow/pmon_top/lane_abstract.tcl flow/pmon_top/view_limits.tcl constraints/pmon_lane/flow.sdc $(LANE_DB)
TOP_SYNTH_INPUTS := $(TOP_SOURCES) $(TOP_SDC) flow/pmon_top/config.mk
TOP_FLOORPLAN_INPUTS := flow/pmon_top/config.mk flow/pmon_top/floorplan.tcl flow/pmon_top/clock_muxes.tcl \
  flow/pmon_top/pdn.tcl flow/pmon_top/edge_rows.tcl flow/pmon_top/pins.tcl flow/scan/scan_swap.tcl
TOP_PLACE_INPUTS := flow/pmon_top/config.mk flow/scan/scan_stitch.tcl flow/pmon_top/clock_mux_release.tcl
TOP_CTS_INPUTS := flow/pmon_top/config.mk flow/pmon_top/cts.tcl flow/pmon_top/post_cts.tcl \
  flow/pmon_top/clock_balance.tcl
TOP_ROUTE_INPUTS := flow/pmon_top/config.mk flow/pmon_top/route_global.tcl flow/pmon_top/global_route.tcl \
  flow/pmon_top/trunk_guides.tcl flow/pmon_top/crossing_guides.tcl \
  flow/pmon_top/post_global_route.tcl
TOP_FINAL_INPUTS := flow/pmon_top/config.mk flow/pmon_top/net_names.tcl $(LANE_GDS)

# As for the lane, a stage runs again only when the content of its inputs, of the stage before it
# or of the settings changes.
# $(1) stage, $(2) input files, $(3) stamp of the stage before, $(4) file that it writes, $(5) command
define run_top_stage
	@mkdir -p $(TOP_STAMPS)
	@hash=$$( { cat $(2) $(3); echo '$(DONT_USE) $(FLOW_HOME)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1) && $(5) && echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

.PHONY: abstract-lane synth-top floorplan-top place-top cts-top route-top eco-top eco2-top eco3-top vt-top final-top signoff-top clocks-top \
  regions-top picture-top clean-top

abstract-lane:
	@test -n "$(LANE_DB)" || { echo "abstract-lane: no lane database in $(LANE_RESULTS)"; exit 1; }
	@mkdir -p $(LANE_VIEWS)
	$(call run_top_stage,abstract,$(ABSTRACT_INPUTS),,$(LANE_VIEWS)/pmon_lane_fast.lib,\
	  grep -v '^set_driving_cell' constraints/pmon_lane/flow.sdc > $(LANE_VIEWS)/abstract.sdc && \
	  $(LANE_ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow LANE_LEF=$(LANE_VIEWS)/pmon_lane.lef && \
	  $(LANE_ABSTRACT) CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' RUN_LOG_NAME_STEM=abstract_typical && \
	  $(LANE_ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast && \
	  ls $(LANE_VIEW_FILES) > /dev/null)

synth-top: abstract-lane
	$(call run_top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_STAMPS)/abstract,$(TOP_RESULTS)/1_synth.odb,\
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan-top: synth-top
	$(call run_top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_STAMPS)/synth,$(TOP_RESULTS)/2_floorplan.odb,\
	  $(TOP_ORFS) do-floorplan)

place-top: floorplan-top
	$(call run_top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_STAMPS)/floorplan,$(TOP_RESULTS)/3_place.odb,\
	  $(TOP_ORFS) do-place)

cts-top: place-top
	$(call run_top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_STAMPS)/place,$(TOP_RESULTS)/4_cts.odb,\
	  $(TOP_ORFS) do-cts)

# Global routing runs in route_global.tcl in place of the flow's own step. The first detailed
# route stops early: it serves the ECO's extraction, and the ECO routes the design again.
route-top: cts-top
	$(call run_top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_STAMPS)/cts,$(TOP_RESULTS)/5_2_route.odb,\
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/route_global.tcl RUN_LOG_NAME_STEM=5_1_grt && \
	  $(TOP_ORFS) do-5_2_route do-5_route.sdc)

# The ECO repairs the first route's database in eco.tcl and routes it again in eco_route.tcl. A
# full second round on its result moved 5,897 um of cells in legalization, and its route did not
# converge (6,671 violations after 7 passes), so the second round below repairs slew alone.
TOP_ECO_INPUTS := flow/pmon_top/config.mk flow/pmon_top/eco.tcl flow/pmon_top/eco_route.tcl \
  flow/pmon_top/global_route.tcl flow/pmon_top/clock_balance.tcl flow/pmon_top/held_nets.tcl \
  flow/pmon_top/crossing_guides.tcl
eco-top: route-top
	$(call run_top_stage,eco,$(TOP_ECO_INPUTS),$(TOP_STAMPS)/route,$(TOP_RESULTS)/5_4_eco_1.odb,\
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_1 \
	    ECO_ROUND=1 ECO_INPUT=5_2_route.odb && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_1_route \
	    ECO_ROUND=1)

# A net that the first round frees can still take a long new route (top-split: the test_mode input
# net lost its guides to an in-place VT swap of one load and went from 45 to 226 um of M6, and its
# slew from 203 to 633 ps). In-place VT swaps now leave a net held, and a second round mends slew
# and capacitance on the first round's route and routes again with every other net held. If it
# finds nothing to mend on a route without violations, it takes over the first round's database.
eco2-top: eco-top
	$(call run_top_stage,eco2,$(TOP_ECO_INPUTS),$(TOP_STAMPS)/eco,$(TOP_RESULTS)/5_4_eco_2.odb,\
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_2 \
	    ECO_ROUND=2 ECO_INPUT=5_4_eco_1.odb && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_2_route \
	    ECO_ROUND=2)

# A third round of the same kind frees the nets that the second round's router names in a
# violation and routes again (top-ring ended round 2 with one M6 short at lane 5's west edge).
# It keeps the second round's database when that route is clean and has no slew or capacitance
# violation, a choice made before any repair. It is the last round, so a routing violation that
# its own route leaves is named in a warning, for sign-off's routing check to fail on.
eco3-top: eco2-top
	$(call run_top_stage,eco3,$(TOP_ECO_INPUTS),$(TOP_STAMPS)/eco2,$(TOP_RESULTS)/5_4_eco_3.odb,\
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_3 \
	    ECO_ROUND=3 ECO_INPUT=5_4_eco_2.odb && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_3_route \
	    ECO_ROUND=3 ECO_LAST=1)

# The full route of the ECO moves the clock arrivals again, so the last hold and slew misses are
# mended by threshold-voltage swaps on the routed database, which change no wire (eco_vt.tcl).
# Each round is a session of its own, and the third only reports and mends what the second left.
# Two rounds ahead of them slow the leaf buffers of the top's earliest clk_core registers by one
# threshold-voltage step each (eco_clock_vt.tcl), since routing spreads the top's tree from about
# 38 ps to 81 ps.
TOP_VT_INPUTS := flow/pmon_top/config.mk flow/pmon_top/eco_vt.tcl flow/pmon_top/eco_clock_vt.tcl \
  flow/pmon_top/clock_balance.tcl
TOP_VT = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/eco_vt.tcl VT_SPEF=$(TOP_RESULTS)/5_4_eco_3_after.spef
TOP_CLOCK_VT = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/eco_clock_vt.tcl \
  VT_SPEF=$(TOP_RESULTS)/5_4_eco_3_after.spef
vt-top: eco3-top
	$(call run_top_stage,vt,$(TOP_VT_INPUTS),$(TOP_STAMPS)/eco3,$(TOP_RESULTS)/5_5_vt_3.odb,\
	  $(TOP_CLOCK_VT) RUN_LOG_NAME_STEM=5_5_clock_1 VT_ROUND=1 VT_INPUT=5_4_eco_3.odb VT_OUTPUT=5_5_clock_1.odb && \
	  $(TOP_CLOCK_VT) RUN_LOG_NAME_STEM=5_5_clock_2 VT_ROUND=2 VT_INPUT=5_5_clock_1.odb VT_OUTPUT=5_5_clock_2.odb && \
	  $(TOP_VT) RUN_LOG_NAME_STEM=5_5_vt_1 VT_ROUND=1 VT_INPUT=5_5_clock_2.odb VT_OUTPUT=5_5_vt_1.odb && \
	  $(TOP_VT) RUN_LOG_NAME_STEM=5_5_vt_2 VT_ROUND=2 VT_INPUT=5_5_vt_1.odb VT_OUTPUT=5_5_vt_2.odb && \
	  $(TOP_VT) RUN_LOG_NAME_STEM=5_5_vt_3 VT_ROUND=3 VT_INPUT=5_5_vt_2.odb VT_OUTPUT=5_5_vt_3.odb && \
	  cp $(TOP_RESULTS)/5_5_vt_3.odb $(TOP_RESULTS)/5_route.odb)

# The lane's GDS comes from its routed run. The fakeregfiles have none (GDS_ALLOW_EMPTY).
final-top: vt-top
	@test -f $(LANE_GDS) || { echo "final-top: no lane GDS at $(LANE_GDS)"; exit 1; }
	$(call run_top_stage,final,$(TOP_FINAL_INPUTS),$(TOP_STAMPS)/vt,$(TOP_RESULTS)/6_final.gds,\
	  env NAMES_ODB=$(TOP_RESULTS)/5_route.odb $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/net_names.tcl \
	    RUN_LOG_NAME_STEM=net_names && \
	  $(TOP_ORFS) do-finish do-gds)

# The levels check needs the lane's own whole run. SIGNOFF_ARGS can add --only for a partial run.
signoff-top: final-top
	signoff run signoff/pmon_top.toml -D build=$(BUILD) --out $(BUILD)/signoff/pmon_top $(SIGNOFF_ARGS)

# VIEWS OF THE TOP
# Liberty per corner, each in a session of its own, and the abstract, from the final database.
TOP_VIEWS := $(TOP_WORK)/views
TOP_ABSTRACT = env -u MAKEFLAGS -u MFLAGS TOP_ABSTRACT_DB=$(TOP_RESULTS)/6_final.odb \
  TOP_ABSTRACT_SPEF=$(TOP_RESULTS)/6_final.spef TOP_ABSTRACT_SDC=$(TOP_VIEWS)/abstract.sdc TOP_VIEWS=$(TOP_VIEWS) \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_VIEWS)/work \
  NUM_CORES=$(NUM_CORES) LANE_VIEWS=$(LANE_VIEWS) LANE_GDS=$(LANE_GDS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/top_abstract.tcl
TOP_VIEW_FILES := $(TOP_VIEWS)/pmon_top.lef $(TOP_VIEWS)/pmon_top_slow.lib $(TOP_VIEWS)/pmon_top_typical.lib \
  $(TOP_VIEWS)/pmon_top_fast.lib

.PHONY: abstract-top
abstract-top:
	@test -f $(TOP_RESULTS)/6_final.odb || { echo "abstract-top: no final top database in $(TOP_RESULTS)"; exit 1; }
	@mkdir -p $(TOP_VIEWS)
	$(call run_top_stage,abstract_top,flow/pmon_top/top_abstract.tcl flow/pmon_top/view_limits.tcl $(TOP_RESULTS)/6_final.odb,,$(TOP_VIEWS)/pmon_top_fast.lib,\
	  grep -v '^set_driving_cell' $(TOP_RESULTS)/6_final.sdc > $(TOP_VIEWS)/abstract.sdc && \
	  $(TOP_ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow TOP_LEF=$(TOP_VIEWS)/pmon_top.lef && \
	  $(TOP_ABSTRACT) CORNERS=typical \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(LANE_VIEWS)/pmon_lane_typical.lib $$(SRAM_LIBS)' \
	    RUN_LOG_NAME_STEM=abstract_typical && \
	  $(TOP_ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast && \
	  ls $(TOP_VIEW_FILES) > /dev/null)

# Clock limits per mode on one stage's database (default the final one, with the router's
# extraction), one session per mode with both corners.
CLOCK_ODB ?= $(TOP_RESULTS)/6_final.odb
CLOCK_PARASITICS ?= global_routing
clocks-top:
	@failed=""; for mode in fab sonet shift; do \
	  env CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SDC=$(CURDIR)/constraints/pmon_top/$$mode.sdc CLOCK_MODE=$$mode \
	    CLOCK_PARASITICS=$(CLOCK_PARASITICS) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(abspath $(CLOCK_SPEF))) \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/clock_report.tcl RUN_LOG_NAME_STEM=clocks_$$mode \
	    || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "clocks-top: limits missed in$$failed"; exit 1; fi

# Cells and utilization per region of one stage's database
REGIONS_ODB ?= $(TOP_RESULTS)/6_final.odb
regions-top:
	env REGIONS_ODB=$(abspath $(REGIONS_ODB)) $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_top/report_regions.tcl \
	  RUN_LOG_NAME_STEM=regions

# Picture of the final GDS for a run record
PICTURE ?= $(TOP_WORK)/pmon_top.png
PICTURE_UPPER ?= M7
picture-top:
	klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png=$(abspath $(PICTURE)) -rd size=1000 -rd upper=$(PICTURE_UPPER) -r flow/pmon_top/layout_picture.py

clean-top:
	rm -rf $(TOP_WORK) $(LANE_VIEWS)
