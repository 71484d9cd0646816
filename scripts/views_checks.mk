HANDOFF ?= $(BUILD_DIR)/handoff
VIEWS_CHECKS := $(BUILD_DIR)/checks/views
VIEWS_DEF ?= $(BUILD_DIR)/hopacq/$(FINAL_hopacq).def
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
# the abstract does not change with corner or mode, so one session compares it with the layout
VIEWS_GEOMETRY_RUN := slow_func
views_runs := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(corner)_$(mode)))

.PHONY: check-views test-check-views $(views_runs:%=check-views-%)

# The hand-off folder and the final DEF are read in place and never named as prerequisites, so
# that the check cannot start the flow.

# $(call views_env,CORNER,MODE): the top's views as the chip reads them, and the layout they abstract
views_env = VIEWS_TOP=hopacq VIEWS_CORNER=$1 VIEWS_MODE=$2 VIEWS_LEF=$(HANDOFF)/hopacq.lef \
    VIEWS_LIB=$(HANDOFF)/hopacq_$1.lib VIEWS_SDC=$(HANDOFF)/hopacq.$2.sdc \
    VIEWS_KIT_LEFS="$(TECH_LEF) $(CELL_LEF)" VIEWS_KIT_LIBS=$(KIT_CELLS)/lib/sg13g2_stdcell_$(CELL_CORNER_$1).lib \
    VIEWS_DEF=$(VIEWS_DEF) VIEWS_LAYOUT_LEFS="$(LEFS_final_hopacq)" VIEWS_WORK=$(VIEWS_CHECKS)/$1_$2 \
    VIEWS_GEOMETRY=$(if $(filter $(VIEWS_GEOMETRY_RUN),$1_$2),1,0)

# A session passes only with exit status 0 and its closing verdict, so a crash is never a pass.
define views_run
check-views-$1_$2:
	@rm -rf $$(VIEWS_CHECKS)/$1_$2 $$(VIEWS_CHECKS)/$1_$2.log
	@mkdir -p $$(VIEWS_CHECKS)/$1_$2
	@$$(call views_env,$1,$2) openroad -no_init -no_splash -exit scripts/check_views.tcl \
	    > $$(VIEWS_CHECKS)/$1_$2.log 2>&1; status=$$$$?; \
	    grep -E '^(PASS|FAIL|OPEN|NOTE|views of)' $$(VIEWS_CHECKS)/$1_$2.log; \
	    if [ $$$$status -eq 0 ] && grep -q '^views of .*: pass$$$$' $$(VIEWS_CHECKS)/$1_$2.log; then exit 0; fi; \
	    grep -q '^views of .*: [0-9]* failed$$$$' $$(VIEWS_CHECKS)/$1_$2.log || tail -5 $$(VIEWS_CHECKS)/$1_$2.log; \
	    echo "FAIL views $1 $2 (log $$(VIEWS_CHECKS)/$1_$2.log)"; exit 1
endef
$(foreach run,$(views_runs),$(eval $(call views_run,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

# every corner and mode, whatever the first gives
check-views:
	@status=0; for run in $(views_runs); do \
	    $(MAKE) --no-print-directory check-views-$$run || status=1; \
	done; exit $$status

# the check against views spoiled on purpose, at the slow corner in the functional mode
test-check-views:
	@rm -rf $(VIEWS_CHECKS)/tests
	@mkdir -p $(VIEWS_CHECKS)/tests
	@$(call views_env,slow,func) VIEWS_GEOMETRY=1 VIEWS_WORK=$(VIEWS_CHECKS)/tests tclsh tests/test_check_views.tcl

# tables of the integration notes, from the final layout, the hand-off views, the scan chains and
# the spare check's cluster tables (make check-spares first)
# The run is named with every figure; set it to the run whose layout and views are read.
INTEGRATION_RUN ?= R7
INTEGRATION_TABLES := doc/integration_tables.rst
integration-tables:
	python3 scripts/integration_tables.py --def $(VIEWS_DEF) \
	    $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(HANDOFF)/hopacq_$(corner).lib) \
	    $(SCAN_CHAINS_hopacq:%=--chains %) \
	    $(foreach level,hopacq_corr hopacq,--spares $(level)=$(LAYOUT_CHECKS)/spares_$(level).clusters) \
	    --run $(INTEGRATION_RUN) --target integration-tables \
	    --out $(INTEGRATION_TABLES)
