CI_OUT := $(abspath $(BUILD))/ci
CI_JOBS ?= 8

.PHONY: ci ci-model ci-rtl ci-top-early

# CI
ci: ci-model ci-rtl ci-lane check-lane-faults ci-top-early
	@echo "CI: 5 passed, 0 failed"

ci-model:
	python3 -m pytest -q tests/test_model.py

# The bench tests the lane where it stands in the top, so both levels run the same bench. Each
# level draws its own mutants from its own RTL.
ci-rtl:
	signoff run signoff/pmon_lane.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/lane_rtl
	signoff run signoff/pmon_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/top_rtl

ci-top-early: synth-top
	signoff run signoff/pmon_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/top_early
