# NETLIST SIMULATION CHECKS
# The defaults are the routed netlists of the sign-off runs, else those of the flow. Give placed or
# synthesized netlists on the command line while the layout is open.
SIM_WORK := $(abspath $(BUILD))/netsim
SIM_TIMEOUT ?= 900
SIM_SEED ?= 1
SIM_LANE_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/pmon_lane/layout/final.v $(LANE_RESULTS)/6_final.v) \
  $(BUILD)/signoff/pmon_lane/layout/final.v)
SIM_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/pmon_top/layout/final.v $(TOP_RESULTS)/6_final.v) \
  $(BUILD)/signoff/pmon_top/layout/final.v)

.PHONY: check-scan check-xprop check-switch check-sim-faults

# CELL MODELS
# Written from the slow Liberty of every flavour. The clock gates have no function there and get no model.
SIM_CELLS := $(SIM_WORK)/asap7_cells.v
SIM_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

$(SIM_CELLS): $(SIM_LIBERTY)
	mkdir -p $(SIM_WORK)
	yosys -q -l $(SIM_WORK)/asap7_cells.log -p "$(foreach lib,$(SIM_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
	  proc; opt_clean -purge; write_verilog -noattr $@"

# SCAN SHIFT
check-scan: $(SIM_CELLS)
	python3 tests/scan/scan_shift.py lane $(SIM_LANE_NETLIST) --cells $(SIM_CELLS) --work $(SIM_WORK)/scan \
	  --seed $(SIM_SEED) --timeout $(SIM_TIMEOUT)
	python3 tests/scan/scan_shift.py top $(SIM_TOP_NETLIST) --lane-netlist $(SIM_LANE_NETLIST) --cells $(SIM_CELLS) \
	  --work $(SIM_WORK)/scan --seed $(SIM_SEED) --timeout $(SIM_TIMEOUT)

# UNKNOWNS AFTER RESET
# $(1) name of the run, $(2) bench module, $(3) sources
xprop_compile = iverilog -g2012 -o $(SIM_WORK)/xprop/$(1).vvp -s $(2) $(3) \
  > $(SIM_WORK)/xprop/$(1).compile.log 2>&1 || { cat $(SIM_WORK)/xprop/$(1).compile.log; exit 1; }

# $(1) name of the run, $(2) plusargs, $(3) compiled bench when it is not the run's own
xprop_run = timeout $(SIM_TIMEOUT) vvp -n $(SIM_WORK)/xprop/$(or $(3),$(1)).vvp +seed=$(SIM_SEED) $(2) \
  > $(SIM_WORK)/xprop/$(1).log 2>&1; status=$$?; grep -v 'finish called' $(SIM_WORK)/xprop/$(1).log | tail -25; \
  test $$status -eq 0

