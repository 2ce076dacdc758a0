# SIGN-OFF RUNS
# The top's levels check finds the lane's run under build/signoff, so both runs keep the default
# folders.
SIGNOFF_LANE_OUT := $(BUILD)/signoff/pmon_lane
SIGNOFF_TOP_OUT := $(BUILD)/signoff/pmon_top

.PHONY: signoff targets targets-sessions

# Every step runs even when an earlier one fails, so one run shows all that is left to do.
signoff:
	$(MAKE) --no-print-directory final-lane
	$(MAKE) --no-print-directory abstract-lane
	$(MAKE) --no-print-directory final-top
	status=0; \
	signoff run signoff/pmon_lane.toml -D build=$(BUILD) -j $(NUM_CORES) --out $(SIGNOFF_LANE_OUT) || status=1; \
	signoff run signoff/pmon_top.toml -D build=$(BUILD) -j $(NUM_CORES) --out $(SIGNOFF_TOP_OUT) || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory check-scan || status=1; \
	$(MAKE) --no-print-directory check-xprop || status=1; \
	$(MAKE) --no-print-directory check-switch || status=1; \
	$(MAKE) --no-print-directory check-switch-timing || status=1; \
	$(MAKE) --no-print-directory check-switch-timing-500 || status=1; \
	$(MAKE) --no-print-directory check-reset-glitch || status=1; \
	$(MAKE) --no-print-directory check-lane-slew || status=1; \
	exit $$status

# TARGET CHECKS
# They read the layouts, netlists, parasitics and reports of the two sign-off runs. Point the
# variables elsewhere to check another database.
TARGETS_WORK := $(abspath $(BUILD))/targets/checks
TARGETS_LANE_RUN ?= $(SIGNOFF_LANE_OUT)
TARGETS_TOP_RUN ?= $(SIGNOFF_TOP_OUT)
TARGETS_LANE_NETLIST ?= $(TARGETS_LANE_RUN)/layout/final.v
TARGETS_TOP_NETLIST ?= $(TARGETS_TOP_RUN)/layout/final.v
TARGETS_LANE_ODB ?= $(TARGETS_LANE_RUN)/layout/final.odb
TARGETS_TOP_ODB ?= $(TARGETS_TOP_RUN)/layout/final.odb
TARGETS_LANE_FLOORPLAN ?= $(LANE_RESULTS)/2_floorplan.odb
TARGETS_TOP_FLOORPLAN ?= $(TOP_RESULTS)/2_floorplan.odb
TARGETS_LANE_SPEF_slow ?= $(TARGETS_LANE_RUN)/parasitics/SS.spef
TARGETS_LANE_SPEF_fast ?= $(TARGETS_LANE_RUN)/parasitics/FF.spef
TARGETS_TOP_SPEF_slow ?= $(TARGETS_TOP_RUN)/parasitics/SS.spef
TARGETS_TOP_SPEF_fast ?= $(TARGETS_TOP_RUN)/parasitics/FF.spef
TARGETS_LANE_REPORT ?= $(TARGETS_LANE_RUN)/report.json
TARGETS_TOP_REPORT ?= $(TARGETS_TOP_RUN)/report.json
TARGETS_TIMEOUT ?= 3600

run_label = $(notdir $(patsubst %/,%,$(dir $(abspath $(1)))))/$(notdir $(abspath $(1)))
LANE_LABEL := $(call run_label,$(TARGETS_LANE_RUN))
TOP_LABEL := $(call run_label,$(TARGETS_TOP_RUN))
BOTH_LABEL := $(LANE_LABEL) and $(TOP_LABEL)

# Every flavour that synthesis may use, and the register files, which have one view for both corners.
TARGETS_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs = $(foreach vt,RVT LVT SLVT,$(TARGETS_KIT)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TARGETS_KIT)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(TARGETS_KIT)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TARGETS_KIT)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(TARGETS_KIT)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(TARGETS_KIT)/fakeregfile_64x64.lib $(TARGETS_KIT)/fakeregfile_32x46.lib
TARGETS_LIBS_slow := $(call kit_libs,SS)
TARGETS_LIBS_fast := $(call kit_libs,FF)

TARGETS_SESSIONS := $(foreach mode,fab sonet shift,$(foreach corner,slow fast,$(mode)_$(corner)))
TARGETS_STEPS := $(addprefix flat_,$(TARGETS_SESSIONS)) $(addprefix lane_,$(TARGETS_SESSIONS)) \
  latency clock_tree port_registers layout_lane layout_top ir_drop

