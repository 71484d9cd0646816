SIGNOFF_DIR_hopacq ?= build/signoff/hopacq-final
SIGNOFF_DIR_hopacq_corr ?= build/signoff/hopacq_corr-final
TIMING_CHECKS := $(BUILD_DIR)/checks/timing

.PHONY: flat-timing slack-correlation test-timing-checks eco-paths

# The layouts and sign-off folders are read in place and never named as prerequisites, so that
# these checks cannot start a stage of the flow. Each run clears its own folder first, and a run
# that stops leaves nothing behind for the comparison to read, which then fails.

# flat timing
# Netlist and parasitics come in pairs: sign-off's extraction with the netlist that sign-off
# wrote from the same layout, or the flow's own (FLAT_PARASITICS=flow).
FLAT_PARASITICS ?= signoff
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_HOLD_BOUND ?= 0.050
flat_netlist_signoff = $(SIGNOFF_DIR_$1)/layout/final.v
flat_spef_signoff = $(SIGNOFF_DIR_$1)/parasitics/$(CELL_CORNER_$2).spef
flat_netlist_flow = $(BUILD_DIR)/$1/$(FINAL_$1).v
flat_spef_flow = $(BUILD_DIR)/$1/$(FINAL_$1).spef
flat_netlist = $(call flat_netlist_$(FLAT_PARASITICS),$1)
flat_spef = $(call flat_spef_$(FLAT_PARASITICS),$1,$2)
# both runs count port budgets from the registers that the top's sign-off run took as reference
flat_reference = $(SIGNOFF_DIR_hopacq)/timing/$1/$(CELL_CORNER_$2)/sta.tsv
flat_runs := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# $(call flat_run,MODE,CORNER): the top with its blocks expanded, and the top on the blocks' views
define flat_run
flat-timing-$1_$2:
	@test -n "$$(PNR)" || { echo "PNR is not defined: include tools/tools.mk"; exit 1; }
	@test -n "$$(call flat_netlist,hopacq)" || { echo "FLAT_PARASITICS is signoff or flow"; exit 1; }
	@rm -rf $$(TIMING_CHECKS)/flat/$1_$2 $$(TIMING_CHECKS)/views/$1_$2
	@mkdir -p $$(TIMING_CHECKS)/flat $$(TIMING_CHECKS)/views
	@echo "flat timing $1 $2"
	@FLAT_OUT=$$(TIMING_CHECKS)/flat/$1_$2 FLAT_MODE=$1 FLAT_CORNER=$$(CELL_CORNER_$2) FLAT_SDC=constraints/hopacq.$1.sdc \
	    FLAT_TOP=hopacq FLAT_BLOCK=hopacq_corr FLAT_LIBS="$$(call kit_libs,$2)" \
	    FLAT_NETLISTS="$$(call flat_netlist,hopacq_corr) $$(call flat_netlist,hopacq)" \
	    FLAT_SPEF=$$(call flat_spef,hopacq,$2) FLAT_BLOCK_SPEF=$$(call flat_spef,hopacq_corr,$2) \
	    FLAT_REFERENCE=$$(call flat_reference,$1,$2) $$(PNR) scripts/flat_timing.tcl > $$(TIMING_CHECKS)/flat/$1_$2.log 2>&1 \
	    || { echo "flat timing $1 $2 stopped:"; tail -5 $$(TIMING_CHECKS)/flat/$1_$2.log; }
	@FLAT_OUT=$$(TIMING_CHECKS)/views/$1_$2 FLAT_MODE=$1 FLAT_CORNER=$$(CELL_CORNER_$2) FLAT_SDC=constraints/hopacq.$1.sdc \
	    FLAT_TOP=hopacq FLAT_BLOCK= FLAT_LIBS="$$(call kit_libs,$2) $$(VIEWS)/hopacq_corr_$2.lib" \
	    FLAT_NETLISTS="$$(call flat_netlist,hopacq)" FLAT_SPEF=$$(call flat_spef,hopacq,$2) FLAT_BLOCK_SPEF= \
	    FLAT_REFERENCE=$$(call flat_reference,$1,$2) $$(PNR) scripts/flat_timing.tcl > $$(TIMING_CHECKS)/views/$1_$2.log 2>&1 \
	    || { echo "timing on views $1 $2 stopped:"; tail -5 $$(TIMING_CHECKS)/views/$1_$2.log; }

.PHONY: flat-timing-$1_$2
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# at most two runs side by side (make -j2), each on THREADS threads
flat-timing: $(flat_runs:%=flat-timing-%)
	@python3 scripts/compare_slack.py flat --top-report $(SIGNOFF_DIR_hopacq)/report.json \
	    $(if $(filter signoff,$(FLAT_PARASITICS)),--block-report $(SIGNOFF_DIR_hopacq_corr)/report.json) \
	    --views $(FLAT_CORNERS:%=$(VIEWS)/hopacq_corr_%.lib) \
	    $(flat_runs:%=--flat $(TIMING_CHECKS)/flat/%) $(flat_runs:%=--hier $(TIMING_CHECKS)/views/%) \
	    --hold-bound $(FLAT_HOLD_BOUND) --pending signoff/pending --out $(TIMING_CHECKS)/flat_timing.txt

# slack at global route against slack on sign-off's extraction
CORRELATION_PATHS ?= 200
CORRELATION_SIGNOFF_hopacq_corr = $(SIGNOFF_DIR_hopacq_corr)
CORRELATION_SIGNOFF_hopacq = $(SIGNOFF_DIR_hopacq)
CORRELATION_BOUND ?= 0.150

