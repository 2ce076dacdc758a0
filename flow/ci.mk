CI_OUT := $(abspath $(BUILD))/ci
CI_JOBS ?= 4

.PHONY: ci ci-model ci-rtl ci-rtl-lane ci-rtl-top ci-pin-order ci-top-early

# CI
# .ci/run calls this with make -j 4. The RTL runs of the two levels and the lane's placement run
# side by side, and the top's early check waits for the placed lane, whose views it reads.
ci: ci-model ci-rtl ci-lane check-lane-faults ci-pin-order ci-top-early
	@echo "CI: 6 passed, 0 failed"

ci-model:
	python3 -m pytest -q tests/test_model.py

# The bench tests the lane where it stands in the top, so both levels run the same bench. Each
# level draws its own mutants from its own RTL.
ci-rtl: ci-rtl-lane ci-rtl-top

ci-rtl-lane:
	signoff run signoff/pmon_lane.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/lane_rtl

ci-rtl-top:
	signoff run signoff/pmon_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/top_rtl

check-lane-faults: ci-lane

# The lane's pins are placed with its floorplan, so the placed lane serves the pin order check.
ci-pin-order: ci-lane
	$(MAKE) --no-print-directory pin-order-check PIN_ORDER_ODB=$(LANE_RESULTS)/3_place.odb

ci-top-early: ci-lane
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/pmon_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/top_early