# A step writes NAME.log, NAME.rows and NAME.status and always succeeds, so that every step runs.
# The summary then fails for any step that did not end with status 0.
step = { timeout $(TARGETS_TIMEOUT) $(2) > $(TARGETS_WORK)/$(1).log 2>&1; echo $$? > $(TARGETS_WORK)/$(1).status; }

targets:
	rm -rf $(TARGETS_WORK)
	mkdir -p $(TARGETS_WORK)
	$(MAKE) --no-print-directory targets-sessions
	$(call step,clock_tree,python3 tests/targets/clock_tree.py --results $(TARGETS_WORK)/clock_tree.rows \
	  --run "$(BOTH_LABEL)" --flat $(foreach session,$(TARGETS_SESSIONS),$(TARGETS_WORK)/flat_$(session).tsv) \
	  --lane $(foreach session,$(TARGETS_SESSIONS),$(TARGETS_WORK)/lane_$(session).tsv))
	$(call step,port_registers,python3 tests/targets/port_registers.py --results $(TARGETS_WORK)/port_registers.rows \
	  --run "$(BOTH_LABEL)" --flat $(foreach session,$(TARGETS_SESSIONS),$(TARGETS_WORK)/flat_$(session).tsv) \
	  --lane $(foreach session,$(TARGETS_SESSIONS),$(TARGETS_WORK)/lane_$(session).tsv))
	python3 tests/targets/summary.py $(TARGETS_WORK) $(TARGETS_STEPS) --table $(TARGETS_WORK)/results.rst

targets-sessions: $(addprefix $(TARGETS_WORK)/,$(addsuffix .status,$(addprefix flat_,$(TARGETS_SESSIONS)) \
  $(addprefix lane_,$(TARGETS_SESSIONS)) latency layout_lane layout_top ir_drop))

# FLAT TIMING
# One sta session for each mode and corner, with every lane instance read from the lane's netlist.
$(TARGETS_WORK)/flat_%.status:
	$(call step,flat_$*,env TARGETS_MODE=$(word 1,$(subst _, ,$*)) TARGETS_CORNER=$(word 2,$(subst _, ,$*)) \
	  TARGETS_LIBS="$(TARGETS_LIBS_$(word 2,$(subst _, ,$*)))" TARGETS_ROOT=$(CURDIR) \
	  TOP_NETLIST=$(TARGETS_TOP_NETLIST) LANE_NETLIST=$(TARGETS_LANE_NETLIST) \
	  TOP_SPEF=$(TARGETS_TOP_SPEF_$(word 2,$(subst _, ,$*))) LANE_SPEF=$(TARGETS_LANE_SPEF_$(word 2,$(subst _, ,$*))) \
	  TARGETS_DUMP=$(TARGETS_WORK)/flat_$*.tsv TARGETS_REPORT=$(TARGETS_WORK)/flat_$*.rpt \
	  TARGETS_RESULTS=$(TARGETS_WORK)/flat_$*.rows TARGETS_RUN="$(BOTH_LABEL)" \
	  sta -no_splash -exit tests/targets/flat_timing.tcl)

# LANE CLOCKS
# The lane alone, for its own mean arrivals and for which of its pins clocks each register.
$(TARGETS_WORK)/lane_%.status:
	$(call step,lane_$*,env TARGETS_MODE=$(word 1,$(subst _, ,$*)) TARGETS_CORNER=$(word 2,$(subst _, ,$*)) \
	  TARGETS_LIBS="$(TARGETS_LIBS_$(word 2,$(subst _, ,$*)))" TARGETS_ROOT=$(CURDIR) \
	  LANE_NETLIST=$(TARGETS_LANE_NETLIST) LANE_SPEF=$(TARGETS_LANE_SPEF_$(word 2,$(subst _, ,$*))) \
	  TARGETS_DUMP=$(TARGETS_WORK)/lane_$*.tsv sta -no_splash -exit tests/targets/lane_clocks.tcl)

# LATENCY, LAYOUT AND IR DROP
$(TARGETS_WORK)/latency.status:
	$(call step,latency,python3 tests/targets/lane_latency.py --lane $(TARGETS_LANE_NETLIST) --top $(TARGETS_TOP_NETLIST) \
	  --liberty $(TARGETS_LIBS_slow) --results $(TARGETS_WORK)/latency.rows --run "$(BOTH_LABEL)")

