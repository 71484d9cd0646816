SPEED_GAP := $(BUILD_DIR)/checks/speed_gap
SPEED_GAP_PERIOD ?= 5.787
# layouts whose global routes are timed, with the partition's views, and the sign-off runs of
# the same layouts at the new period whose netlists and extraction are timed
SPEED_GAP_LAYOUTS ?= $(BUILD_DIR)
SPEED_GAP_RUN_hopacq_corr ?= $(BUILD_DIR)/signoff/gap-hopacq_corr-172
SPEED_GAP_RUN_hopacq ?= $(BUILD_DIR)/signoff/gap-hopacq-172
SPEED_GAP_DOC ?= doc/speed_gap_tables.rst
SPEED_GAP_MODES := func shift
SPEED_GAP_CORNERS := slow fast
SPEED_GAP_STAGES := groute final
# Global routes are timed by the router, which alone gives the flow's estimate. Sign-off's
# database is timed by the timer that sign-off runs, since the router's own missed sign-off's
# worst setup slack of the partition's shift mode at the slow corner by 2.5 ps (a clock gate's
# setup time, from another output slew of the gate ahead of it) and single hold slacks by up
# to 50 ps.
SPEED_GAP_TIMER_groute ?= $(PNR)
SPEED_GAP_TIMER_final ?= openroad -no_init -no_splash -exit -threads $(THREADS)
speed_gap_db_groute = $(SPEED_GAP_LAYOUTS)/$1/7_groute.odb
speed_gap_db_final = $(SPEED_GAP_RUN_$1)/layout/final.odb

.PHONY: speed-gap test-speed-gap

speed_gap_views = $(SPEED_GAP_LAYOUTS)/hopacq_corr/views
speed_gap_libs_hopacq_corr = $(call kit_libs,$1)
speed_gap_libs_hopacq = $(call kit_libs,$1) $(speed_gap_views)/hopacq_corr_$1.lib
speed_gap_runs := $(foreach level,hopacq_corr hopacq,$(foreach stage,$(SPEED_GAP_STAGES),\
    $(foreach mode,$(SPEED_GAP_MODES),$(foreach corner,$(SPEED_GAP_CORNERS),$(level)/$(stage)_$(mode)_$(corner)))))

# $(call speed_gap_rule,LEVEL,STAGE,MODE,CORNER)
# The inputs are read in place and never named as prerequisites, so that this cannot start a
# stage of the flow or a sign-off run.
define speed_gap_rule
speed-gap-$1/$2_$3_$4:
	@test -n "$$(SPEED_GAP_TIMER_$2)" || { echo "SPEED_GAP_TIMER_$2 is empty: PNR comes from tools/tools.mk"; exit 1; }
	@mkdir -p $$(SPEED_GAP)/$1
	@rm -f $$(SPEED_GAP)/$1/$2_$3_$$(CELL_CORNER_$4).tsv
	@echo "$1 $2 $3 $4"
	@CORE_PERIOD=$$(SPEED_GAP_PERIOD) GAP_LEVEL=$1 GAP_STAGE=$2 GAP_MODE=$3 GAP_CORNER=$$(CELL_CORNER_$4) \
	    GAP_LIBS="$$(call speed_gap_libs_$1,$4)" GAP_SDC=constraints/$1.$3.sdc \
	    GAP_REFERENCE=$$(SPEED_GAP_RUN_$1)/timing/$3/$$(CELL_CORNER_$4)/sta.tsv \
	    GAP_DB=$$(call speed_gap_db_$2,$1) GAP_RC=$$(RC_TCL_$1) \
	    GAP_SPEF=$$(SPEED_GAP_RUN_$1)/parasitics/$$(CELL_CORNER_$4).spef \
	    GAP_OUT=$$(SPEED_GAP)/$1/$2_$3_$$(CELL_CORNER_$4).tsv \
	    $$(SPEED_GAP_TIMER_$2) scripts/speed_gap.tcl > $$(SPEED_GAP)/$1/$2_$3_$$(CELL_CORNER_$4).log 2>&1 \
	    || { echo "$1 $2 $3 $4 stopped:"; tail -5 $$(SPEED_GAP)/$1/$2_$3_$$(CELL_CORNER_$4).log; }

.PHONY: speed-gap-$1/$2_$3_$4
endef
$(foreach level,hopacq_corr hopacq,$(foreach stage,$(SPEED_GAP_STAGES),$(foreach mode,$(SPEED_GAP_MODES),\
    $(foreach corner,$(SPEED_GAP_CORNERS),$(eval $(call speed_gap_rule,$(level),$(stage),$(mode),$(corner)))))))

# the command that makes the tables again, with the inputs given on this one
speed_gap_inputs := SPEED_GAP_PERIOD SPEED_GAP_LAYOUTS SPEED_GAP_RUN_hopacq_corr SPEED_GAP_RUN_hopacq
speed_gap_command = $(strip make speed-gap $(foreach variable,$(speed_gap_inputs),\
    $(if $(filter command line,$(origin $(variable))),$(variable)=$($(variable)))))

# A run that stops leaves no table behind, and the tables then fail on the missing file.
# Sign-off must have read the same layouts, views and constraints, and its worst slacks must agree.
speed-gap: $(speed_gap_runs:%=speed-gap-%)
	@python3 scripts/speed_gap.py --timing $(SPEED_GAP) --period $(SPEED_GAP_PERIOD) \
	    --modes $(SPEED_GAP_MODES) --corners $(foreach corner,$(SPEED_GAP_CORNERS),$(CELL_CORNER_$(corner))) \
	    --level hopacq_corr $(SPEED_GAP_RUN_hopacq_corr) --level hopacq $(SPEED_GAP_RUN_hopacq) \
	    $(foreach mode,$(SPEED_GAP_MODES),--input hopacq_corr constraints/hopacq_corr.$(mode).sdc \
	        --input hopacq constraints/hopacq.$(mode).sdc) \
	    $(foreach corner,$(SPEED_GAP_CORNERS),--input hopacq $(speed_gap_views)/hopacq_corr_$(corner).lib) \
	    $(foreach level,hopacq_corr hopacq,--input $(level) $(SPEED_GAP_LAYOUTS)/$(level)/$(FINAL_$(level)).def) \
	    --rtl $(sort $(wildcard rtl/*.sv)) --layouts $(SPEED_GAP_LAYOUTS) \
	    --command "$(speed_gap_command)" \
	    --tsv $(SPEED_GAP)/endpoints.tsv --out $(SPEED_GAP_DOC)

test-speed-gap:
	@mkdir -p $(SPEED_GAP)
	@python3 -m pytest -q -p no:cacheprovider --basetemp=$(SPEED_GAP)/tests tests/test_speed_gap.py
