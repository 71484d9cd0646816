SIGNOFF_DIR_hopacq ?= build/signoff/hopacq-final
SIGNOFF_DIR_hopacq_corr ?= build/signoff/hopacq_corr-final
LAYOUT_CHECKS := $(BUILD_DIR)/checks/layout

.PHONY: rc-correlation ir-total stage-margins stage-history test-layout-checks check-spares test-check-spares

# The routed databases are read in place and never named as prerequisites, so that these
# checks cannot start a stage of the flow.

# wire capacitance per layer, estimate against extraction
rc-correlation:
	@test -n "$(PNR)" || { echo "PNR is not defined: include tools/tools.mk"; exit 1; }
	@test -n "$(RCX_RULES)" || { echo "RCX_RULES is not defined"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS)
	@for level in hopacq_corr hopacq; do \
	    echo "$$level extraction and wire lengths"; \
	    RC_ODB=$(BUILD_DIR)/$$level/9_finish.odb RC_SPEF=$(LAYOUT_CHECKS)/$$level.spef \
	    RC_LENGTHS=$(LAYOUT_CHECKS)/$$level.lengths RCX_RULES=$(RCX_RULES) \
	    $(PNR) scripts/rc_correlation.tcl > $(LAYOUT_CHECKS)/$$level.rc.log 2>&1 \
	        || { tail -20 $(LAYOUT_CHECKS)/$$level.rc.log; exit 1; }; \
	done
	python3 scripts/rc_fit.py --layer-rc $(RC_TCL_hopacq_corr) \
	    --level hopacq_corr $(LAYOUT_CHECKS)/hopacq_corr.lengths $(LAYOUT_CHECKS)/hopacq_corr.spef \
	    --out $(LAYOUT_CHECKS)/rc_correlation_hopacq_corr.txt
	python3 scripts/rc_fit.py --layer-rc $(RC_TCL_hopacq) \
	    --level hopacq $(LAYOUT_CHECKS)/hopacq.lengths $(LAYOUT_CHECKS)/hopacq.spef \
	    --out $(LAYOUT_CHECKS)/rc_correlation_hopacq.txt

# count, mix, tie-offs and reach of the spare cells
# SPARES_BUILD_DIR can name another run's build folder, which is then only read.
SPARES_BUILD_DIR ?= $(BUILD_DIR)
# the spares that a metal-only change joined, as its table lists them (ECO_TABLE)
SPARE_CHANGE_hopacq_corr :=
SPARE_CHANGE_hopacq :=
check-spares:
	@test -n "$(PNR)" || { echo "PNR is not defined: include tools/tools.mk"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS)
	@status=0; for level in hopacq_corr hopacq; do \
	    echo "$$level spare cells"; \
	    case $$level in hopacq) final=$(FINAL_hopacq) change=$(SPARE_CHANGE_hopacq);; \
	        *) final=$(FINAL_hopacq_corr) change=$(SPARE_CHANGE_hopacq_corr);; esac; \
	    SPARE_LEVEL=$$level SPARE_ODB=$(SPARES_BUILD_DIR)/$$level/$$final.odb SPARE_CHANGE=$$change \
	    SPARE_CHAINS=$(SPARES_BUILD_DIR)/$$level/scan/chains.txt SPARE_CELLS=$(TECH_DIR)/cells.tcl \
	    SPARE_RESULT=$(LAYOUT_CHECKS)/spares_$$level.txt SPARE_CLUSTERS=$(LAYOUT_CHECKS)/spares_$$level.clusters \
	    $(PNR) scripts/check_spares.tcl > $(LAYOUT_CHECKS)/spares_$$level.log 2>&1; \
	    result=$$?; grep -E '^(PASS|FAIL|OPEN) ' $(LAYOUT_CHECKS)/spares_$$level.log || tail -20 $(LAYOUT_CHECKS)/spares_$$level.log; \
	    [ $$result -eq 0 ] || status=1; \
	done; exit $$status

test-check-spares:
	@test -n "$(PNR)" || { echo "PNR is not defined: include tools/tools.mk"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS)
	PNR="$(PNR)" SPARE_LEFS="$(filter %/sg13g2_tech.lef %/sg13g2_stdcell.lef,$(KIT_LEFS))" SPARE_CELLS=$(TECH_DIR)/cells.tcl \
	    python3 -m pytest -q -p no:cacheprovider --basetemp=$(LAYOUT_CHECKS)/spare_tests tests/test_check_spares.py

# static IR drop of the top and a partition together
ir-total:
	@mkdir -p $(LAYOUT_CHECKS)
	python3 scripts/ir_total.py --top $(SIGNOFF_DIR_hopacq) --partition $(SIGNOFF_DIR_hopacq_corr) \
	    --out $(LAYOUT_CHECKS)/ir_total.txt

# stage margins derived from the run history, and the current run against them
STAGE_HISTORY := runs/stage_slack.csv
stage-margins:
	python3 scripts/stage_margins.py check --history $(STAGE_HISTORY) --build-dir $(BUILD_DIR) \
	    --partition-signoff $(SIGNOFF_DIR_hopacq_corr) --top-signoff $(SIGNOFF_DIR_hopacq) \
	    --target stage-margins --pending signoff/pending --out doc/stage_margins.rst

# a signed-off run's stage and sign-off slack into the history, in place of its earlier rows:
# make stage-history RUN=R8, with COMMIT_hopacq_corr and COMMIT_hopacq where the levels were
# built from different commits
COMMIT ?= $(shell git rev-parse --short=7 HEAD)
COMMIT_hopacq_corr ?= $(COMMIT)
COMMIT_hopacq ?= $(COMMIT)
stage-history:
	@test -n "$(RUN)" || { echo "name the run, for example RUN=R8"; exit 1; }
	python3 scripts/stage_margins.py add-run --run $(RUN) --history $(STAGE_HISTORY) --build-dir $(BUILD_DIR) \
	    --partition-signoff $(SIGNOFF_DIR_hopacq_corr) --top-signoff $(SIGNOFF_DIR_hopacq) \
	    --partition-commit $(COMMIT_hopacq_corr) --top-commit $(COMMIT_hopacq)

test-layout-checks:
	@mkdir -p $(LAYOUT_CHECKS)
	python3 -m pytest -q -p no:cacheprovider --basetemp=$(LAYOUT_CHECKS)/tests \
	    tests/test_rc_correlation.py tests/test_ir_total.py tests/test_stage_margins.py \
	    tests/test_correlation_records.py