$(TARGETS_WORK)/layout_%.status:
	$(call step,layout_$*,env TARGETS_LEVEL=$* TARGETS_ODB=$(if $(filter lane,$*),$(TARGETS_LANE_ODB),$(TARGETS_TOP_ODB)) \
	  TARGETS_FLOORPLAN_ODB=$(if $(filter lane,$*),$(TARGETS_LANE_FLOORPLAN),$(TARGETS_TOP_FLOORPLAN)) \
	  TARGETS_RESULTS=$(TARGETS_WORK)/layout_$*.rows TARGETS_RUN="$(if $(filter lane,$*),$(LANE_LABEL),$(TOP_LABEL))" \
	  openroad -no_splash -threads 1 -exit tests/targets/layout_figures.tcl)

$(TARGETS_WORK)/ir_drop.status:
	$(call step,ir_drop,python3 tests/targets/ir_drop.py --top $(TARGETS_TOP_REPORT) --lane $(TARGETS_LANE_REPORT) \
	  --results $(TARGETS_WORK)/ir_drop.rows --run "$(BOTH_LABEL)")

# FAULTS
# Each case spoils one input of one check, which must then fail for that reason. The clock and
# port register cases spoil the arrivals of the last 'make targets'.
TARGETS_FAULTS := $(abspath $(BUILD))/targets/faults
TARGETS_CHECKS := $(TARGETS_WORK)

.PHONY: targets-faults

