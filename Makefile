FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_CORES ?= 8
# The routers give one result for one thread count, so the place and route runs keep their own.
LANE_THREADS ?= 8
TOP_THREADS ?= 12

LANE_CONFIG := $(CURDIR)/flow/pmon_lane/config.mk
LANE_WORK := $(abspath $(BUILD))/pmon_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/pmon_lane/base
LANE_STAMPS := $(LANE_WORK)/stamps

# The platform's list is repeated here because a command-line DONT_USE_CELLS replaces it.
# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LANE_ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_THREADS) DONT_USE_CELLS="$(DONT_USE)"

LANE_RTL := rtl/pmon_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SYNTH_INPUTS := $(LANE_RTL) constraints/pmon_lane/flow.sdc flow/pmon_lane/config.mk
LANE_FLOORPLAN_INPUTS := flow/pmon_lane/config.mk flow/pmon_lane/floorplan.tcl flow/pmon_lane/pdn.tcl \
  flow/pmon_lane/pins.tcl flow/scan/scan_swap.tcl
LANE_PLACE_INPUTS := flow/pmon_lane/config.mk flow/scan/scan_stitch.tcl

# A stage runs again when the content of its inputs, of the stage before it or of the settings
# changes. The stamp holds a hash of all three, so dates never trigger a run.
# $(1) stage, $(2) input files, $(3) stamp of the stage before, $(4) database that it writes, $(5) command
define run_stage
	@mkdir -p $(LANE_STAMPS)
	@hash=$$( { cat $(2) $(3); echo '$(DONT_USE) $(FLOW_HOME)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$(cat $(LANE_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(LANE_STAMPS)/$(1) && $(5) && echo $$hash > $(LANE_STAMPS)/$(1); \
	fi
endef

.PHONY: synth-lane floorplan-lane place-lane cts-lane grt-lane route-lane final-lane signoff-lane report-lane \
  picture-lane timing-lane top-clock-netlist check-lane check-lane-faults early-lane ci-lane clean-lane

synth-lane:
	$(call run_stage,synth,$(LANE_SYNTH_INPUTS),,$(LANE_RESULTS)/1_synth.odb,\
	  $(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan-lane: synth-lane
	$(call run_stage,floorplan,$(LANE_FLOORPLAN_INPUTS),$(LANE_STAMPS)/synth,$(LANE_RESULTS)/2_floorplan.odb,\
	  $(LANE_ORFS) do-floorplan)

place-lane: floorplan-lane
	$(call run_stage,place,$(LANE_PLACE_INPUTS),$(LANE_STAMPS)/floorplan,$(LANE_RESULTS)/3_place.odb,\
	  $(LANE_ORFS) do-place)

# AFTER PLACEMENT
LANE_CTS_INPUTS := flow/pmon_lane/config.mk flow/pmon_lane/cts.tcl flow/pmon_lane/post_cts.tcl \
  constraints/pmon_lane/flow.sdc
LANE_ROUTE_INPUTS := flow/pmon_lane/config.mk flow/pmon_lane/global_route.tcl
LANE_SIGNOFF ?= $(BUILD)/signoff/pmon_lane

cts-lane: place-lane
	$(call run_stage,cts,$(LANE_CTS_INPUTS),$(LANE_STAMPS)/place,$(LANE_RESULTS)/4_cts.odb,\
	  $(LANE_ORFS) do-cts)

grt-lane: cts-lane
	$(call run_stage,grt,$(LANE_ROUTE_INPUTS),$(LANE_STAMPS)/cts,$(LANE_RESULTS)/5_1_grt.odb,\
	  $(LANE_ORFS) do-5_1_grt)

route-lane: grt-lane
	$(call run_stage,route,$(LANE_ROUTE_INPUTS),$(LANE_STAMPS)/grt,$(LANE_RESULTS)/5_route.odb,\
	  $(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

final-lane: route-lane
	$(call run_stage,final,$(LANE_ROUTE_INPUTS),$(LANE_STAMPS)/route,$(LANE_RESULTS)/6_final.gds,\
	  $(LANE_ORFS) do-finish do-gds)

# Slack, insertion, skew and port-register offset of each clock, for each stage, mode and corner
LANE_REPORT_STAGES ?= 4_cts 5_1_grt 6_final
report-lane:
	for stage in $(LANE_REPORT_STAGES); do \
	  rm -f $(LANE_WORK)/report_$$stage.txt; \
	  for mode in $(LANE_MODES); do for corner in slow fast; do \
	    env REPORT_ODB=$(LANE_RESULTS)/$$stage.odb REPORT_SDC=$(CURDIR)/constraints/pmon_lane/$$mode.sdc \
	      REPORT_CORNER=$$corner REPORT_FILE=$(LANE_WORK)/report_$$stage.txt \
	      $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_lane/report.tcl \
	      RUN_LOG_NAME_STEM=report_$${stage}_$${mode}_$$corner > /dev/null || exit 1; \
	  done; done; \
	  cat $(LANE_WORK)/report_$$stage.txt; \
	done

signoff-lane: final-lane
	signoff run signoff/pmon_lane.toml --out $(LANE_SIGNOFF)

# Routing layers M3 to M6 of the final GDS, for the run records
LANE_PICTURE ?= runs/lane_routed.png
picture-lane:
	klayout -zz -rd gds=$(LANE_RESULTS)/6_final.gds -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png=$(LANE_PICTURE) -rd width=2400 -r flow/pmon_lane/layout_picture.py

clean-lane:
	rm -rf $(LANE_WORK)
include flow/pmon_top/top.mk

LANE_MODES := fab sonet shift

timing-lane:
	for mode in $(LANE_MODES); do \
	  env TIMING_ODB=$(LANE_RESULTS)/3_place.odb TIMING_SDC=$(CURDIR)/constraints/pmon_lane/$$mode.sdc \
	    TIMING_REPORT=$(LANE_WORK)/timing_$$mode.rpt \
	    $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmon_lane/timing.tcl RUN_LOG_NAME_STEM=timing_$$mode || exit 1; \
	  head -2 $(LANE_WORK)/timing_$$mode.rpt; \
	done

# CHECKS
LANE_CHECK := $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_floorplan.tcl
LANE_LEF := $(LANE_WORK)/pmon_lane_placed.lef
TOP_CHECK_NETLIST := $(abspath $(BUILD))/top_clocks/pmon_top.v
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_RTL := rtl/pmon_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_CHECK_LIBS := $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
SRAM_LIBS := $(KIT_LIB)/fakeregfile_64x64.lib $(KIT_LIB)/fakeregfile_32x46.lib
SRAM_LEFS := $(KIT_LEF)/fakeregfile_64x64.lef $(KIT_LEF)/fakeregfile_32x46.lef

# The lane clock check at the top needs only a mapped netlist with the lanes and SRAMs left as boxes.
top-clock-netlist:
	mkdir -p $(dir $(TOP_CHECK_NETLIST))
	yosys -q -l $(dir $(TOP_CHECK_NETLIST))yosys.log -p "\
	  read_liberty -lib $(TOP_CHECK_LIBS) $(SRAM_LIBS); \
	  read_slang $(TOP_RTL) --top pmon_top --blackboxed-module pmon_lane --ignore-assertions; \
	  hierarchy -top pmon_top; \
	  synth -flatten -top pmon_top; \
	  rename -wire; \
	  dfflibmap -liberty $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -dont_use *DFFHQx4* -dont_use SDF*; \
	  abc $(addprefix -liberty ,$(filter-out %SEQ_RVT_SS_nldm_220123.lib,$(TOP_CHECK_LIBS))) -dont_use *x1p* -dont_use *xp*; \
	  setundef -zero; \
	  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L; \
	  opt_clean -purge; \
	  write_verilog -noattr -noexpr $(TOP_CHECK_NETLIST)"

LANE_LAYOUT_CHECK := env CHECK_STAGE=layout CHECK_FLOORPLAN_ODB=$(LANE_RESULTS)/2_floorplan.odb \
  CHECK_PENDING=$(CURDIR)/signoff/pending

check-lane: top-clock-netlist
	$(LANE_LAYOUT_CHECK) CHECK_ODB=$(LANE_RESULTS)/3_place.odb PIN_ORDER=$(CURDIR)/doc/pin_order.rst \
	  CHECK_WRITE_LEF=$(LANE_LEF) $(LANE_CHECK) RUN_LOG_NAME_STEM=check_layout
	for mode in $(LANE_MODES); do \
	  env CHECK_STAGE=constraints CHECK_MODE=$$mode CHECK_ODB=$(LANE_RESULTS)/3_place.odb \
	    CHECK_SDC=$(CURDIR)/constraints/pmon_lane/$$mode.sdc $(LANE_CHECK) RUN_LOG_NAME_STEM=check_$$mode || exit 1; \
	  env CHECK_STAGE=top_clocks CHECK_MODE=$$mode CHECK_NETLIST=$(TOP_CHECK_NETLIST) CHECK_LANE_LEF=$(LANE_LEF) \
	    CHECK_MACRO_LEFS="$(SRAM_LEFS)" CHECK_MACRO_LIBS="$(SRAM_LIBS)" \
	    CHECK_SDC=$(CURDIR)/constraints/pmon_top/$$mode.sdc $(LANE_CHECK) RUN_LOG_NAME_STEM=check_top_$$mode || exit 1; \
	done

early-lane:
	signoff run signoff/pmon_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(LANE_WORK)/early

ci-lane: place-lane
	$(MAKE) --no-print-directory check-lane early-lane

# Each case spoils one input and must make the check fail.
LANE_FAULTS := $(LANE_WORK)/faults
check-lane-faults:
	mkdir -p $(LANE_FAULTS)
	sed 's/in_data\[0:63\]/in_data[TMP]/; s/in_data\[64:127\]/in_data[0:63]/; s/in_data\[TMP\]/in_data[64:127]/' \
	  doc/pin_order.rst > $(LANE_FAULTS)/pin_order_swapped.rst
	! $(LANE_LAYOUT_CHECK) CHECK_ODB=$(LANE_RESULTS)/3_place.odb PIN_ORDER=$(LANE_FAULTS)/pin_order_swapped.rst \
	  $(LANE_CHECK) RUN_LOG_NAME_STEM=fault_pin_order
	sed 's/``ring_in_addr\[0:15\]`` interleaved with ``ring_out_addr\[0:15\]``/``ring_out_addr[0:15]`` interleaved with ``ring_in_addr[0:15]``/' \
	  doc/pin_order.rst > $(LANE_FAULTS)/pin_order_ring.rst
	! cmp -s doc/pin_order.rst $(LANE_FAULTS)/pin_order_ring.rst
	! $(LANE_LAYOUT_CHECK) CHECK_ODB=$(LANE_RESULTS)/3_place.odb PIN_ORDER=$(LANE_FAULTS)/pin_order_ring.rst \
	  $(LANE_CHECK) RUN_LOG_NAME_STEM=fault_pin_order_ring
	echo 'read_db $(LANE_RESULTS)/3_place.odb; \
	  foreach iterm [[lindex [[ord::get_db_block] getInsts] 0] getITerms] { if {[$$iterm getSigType] eq "POWER"} { $$iterm disconnect } }; \
	  write_db $(LANE_FAULTS)/floating_supply.odb' > $(LANE_FAULTS)/floating_supply.tcl
	openroad -no_splash -exit $(LANE_FAULTS)/floating_supply.tcl
	! $(LANE_LAYOUT_CHECK) CHECK_ODB=$(LANE_FAULTS)/floating_supply.odb PIN_ORDER=$(CURDIR)/doc/pin_order.rst \
	  $(LANE_CHECK) RUN_LOG_NAME_STEM=fault_supply
	echo 'read_db $(LANE_RESULTS)/2_floorplan.odb; \
	  set count 0; \
	  foreach inst [[ord::get_db_block] getInsts] { \
	    if {[[$$inst getMaster] getType] eq "CORE" && [incr count] % 5 == 0} { odb::dbInst_destroy $$inst } }; \
	  write_db $(LANE_FAULTS)/sparse_floorplan.odb' > $(LANE_FAULTS)/sparse_floorplan.tcl
	openroad -no_splash -exit $(LANE_FAULTS)/sparse_floorplan.tcl
	: > $(LANE_FAULTS)/pending_empty
	! env CHECK_STAGE=layout CHECK_FLOORPLAN_ODB=$(LANE_FAULTS)/sparse_floorplan.odb CHECK_PENDING=$(LANE_FAULTS)/pending_empty \
	  CHECK_ODB=$(LANE_RESULTS)/3_place.odb PIN_ORDER=$(CURDIR)/doc/pin_order.rst \
	  $(LANE_CHECK) RUN_LOG_NAME_STEM=fault_utilization
	grep "FAIL utilization at the floorplan" $(LANE_WORK)/logs/asap7/pmon_lane/base/fault_utilization.log
	sed 's/rec_ready/rec_redy/' constraints/pmon_lane/fab.sdc > $(LANE_FAULTS)/fab_misspelled.sdc
	! env CHECK_STAGE=constraints CHECK_MODE=fab CHECK_ODB=$(LANE_RESULTS)/3_place.odb \
	  CHECK_SDC=$(LANE_FAULTS)/fab_misspelled.sdc $(LANE_CHECK) RUN_LOG_NAME_STEM=fault_constraint
	{ cat constraints/pmon_top/fab.sdc; echo 'set_case_analysis 0 [get_pins u_clock_mux*.u_gate_core/B]'; } \
	  > $(LANE_FAULTS)/top_fab_both_off.sdc
	! env CHECK_STAGE=top_clocks CHECK_MODE=fab CHECK_NETLIST=$(TOP_CHECK_NETLIST) CHECK_LANE_LEF=$(LANE_LEF) \
	  CHECK_MACRO_LEFS="$(SRAM_LEFS)" CHECK_MACRO_LIBS="$(SRAM_LIBS)" \
	  CHECK_SDC=$(LANE_FAULTS)/top_fab_both_off.sdc $(LANE_CHECK) RUN_LOG_NAME_STEM=fault_top_clocks
	@echo "every spoiled input failed its check"
include flow/ci.mk

include flow/signoff.mk
include flow/checks.mk
include flow/views.mk