check-xprop: $(SIM_CELLS)
	mkdir -p $(SIM_WORK)/xprop
	$(call xprop_compile,lane,xprop_lane_tb,$(SIM_CELLS) $(LANE_RTL) tests/xprop/xprop_lane_tb.sv)
	$(call xprop_run,lane) && grep -qx 'XPROP PASS' $(SIM_WORK)/xprop/lane.log
	$(call xprop_compile,top,xprop_top_tb,$(SIM_CELLS) $(TOP_RTL) rtl/models/*.v tests/xprop/xprop_top_tb.sv)
	$(call xprop_run,top) && grep -qx 'XPROP PASS' $(SIM_WORK)/xprop/top.log
	$(call xprop_run,top_sonet_low,+sonet_idle=low,top) \
	  && grep -qx 'XPROP PASS clk_sonet held low' $(SIM_WORK)/xprop/top_sonet_low.log
	$(call xprop_run,top_sonet_high,+sonet_idle=high,top) \
	  && grep -qx 'XPROP PASS clk_sonet held high' $(SIM_WORK)/xprop/top_sonet_high.log

# CLOCK SWITCHING
# Verilator needs about 5 minutes for the whole top, so each pair of netlists keeps its own model,
# which is built again only when one of its inputs changes. The C++ is compiled without optimization,
# which takes 40 s in place of 400 s and leaves a run of about 30 s.
SWITCH_SOURCES := tests/switch/switch_pulse_monitor.sv tests/switch/switch_tb.sv
SWITCH_MODEL := $(SIM_WORK)/switch/$(shell echo $(abspath $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST)) | sha256sum \
  | cut -c1-12)/Vswitch_tb

# $(1) model, $(2) top netlist
switch_build = mkdir -p $(dir $(1)) && timeout $(SIM_TIMEOUT) verilator --binary --timing -j 2 -Wno-fatal -Wno-lint \
  -Wno-style --top-module switch_tb --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(dir $(1)) $(SIM_CELLS) \
  $(SIM_LANE_NETLIST) $(2) rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_32x46.v $(SWITCH_SOURCES) \
  > $(dir $(1))build.log 2>&1 || { tail -30 $(dir $(1))build.log; exit 1; }

# $(1) model, $(2) log
switch_run = timeout $(SIM_TIMEOUT) $(1) +seed=$(SIM_SEED) +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) \
  > $(2) 2>&1; status=$$?; grep -v '^- ' $(2) | tail -25; test $$status -eq 0

$(SWITCH_MODEL): $(SIM_CELLS) $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) $(SWITCH_SOURCES)
	$(call switch_build,$@,$(SIM_TOP_NETLIST))

check-switch: $(SWITCH_MODEL)
	$(call switch_run,$<,$(dir $<)switch.log) && grep -qx 'SWITCH PASS' $(dir $<)switch.log

# FAULTS
# Each check must fail on its own spoiled input, for the reason that it checks: a scan flop taken
# out of lane chain 0, a record FIFO read pointer without its reset, a clk_sonet detector that powers
# up running, and lane 0's core clock gate held open.
SIM_FAULTS := $(SIM_WORK)/faults
SIM_OPEN_GATE := $(SIM_FAULTS)/pmon_top_open_gate.v
SWITCH_FAULT_MODEL := $(SIM_FAULTS)/switch/Vswitch_tb

$(SIM_OPEN_GATE): $(SIM_TOP_NETLIST)
	mkdir -p $(SIM_FAULTS)
	sed '/u_clock_mux0\.u_gate_core /,/;/ s/\.B([^)]*)/.B(1'"'"'b1)/' $< > $@
	! cmp -s $< $@

$(SWITCH_FAULT_MODEL): $(SIM_CELLS) $(SIM_LANE_NETLIST) $(SIM_OPEN_GATE) $(SWITCH_SOURCES)
	$(call switch_build,$@,$(SIM_OPEN_GATE))

check-sim-faults: $(SIM_CELLS) $(SWITCH_FAULT_MODEL)
	mkdir -p $(SIM_FAULTS) $(SIM_WORK)/xprop
	python3 tests/scan/bypass_flop.py $(SIM_LANE_NETLIST) $(SIM_FAULTS)/pmon_lane_bypass.v
	python3 tests/scan/scan_shift.py lane $(SIM_FAULTS)/pmon_lane_bypass.v --cells $(SIM_CELLS) \
	  --work $(SIM_FAULTS)/scan --timeout $(SIM_TIMEOUT) > $(SIM_FAULTS)/scan.log 2>&1; \
	  status=$$?; cat $(SIM_FAULTS)/scan.log; test $$status -ne 0 && grep -q 'FAIL: pattern' $(SIM_FAULTS)/scan.log
	sed 's/if (read_reset & write_reset_seen) begin/if (1'"'"'b0) begin/' rtl/lane/pmon_record_fifo.sv \
	  > $(SIM_FAULTS)/pmon_record_fifo.sv
	! cmp -s rtl/lane/pmon_record_fifo.sv $(SIM_FAULTS)/pmon_record_fifo.sv
	$(call xprop_compile,fault_lane,xprop_lane_tb,$(SIM_CELLS) $(filter-out %/pmon_record_fifo.sv,$(LANE_RTL)) \
	  $(SIM_FAULTS)/pmon_record_fifo.sv tests/xprop/xprop_lane_tb.sv)
	$(call xprop_run,fault_lane) || true
	grep -q '^XPROP_ERROR .*rec_valid is x' $(SIM_WORK)/xprop/fault_lane.log
	! grep -qx 'XPROP PASS' $(SIM_WORK)/xprop/fault_lane.log
	sed '/if (power_on_core) begin/,/end else/ s/4'"'"'d15/'"'"'0/; /if (power_on_core) begin/,/end else/ s/1'"'"'b1/1'"'"'b0/' \
	  rtl/top/pmon_sonet_watch.sv > $(SIM_FAULTS)/pmon_sonet_watch.sv
	! cmp -s rtl/top/pmon_sonet_watch.sv $(SIM_FAULTS)/pmon_sonet_watch.sv
	$(call xprop_compile,fault_top,xprop_top_tb,$(SIM_CELLS) $(filter-out %/pmon_sonet_watch.sv,$(TOP_RTL)) \
	  $(SIM_FAULTS)/pmon_sonet_watch.sv rtl/models/*.v tests/xprop/xprop_top_tb.sv)
	$(call xprop_run,fault_top_sonet_high,+sonet_idle=high,fault_top) || true
	grep -q '^XPROP_ERROR .*sonet_stopped is 0, 1 expected' $(SIM_WORK)/xprop/fault_top_sonet_high.log
	grep -q '^XPROP_ERROR .*lane0_out_valid is x, 0 expected' $(SIM_WORK)/xprop/fault_top_sonet_high.log
	! grep -qx 'XPROP PASS clk_sonet held high' $(SIM_WORK)/xprop/fault_top_sonet_high.log
	$(call switch_run,$(SWITCH_FAULT_MODEL),$(SIM_FAULTS)/switch.log) || true
	grep -qE '^SWITCH_ERROR .*lane 0 clk_lane (high|low) for' $(SIM_FAULTS)/switch.log
	! grep -qx 'SWITCH PASS' $(SIM_FAULTS)/switch.log
	@echo "every spoiled input failed its check"

# RESET GLITCH
# The lane reset pin is rst_lane_n gated by the station's SONET reset flop (review row F5). The bench
# moves the two in opposite directions at skews of a few ps and follows each lane's synchronizer and
# record FIFO. The RTL has no delays, so only the skew that the bench drives is seen.
GLITCH_WORK := $(SIM_WORK)/reset_glitch

.PHONY: check-reset-glitch

check-reset-glitch: $(SIM_CELLS)
	mkdir -p $(GLITCH_WORK)
	iverilog -g2012 -o $(GLITCH_WORK)/reset_glitch.vvp -s reset_glitch_tb $(SIM_CELLS) $(TOP_RTL) rtl/models/*.v \
	  tests/reset_glitch/reset_glitch_tb.sv > $(GLITCH_WORK)/compile.log 2>&1 \
	  || { cat $(GLITCH_WORK)/compile.log; exit 1; }
	timeout $(SIM_TIMEOUT) vvp -n $(GLITCH_WORK)/reset_glitch.vvp > $(GLITCH_WORK)/reset_glitch.log 2>&1; \
	  status=$$?; grep '^GLITCH' $(GLITCH_WORK)/reset_glitch.log | tail -64; test $$status -eq 0
	grep -qx 'GLITCH PASS' $(GLITCH_WORK)/reset_glitch.log

# CLOCK SWITCH WITH ROUTED DELAYS
# The SDF of each corner is written from the routed database with the sign-off extraction. Only the
# cone of the lane clock pins is simulated: source clock trees, mux flops, gates and the select and
# stop-detector registers, whose D pins the bench drives. SWITCH_TIMING_SDF_<corner> can name another
# SDF, with SWITCH_TIMING_WORK set apart.
SWITCH_TIMING_WORK ?= $(SIM_WORK)/switch_timing
SWITCH_TIMING_ODB ?= $(TOP_RESULTS)/6_final.odb
SWITCH_TIMING_NETLIST ?= $(TOP_RESULTS)/6_final.v
SWITCH_TIMING_SPEF_slow ?= $(BUILD)/signoff/pmon_top/parasitics/SS.spef
SWITCH_TIMING_SPEF_fast ?= $(BUILD)/signoff/pmon_top/parasitics/FF.spef
SWITCH_TIMING_SDF_slow ?= $(SWITCH_TIMING_WORK)/pmon_top_slow.sdf
SWITCH_TIMING_SDF_fast ?= $(SWITCH_TIMING_WORK)/pmon_top_fast.sdf
SWITCH_TIMING_CORNERS ?= slow fast
SWITCH_TIMING_CHANGES ?= 100
SWITCH_TIMING_LIMIT_PS ?= 500
# Empty: each level's limit is lowered to its steady width when that is shorter, which checks that
# a change makes no phase shorter than the steady one. 1: the limit stays at SWITCH_TIMING_LIMIT_PS.
SWITCH_TIMING_FIXED_LIMIT ?=
SWITCH_TIMING_LOG = $(SWITCH_TIMING_WORK)/$(1)$(if $(SWITCH_TIMING_FIXED_LIMIT),_fixed).log

.PHONY: check-switch-timing check-switch-timing-500

$(SWITCH_TIMING_WORK)/pmon_top_%.sdf: $(SWITCH_TIMING_ODB) $(SWITCH_TIMING_SPEF_slow) $(SWITCH_TIMING_SPEF_fast) \
  tests/switch_timing/write_sdf.tcl
	mkdir -p $(SWITCH_TIMING_WORK)
	rm -f $@
	timeout $(SIM_TIMEOUT) env SWITCH_CORNER=$* SWITCH_ODB=$(abspath $(SWITCH_TIMING_ODB)) \
	  SWITCH_SPEF=$(abspath $(SWITCH_TIMING_SPEF_$*)) SWITCH_SDF=$(abspath $@) \
	  $(TOP_ORFS) WORK_HOME=$(SWITCH_TIMING_WORK)/orfs NUM_CORES=1 run \
	  RUN_SCRIPT=$(CURDIR)/tests/switch_timing/write_sdf.tcl RUN_LOG_NAME_STEM=sdf_$* > $(SWITCH_TIMING_WORK)/sdf_$*.log 2>&1 \
	  || { grep -v STA-1212 $(SWITCH_TIMING_WORK)/sdf_$*.log | tail -20; exit 1; }
	test -s $@

# $(1) corner
switch_timing_corner = python3 tests/switch_timing/clock_cone.py $(SWITCH_TIMING_NETLIST) $(SWITCH_TIMING_SDF_$(1)) \
  --corner $(1) --liberty $(SIM_LIBERTY) --out-netlist $(SWITCH_TIMING_WORK)/cone_$(1).v \
  --out-sdf $(SWITCH_TIMING_WORK)/cone_$(1).sdf --out-cells $(SWITCH_TIMING_WORK)/cells_$(1).v \
  && { iverilog -g2012 -gspecify -ginterconnect -o $(SWITCH_TIMING_WORK)/$(1).vvp -s switch_timing_tb \
  $(SWITCH_TIMING_WORK)/cells_$(1).v $(SWITCH_TIMING_WORK)/cone_$(1).v tests/switch_timing/switch_timing_tb.sv \
  > $(SWITCH_TIMING_WORK)/$(1).compile.log 2>&1 && ! grep -q . $(SWITCH_TIMING_WORK)/$(1).compile.log \
  || { cat $(SWITCH_TIMING_WORK)/$(1).compile.log; false; }; } \
  && { timeout $(SIM_TIMEOUT) vvp -n $(SWITCH_TIMING_WORK)/$(1).vvp +sdf=$(SWITCH_TIMING_WORK)/cone_$(1).sdf \
  +seed=$(SIM_SEED) +changes=$(SWITCH_TIMING_CHANGES) +limit_ps=$(SWITCH_TIMING_LIMIT_PS) $(if $(SWITCH_TIMING_FIXED_LIMIT),+fixed_limit) \
  > $(SWITCH_TIMING_LOG) 2>&1; status=$$?; echo "$(1) corner, exit status $$status:"; \
  grep -m 20 -E '^(SDF|SWITCH_TIMING_ERROR)' $(SWITCH_TIMING_LOG); \
  grep -v -E '^(SDF|SWITCH_TIMING_ERROR)|finish called' $(SWITCH_TIMING_LOG); \
  test $$status -eq 0 && ! grep -q '^SDF' $(SWITCH_TIMING_LOG) \
  && grep -qx 'SWITCH_TIMING PASS' $(SWITCH_TIMING_LOG); }

check-switch-timing: $(foreach corner,$(SWITCH_TIMING_CORNERS),$(SWITCH_TIMING_SDF_$(corner))) $(SWITCH_TIMING_NETLIST)
	@mkdir -p $(SWITCH_TIMING_WORK)
	@failed=""; $(foreach corner,$(SWITCH_TIMING_CORNERS),{ $(call switch_timing_corner,$(corner)); } \
	  || failed="$$failed $(corner)";) \
	if [ -n "$$failed" ]; then echo "check-switch-timing: failed at$$failed"; exit 1; fi

# The switch test's own limit: no clk_lane phase under 500 ps, steady phases included. It fails on
# the duty distortion of the clock path and stands in signoff/pending.
check-switch-timing-500:
	$(MAKE) --no-print-directory check-switch-timing SWITCH_TIMING_FIXED_LIMIT=1

# LANE INPUT SLEW
# Sign-off reads the lane as its Liberty, which gives its pins no slew limit, so the slew at the
# lane inputs is checked here on the routed top with sign-off's parasitics at the slow corner.
LANE_SLEW_WORK := $(abspath $(BUILD))/targets/lane_slew
LANE_SLEW_ODB ?= $(TOP_RESULTS)/6_final.odb
LANE_SLEW_SPEF ?= $(BUILD)/signoff/pmon_top/parasitics/SS.spef
LANE_SLEW_LIMIT_PS ?= 320

.PHONY: check-lane-slew
check-lane-slew:
	@test -f $(LANE_SLEW_ODB) && test -f $(LANE_SLEW_SPEF) || \
	  { echo "check-lane-slew: no routed top or parasitics ($(LANE_SLEW_ODB), $(LANE_SLEW_SPEF))"; exit 1; }
	mkdir -p $(LANE_SLEW_WORK)
	timeout $(SIM_TIMEOUT) env LANE_SLEW_ODB=$(abspath $(LANE_SLEW_ODB)) LANE_SLEW_SPEF=$(abspath $(LANE_SLEW_SPEF)) \
	  LANE_SLEW_LIMIT_PS=$(LANE_SLEW_LIMIT_PS) $(TOP_ORFS) WORK_HOME=$(LANE_SLEW_WORK)/orfs NUM_CORES=1 run \
	  RUN_SCRIPT=$(CURDIR)/tests/targets/lane_pin_slew.tcl RUN_LOG_NAME_STEM=lane_slew > $(LANE_SLEW_WORK)/lane_slew.log 2>&1; \
	  status=$$?; grep '^LANE_SLEW\|^\[ERROR' $(LANE_SLEW_WORK)/lane_slew.log; \
	  test $$status -eq 0 && grep -qx 'LANE_SLEW PASS' $(LANE_SLEW_WORK)/lane_slew.log