targets-faults:
	rm -rf $(TARGETS_FAULTS)
	mkdir -p $(TARGETS_FAULTS)
	sed 's/\.Y(out_mark\[0\]));/.Y(fault_mark));\n DFFHQNx1_ASAP7_75t_R fault_stage (.CLK(clk_lane), .D(fault_mark), .QN(out_mark[0]));/' \
	  $(TARGETS_LANE_NETLIST) > $(TARGETS_FAULTS)/lane_late_mark.v
	grep -q fault_stage $(TARGETS_FAULTS)/lane_late_mark.v
	! python3 tests/targets/lane_latency.py --lane $(TARGETS_FAULTS)/lane_late_mark.v --liberty $(TARGETS_LIBS_slow) \
	  > $(TARGETS_FAULTS)/latency.log 2>&1
	grep "FAIL east pins leave at" $(TARGETS_FAULTS)/latency.log

	sed 's/-period 1000 \[get_ports clk_core\]/-period 300 [get_ports clk_core]/' constraints/pmon_top/fab.sdc \
	  > $(TARGETS_FAULTS)/fab_300ps.sdc
	grep -q "period 300" $(TARGETS_FAULTS)/fab_300ps.sdc
	! timeout $(TARGETS_TIMEOUT) env TARGETS_MODE=fab TARGETS_CORNER=slow TARGETS_LIBS="$(TARGETS_LIBS_slow)" \
	  TARGETS_ROOT=$(CURDIR) TARGETS_SDC=$(TARGETS_FAULTS)/fab_300ps.sdc \
	  TOP_NETLIST=$(TARGETS_TOP_NETLIST) LANE_NETLIST=$(TARGETS_LANE_NETLIST) \
	  TOP_SPEF=$(TARGETS_TOP_SPEF_slow) LANE_SPEF=$(TARGETS_LANE_SPEF_slow) \
	  TARGETS_DUMP=$(TARGETS_FAULTS)/flat.tsv TARGETS_REPORT=$(TARGETS_FAULTS)/flat.rpt \
	  TARGETS_RESULTS=$(TARGETS_FAULTS)/flat.rows TARGETS_RUN=fault \
	  sta -no_splash -exit tests/targets/flat_timing.tcl > $(TARGETS_FAULTS)/flat.log 2>&1
	grep "FAIL setup WNS" $(TARGETS_FAULTS)/flat.log

	! timeout $(TARGETS_TIMEOUT) env TARGETS_MODE=fab TARGETS_CORNER=slow TARGETS_LIBS="$(TARGETS_LIBS_slow)" \
	  TARGETS_ROOT=$(CURDIR) TOP_NETLIST=$(TARGETS_TOP_NETLIST) LANE_NETLIST=$(TARGETS_LANE_NETLIST) \
	  TOP_SPEF=$(TARGETS_TOP_SPEF_slow) LANE_SPEF=$(TARGETS_TOP_SPEF_slow) \
	  TARGETS_DUMP=$(TARGETS_FAULTS)/flat_bare.tsv TARGETS_REPORT=$(TARGETS_FAULTS)/flat_bare.rpt \
	  TARGETS_RESULTS=$(TARGETS_FAULTS)/flat_bare.rows TARGETS_RUN=fault \
	  sta -no_splash -exit tests/targets/flat_timing.tcl > $(TARGETS_FAULTS)/flat_bare.log 2>&1
	grep "drivers without parasitics" $(TARGETS_FAULTS)/flat_bare.log

	! timeout $(TARGETS_TIMEOUT) env TARGETS_MODE=fab TARGETS_CORNER=slow TARGETS_LIBS="$(TARGETS_LIBS_slow)" \
	  TARGETS_ROOT=$(CURDIR) LANE_NETLIST=$(TARGETS_LANE_NETLIST) LANE_SPEF=$(TARGETS_TOP_SPEF_slow) \
	  TARGETS_DUMP=$(TARGETS_FAULTS)/lane.tsv sta -no_splash -exit tests/targets/lane_clocks.tcl > $(TARGETS_FAULTS)/lane.log 2>&1
	grep "drivers without parasitics" $(TARGETS_FAULTS)/lane.log

	mkdir -p $(TARGETS_FAULTS)/skewed
	cp $(TARGETS_CHECKS)/flat_*.tsv $(TARGETS_CHECKS)/lane_*.tsv $(TARGETS_FAULTS)/skewed/
	awk -F'\t' -v OFS='\t' '$$1 == "register" && $$2 ~ /^u_lane3\// && NR % 2 { $$5 += 150 } 1' \
	  $(TARGETS_CHECKS)/flat_fab_slow.tsv > $(TARGETS_FAULTS)/skewed/flat_fab_slow.tsv
	! python3 tests/targets/clock_tree.py --flat $(TARGETS_FAULTS)/skewed/flat_*.tsv --lane $(TARGETS_FAULTS)/skewed/lane_*.tsv \
	  > $(TARGETS_FAULTS)/clock_tree.log 2>&1
	grep "FAIL lane clock skew" $(TARGETS_FAULTS)/clock_tree.log

	mkdir -p $(TARGETS_FAULTS)/late_port
	cp $(TARGETS_CHECKS)/flat_*.tsv $(TARGETS_CHECKS)/lane_*.tsv $(TARGETS_FAULTS)/late_port/
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "port") port[$$2] = 1; next } \
	  $$1 == "register" && ($$2 in port) && !done { $$5 += 60; done = 1 } 1' \
	  $(TARGETS_CHECKS)/lane_fab_slow.tsv $(TARGETS_CHECKS)/lane_fab_slow.tsv > $(TARGETS_FAULTS)/late_port/lane_fab_slow.tsv
	! python3 tests/targets/port_registers.py --flat $(TARGETS_FAULTS)/late_port/flat_*.tsv \
	  --lane $(TARGETS_FAULTS)/late_port/lane_*.tsv > $(TARGETS_FAULTS)/port_registers.log 2>&1
	grep "FAIL port registers from the mean, lane" $(TARGETS_FAULTS)/port_registers.log

	mkdir -p $(TARGETS_FAULTS)/no_period
	cp $(TARGETS_CHECKS)/flat_*.tsv $(TARGETS_CHECKS)/lane_*.tsv $(TARGETS_FAULTS)/no_period/
	grep -v '^clock' $(TARGETS_CHECKS)/flat_sonet_slow.tsv > $(TARGETS_FAULTS)/no_period/flat_sonet_slow.tsv
	! python3 tests/targets/port_registers.py --flat $(TARGETS_FAULTS)/no_period/flat_*.tsv \
	  --lane $(TARGETS_FAULTS)/no_period/lane_*.tsv > $(TARGETS_FAULTS)/no_period.log 2>&1
	grep "flat_sonet_slow.tsv gives no clock period" $(TARGETS_FAULTS)/no_period.log

	echo 'read_db $(TARGETS_LANE_ODB); \
	  foreach inst [[ord::get_db_block] getInsts] { \
	    set twin [[ord::get_db] findMaster [regsub {_(R|L)$$} [[$$inst getMaster] getName] _SL]]; \
	    if {$$twin ne "NULL"} { $$inst swapMaster $$twin } }; \
	  write_db $(TARGETS_FAULTS)/lane_all_slvt.odb' > $(TARGETS_FAULTS)/all_slvt.tcl
	openroad -no_splash -threads 1 -exit $(TARGETS_FAULTS)/all_slvt.tcl > $(TARGETS_FAULTS)/all_slvt.log 2>&1
	! env TARGETS_LEVEL=lane TARGETS_ODB=$(TARGETS_FAULTS)/lane_all_slvt.odb TARGETS_FLOORPLAN_ODB=$(TARGETS_LANE_FLOORPLAN) \
	  TARGETS_RESULTS=$(TARGETS_FAULTS)/layout.rows \
	  TARGETS_RUN=fault openroad -no_splash -threads 1 -exit tests/targets/layout_figures.tcl > $(TARGETS_FAULTS)/layout.log 2>&1
	grep "FAIL SLVT share, lane" $(TARGETS_FAULTS)/layout.log

	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"]; \
	  items[0]["text"] = "2.5 % (at most 1), spoiled"; json.dump(report, open(sys.argv[2], "w"))' \
	  $(TARGETS_LANE_REPORT) $(TARGETS_FAULTS)/lane_report.json
	! python3 tests/targets/ir_drop.py --top $(TARGETS_TOP_REPORT) --lane $(TARGETS_FAULTS)/lane_report.json \
	  > $(TARGETS_FAULTS)/ir_drop.log 2>&1
	grep "FAIL static IR drop VDD" $(TARGETS_FAULTS)/ir_drop.log
	@echo "every spoiled input failed its check"

