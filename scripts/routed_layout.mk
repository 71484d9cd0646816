ROUTED_CHECKS := $(BUILD_DIR)/checks/routed

.PHONY: routed-layout test-routed-layout

# The routed levels' reports are read in place and never named as prerequisites, so that the
# check cannot start a stage of the flow.
# The last stage that routes is the ECO stage, unless a metal-only change is the final one.
route_stage = $(if $(filter 9_finish,$(FINAL_$1)),8_eco,$(FINAL_$1))
routed_levels = $(foreach level,$(LEVELS),--level $(level) $(BUILD_DIR)/$(level) $(call route_stage,$(level)) $(FINAL_$(level)))

routed-layout:
	@mkdir -p $(ROUTED_CHECKS)
	python3 scripts/routed_layout.py $(routed_levels) $(if $(wildcard $(STAGE_HOOKS)/route_checks.tcl),--wiring) \
	    --pending signoff/pending --out $(ROUTED_CHECKS)/routed_layout.txt

# spoiled copies of the routed levels' own reports
test-routed-layout:
	@mkdir -p $(ROUTED_CHECKS)
	TEST_BUILD_DIR=$(BUILD_DIR) TEST_WIRING=$(if $(wildcard $(STAGE_HOOKS)/route_checks.tcl),1) python3 -m pytest -q -p no:cacheprovider --basetemp=$(ROUTED_CHECKS)/tests \
	    tests/test_routed_layout.py
