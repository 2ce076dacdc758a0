# HAND-OFF VIEWS
# The views are written beside their folder and moved in once complete, so a failed run leaves no
# folder that could pass for a hand-off.
VIEWS_OUT := $(abspath $(BUILD))/views
VIEWS_PARTIAL := $(VIEWS_OUT).partial
LANE_HANDOFF := $(VIEWS_PARTIAL)/pmon_lane
TOP_HANDOFF := $(VIEWS_PARTIAL)/pmon_top
VIEW_CORNERS := slow typical fast
VIEW_MODES := fab sonet shift

LANE_HANDOFF_INPUTS = $(addprefix $(LANE_RESULTS)/6_final,.gds .odb .v .spef) $(LANE_VIEWS)/pmon_lane.lef \
  $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/pmon_lane_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),constraints/pmon_lane/$(mode).sdc)
TOP_HANDOFF_INPUTS = $(addprefix $(TOP_RESULTS)/6_final,.gds .v .spef) $(TOP_VIEWS)/pmon_top.lef \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/pmon_top_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),constraints/pmon_top/$(mode).sdc) flow/handoff/README.md

LANE_HANDOFF_FILES = $(addprefix $(LANE_HANDOFF)/pmon_lane,.gds .lef .v .spef _pin_order.txt \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
TOP_HANDOFF_FILES = $(addprefix $(TOP_HANDOFF)/pmon_top,.gds .lef .v .spef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc)) \
  $(VIEWS_PARTIAL)/README.md

# $(1) inputs or outputs, $(2) files
check_views = missing=""; for file in $(2); do test -s $$file || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then for file in $$missing; do echo "views: $(1) $$file is missing or empty"; done; exit 1; fi

.PHONY: views

views: abstract-lane abstract-top
	rm -rf $(VIEWS_OUT) $(VIEWS_PARTIAL)
	@$(call check_views,input,$(LANE_HANDOFF_INPUTS) $(TOP_HANDOFF_INPUTS))
	mkdir -p $(LANE_HANDOFF) $(TOP_HANDOFF)

	cp $(LANE_RESULTS)/6_final.gds $(LANE_HANDOFF)/pmon_lane.gds
	cp $(LANE_RESULTS)/6_final.v $(LANE_HANDOFF)/pmon_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE_HANDOFF)/pmon_lane.spef
	cp $(LANE_VIEWS)/pmon_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/pmon_lane_$(corner).lib) $(LANE_HANDOFF)/
	for mode in $(VIEW_MODES); do cp constraints/pmon_lane/$$mode.sdc $(LANE_HANDOFF)/pmon_lane_$$mode.sdc || exit 1; done
	env PIN_ORDER_ODB=$(PIN_ORDER_ODB) PIN_ORDER_FILE=$(LANE_HANDOFF)/pmon_lane_pin_order.txt \
	  openroad -no_splash -threads 1 -exit flow/handoff/pin_order.tcl

	cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/pmon_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/pmon_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/pmon_top.spef
	cp $(TOP_VIEWS)/pmon_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/pmon_top_$(corner).lib) $(TOP_HANDOFF)/
	for mode in $(VIEW_MODES); do cp constraints/pmon_top/$$mode.sdc $(TOP_HANDOFF)/pmon_top_$$mode.sdc || exit 1; done
	cp flow/handoff/README.md $(VIEWS_PARTIAL)/README.md

	@$(call check_views,output,$(LANE_HANDOFF_FILES) $(TOP_HANDOFF_FILES))
	mv $(VIEWS_PARTIAL) $(VIEWS_OUT)
	@echo "views: $(words $(LANE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)) files in $(VIEWS_OUT)"

# LANE PIN ORDER NOTE
# The note is written from the pins of the routed lane. The check writes it again into the build
# folder and fails when the committed note differs.
PIN_ORDER_WORK := $(abspath $(BUILD))/pin_order
PIN_ORDER_NOTE ?= doc/pin_order.rst
PIN_ORDER_ODB ?= $(LANE_RESULTS)/6_final.odb

# $(1) note to write
pin_order_write = mkdir -p $(PIN_ORDER_WORK) && \
  env PIN_ORDER_ODB=$(PIN_ORDER_ODB) PIN_ORDER_FILE=$(PIN_ORDER_WORK)/pmon_lane_pins.txt \
  openroad -no_splash -threads 1 -exit flow/handoff/pin_order.tcl && \
  python3 flow/handoff/pin_order.py $(PIN_ORDER_WORK)/pmon_lane_pins.txt $(1)

.PHONY: pin-order pin-order-check

pin-order:
	$(call pin_order_write,doc/pin_order.rst)

pin-order-check:
	rm -f $(PIN_ORDER_WORK)/pin_order.rst
	$(call pin_order_write,$(PIN_ORDER_WORK)/pin_order.rst)
	@diff -u $(PIN_ORDER_NOTE) $(PIN_ORDER_WORK)/pin_order.rst \
	  || { echo "pin order: $(PIN_ORDER_NOTE) differs from the routed lane, run make pin-order"; exit 1; }
	@echo "pin order: $(PIN_ORDER_NOTE) matches the routed lane"