# HOLD MARGIN
# Hold slack of the lane's internal paths, the lane alone against the top timed flat, at the fast
# corner, on the files of the two sign-off runs unless others are given.
HOLD_WORK := $(abspath $(BUILD))/hold_margin
HOLD_LANE_NETLIST ?= $(TARGETS_LANE_NETLIST)
HOLD_TOP_NETLIST ?= $(TARGETS_TOP_NETLIST)
HOLD_LANE_SPEF ?= $(TARGETS_LANE_SPEF_fast)
HOLD_TOP_SPEF ?= $(TARGETS_TOP_SPEF_fast)
HOLD_JOBS ?= 3
HOLD_SESSIONS := $(foreach level,lane flat,$(foreach mode,fab sonet shift,$(level)_$(mode)))

.PHONY: hold-margin

hold-margin:
	rm -rf $(HOLD_WORK)/sessions $(HOLD_WORK)/report.txt
	mkdir -p $(HOLD_WORK)/sessions
	$(MAKE) --no-print-directory -j $(HOLD_JOBS) $(foreach session,$(HOLD_SESSIONS),$(HOLD_WORK)/sessions/$(session).tsv)
	python3 tests/targets/hold_margin.py --sessions $(HOLD_WORK)/sessions --lane $(HOLD_LANE_NETLIST) \
	  --liberty $(TARGETS_LIBS_fast) --report $(HOLD_WORK)/report.txt

$(HOLD_WORK)/sessions/%.tsv:
	timeout $(TARGETS_TIMEOUT) env HOLD_LEVEL=$(word 1,$(subst _, ,$*)) HOLD_MODE=$(word 2,$(subst _, ,$*)) \
	  HOLD_LIBS="$(TARGETS_LIBS_fast)" HOLD_ROOT=$(CURDIR) HOLD_DUMP=$@.part \
	  LANE_NETLIST=$(HOLD_LANE_NETLIST) LANE_SPEF=$(HOLD_LANE_SPEF) TOP_NETLIST=$(HOLD_TOP_NETLIST) TOP_SPEF=$(HOLD_TOP_SPEF) \
	  sta -no_splash -exit tests/targets/hold_margin.tcl > $(HOLD_WORK)/sessions/$*.log 2>&1 \
	  || { tail -n 3 $(HOLD_WORK)/sessions/$*.log; exit 1; }
	mv $@.part $@

# INTEGRATION CLOCKS
# Measured clock tables of the integration notes, one file per level. The tables name their run,
# so both run names must be given, for example INTEGRATION_LANE_RUN=lane-outline.
INTEGRATION_WORK := $(abspath $(BUILD))/integration

.PHONY: integration-clocks

integration-clocks:
	@test -n "$(INTEGRATION_TOP_RUN)" && test -n "$(INTEGRATION_LANE_RUN)" || \
	  { echo "integration-clocks needs INTEGRATION_TOP_RUN and INTEGRATION_LANE_RUN"; exit 1; }
	rm -rf $(INTEGRATION_WORK)
	mkdir -p $(INTEGRATION_WORK)
	status=0; \
	python3 tests/targets/integration_clocks.py $(SIGNOFF_TOP_OUT)/report.json "$(INTEGRATION_TOP_RUN)" \
	  --output $(INTEGRATION_WORK)/pmon_top_clocks.rst || status=1; \
	python3 tests/targets/integration_clocks.py $(SIGNOFF_LANE_OUT)/report.json "$(INTEGRATION_LANE_RUN)" \
	  --output $(INTEGRATION_WORK)/pmon_lane_clocks.rst || status=1; \
	exit $$status