define correlation_rules
slack-correlation-$1:
	@test -n "$$(PNR)" || { echo "PNR is not defined: include tools/tools.mk"; exit 1; }
	@rm -rf $$(TIMING_CHECKS)/correlation/$1
	@mkdir -p $$(TIMING_CHECKS)/correlation/$1
	@echo "$1 timing at global route"
	@LEVEL=$1 CORRELATION_STAGE=groute CORRELATION_LIBS="$$(LIBS_slow_$1)" CORRELATION_DB=$$(BUILD_DIR)/$1/7_groute.odb \
	    CORRELATION_RC=$$(RC_TCL_$1) CORRELATION_SDC=constraints/$1.func.sdc CORRELATION_OUT=$$(TIMING_CHECKS)/correlation/$1/groute.tsv \
	    $$(PNR) scripts/slack_correlation.tcl > $$(TIMING_CHECKS)/correlation/$1/groute.log 2>&1 \
	    || { echo "$1 timing at global route stopped:"; tail -5 $$(TIMING_CHECKS)/correlation/$1/groute.log; }
	@echo "$1 timing on sign-off's extraction"
	@LEVEL=$1 CORRELATION_STAGE=final CORRELATION_LIBS="$$(LIBS_slow_$1)" \
	    CORRELATION_NETLIST=$$(CORRELATION_SIGNOFF_$1)/layout/final.v CORRELATION_SPEF=$$(CORRELATION_SIGNOFF_$1)/parasitics/$$(CELL_CORNER_slow).spef \
	    CORRELATION_SDC=constraints/$1.func.sdc CORRELATION_OUT=$$(TIMING_CHECKS)/correlation/$1/final.tsv \
	    $$(PNR) scripts/slack_correlation.tcl > $$(TIMING_CHECKS)/correlation/$1/final.log 2>&1 \
	    || { echo "$1 timing on sign-off's extraction stopped:"; tail -5 $$(TIMING_CHECKS)/correlation/$1/final.log; }
	@python3 scripts/compare_slack.py correlation --level $1 \
	    --estimate $$(TIMING_CHECKS)/correlation/$1/groute.tsv --final $$(TIMING_CHECKS)/correlation/$1/final.tsv \
	    $$(addprefix --signoff ,$$(wildcard $$(CORRELATION_SIGNOFF_$1)/timing/func/$$(CELL_CORNER_slow)/sta.tsv)) \
	    --report-json $$(CORRELATION_SIGNOFF_$1)/report.json --layout $$(BUILD_DIR)/$1/9_finish.def $$(BUILD_DIR)/$1/9_finish.gds \
	    --groute-db $$(BUILD_DIR)/$1/7_groute.odb $$(if $$(filter hopacq,$1),--views $$(VIEWS)/hopacq_corr_slow.lib) \
	    --count $$(CORRELATION_PATHS) --bound $$(CORRELATION_BOUND) --pending signoff/pending --out $$(TIMING_CHECKS)/slack_correlation_$1.txt

.PHONY: slack-correlation-$1
endef
$(foreach level,hopacq_corr hopacq,$(eval $(call correlation_rules,$(level))))

# both levels, whatever the first gives
slack-correlation:
	@status=0; for level in hopacq_corr hopacq; do \
	    $(MAKE) --no-print-directory slack-correlation-$$level || status=1; \
	done; exit $$status

# each check against inputs made bad on purpose; one test times the partition's own netlist
test-timing-checks:
	@mkdir -p $(TIMING_CHECKS)
	@TEST_PNR="$(PNR)" TEST_LIBS="$(LIBS_slow_hopacq_corr)" TEST_NETLIST=$(BUILD_DIR)/hopacq_corr/9_finish.v \
	    TEST_SPEF=$(BUILD_DIR)/hopacq_corr/9_finish.spef \
	    python3 -m pytest -q -p no:cacheprovider --basetemp=$(TIMING_CHECKS)/tests \
	    tests/test_flat_timing.py tests/test_slack_correlation.py

# worst paths through the nets of the top's metal-only change, on sign-off's netlist and extraction
ECO_NETS := $(BUILD_DIR)/hopacq/reports/10_metal_eco_nets.txt
eco-paths:
	@test -n "$(PNR)" || { echo "PNR is not defined: include tools/tools.mk"; exit 1; }
	@mkdir -p $(TIMING_CHECKS)
	@for corner in slow fast; do \
	    case $$corner in slow) libs="$(call kit_libs,slow) $(VIEWS)/hopacq_corr_slow.lib" cell=$(CELL_CORNER_slow);; \
	        *) libs="$(call kit_libs,fast) $(VIEWS)/hopacq_corr_fast.lib" cell=$(CELL_CORNER_fast);; esac; \
	    ECO_LIBS="$$libs" ECO_NETLIST=$(SIGNOFF_DIR_hopacq)/layout/final.v ECO_SPEF=$(SIGNOFF_DIR_hopacq)/parasitics/$$cell.spef \
	    ECO_SDC=constraints/hopacq.func.sdc ECO_NETS=$(ECO_NETS) ECO_CORNER=$$corner \
	    ECO_OUT=$(TIMING_CHECKS)/eco_paths_$$corner.txt $(PNR) scripts/eco_paths.tcl > $(TIMING_CHECKS)/eco_paths_$$corner.log 2>&1 \
	        || { tail -5 $(TIMING_CHECKS)/eco_paths_$$corner.log; exit 1; }; \
	    echo "$$corner corner"; cat $(TIMING_CHECKS)/eco_paths_$$corner.txt; \
	done
