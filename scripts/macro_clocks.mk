# each SRAM clock pin's lead over its wrapper's registers at every corner, on sign-off's netlist
# and extraction, against the schedule in flow/LEVEL/macro_clocks.txt
MACRO_CLOCK_DIR := $(BUILD_DIR)/checks/timing/macro_clocks
MACRO_CLOCK_CORNERS := slow typ fast
MACRO_CLOCK_LEVELS := hopacq_corr hopacq
macro_clock_libs_hopacq_corr = $(call kit_libs,$1)
macro_clock_libs_hopacq = $(call kit_libs,$1) $(VIEWS)/hopacq_corr_$1.lib

.PHONY: macro-clocks test-macro-clocks

macro-clocks:
	@test -n "$(PNR)" || { echo "PNR is not defined: include tools/tools.mk"; exit 1; }
	@rm -rf $(MACRO_CLOCK_DIR) && mkdir -p $(MACRO_CLOCK_DIR)
	@for level in $(MACRO_CLOCK_LEVELS); do for corner in $(MACRO_CLOCK_CORNERS); do \
	    case $$level-$$corner in \
	        hopacq_corr-slow) libs="$(call macro_clock_libs_hopacq_corr,slow)";; \
	        hopacq_corr-typ) libs="$(call macro_clock_libs_hopacq_corr,typ)";; \
	        hopacq_corr-fast) libs="$(call macro_clock_libs_hopacq_corr,fast)";; \
	        hopacq-slow) libs="$(call macro_clock_libs_hopacq,slow)";; \
	        hopacq-typ) libs="$(call macro_clock_libs_hopacq,typ)";; \
	        hopacq-fast) libs="$(call macro_clock_libs_hopacq,fast)";; esac; \
	    case $$corner in slow) cell=$(CELL_CORNER_slow);; typ) cell=$(CELL_CORNER_typ);; *) cell=$(CELL_CORNER_fast);; esac; \
	    dir=$$(eval echo \$$SIGNOFF_DIR_$$level); \
	    LEVEL=$$level MACRO_CORNER=$$corner MACRO_LIBS="$$libs" MACRO_NETLIST=$$dir/layout/final.v \
	    MACRO_SPEF=$$dir/parasitics/$$cell.spef MACRO_SDC=constraints/$$level.func.sdc \
	    MACRO_SCHEDULE=flow/$$level/macro_clocks.txt MACRO_OUT=$(MACRO_CLOCK_DIR)/$$level-$$corner.txt \
	    $(PNR) scripts/macro_clocks.tcl > $(MACRO_CLOCK_DIR)/$$level-$$corner.log 2>&1 \
	        || { echo "$$level $$corner stopped:"; tail -5 $(MACRO_CLOCK_DIR)/$$level-$$corner.log; }; \
	done; done
	@python3 scripts/macro_clocks.py --out $(BUILD_DIR)/checks/timing/macro_clocks.txt \
	    $(foreach level,$(MACRO_CLOCK_LEVELS),$(foreach corner,$(MACRO_CLOCK_CORNERS),$(level)=$(MACRO_CLOCK_DIR)/$(level)-$(corner).txt))

# the collector against cut, unparsed and failing results, and the timing against a schedule that
# the partition's own layout cannot meet
test-macro-clocks:
	@mkdir -p $(BUILD_DIR)/checks/timing
	@TEST_PNR="$(PNR)" TEST_LIBS="$(LIBS_slow_hopacq_corr)" TEST_NETLIST=$(BUILD_DIR)/hopacq_corr/9_finish.v \
	    TEST_SPEF=$(BUILD_DIR)/hopacq_corr/9_finish.spef \
	    python3 -m pytest -q -p no:cacheprovider --basetemp=$(BUILD_DIR)/checks/timing/macro_clock_tests tests/test_macro_clocks.py
