SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

THREADS ?= 4
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff
# each level is signed off at both speed grades on one layout: 153.6 MHz (signoff/LEVEL.toml) and
# 172.8 MHz (signoff/LEVEL-172.toml)
SIGNOFF_DIR_hopacq_corr ?= $(SIGNOFF_OUT)/hopacq_corr-final
SIGNOFF_DIR_hopacq ?= $(SIGNOFF_OUT)/hopacq-final
SIGNOFF_DIR_hopacq_corr-172 ?= $(SIGNOFF_OUT)/hopacq_corr-172-final
SIGNOFF_DIR_hopacq-172 ?= $(SIGNOFF_OUT)/hopacq-172-final

include tools/tools.mk
include flow/flow.mk
include scripts/timing_checks.mk
include scripts/layout_checks.mk
include scripts/views_checks.mk
include scripts/kit_views.mk
include tools/reset_x.mk
include scripts/unit_equivalence.mk
include scripts/macro_clocks.mk
include scripts/speed_gap.mk
include scripts/routed_layout.mk

.PHONY: help FORCE cases check-cases test-model test-bench-runs bench coverage mutants mutant-proofs test-mutant-proofs early route-all scan-shift-all \
        check-floorplan-all check-floorplan-final-all scan-chains-all test-scan-chains equivalence-all own-checks \
        test-own-checks correlation-records power-tables signoff ci $(SIGNOFF_GRADES:%=signoff-grade-%)

help:
	@echo "make ci              what continuous integration runs"
	@echo "make test-model      reference model tests"
	@echo "make cases           regenerate tests/cases from the model"
	@echo "make bench           sign-off checks lock, design and bench at both levels, and the long and hopping bench runs"
	@echo "make coverage        sign-off coverage check at both levels"
	@echo "make mutants         sign-off mutant check at both levels"
	@echo "make mutant-proofs   proofs that the mutants which the benches let through change no output"
	@echo "make synth LEVEL=L   synthesis of one level (hopacq_corr or hopacq)"
	@echo "make place-all       both levels through placement, partition first"
	@echo "make route-all       both levels to GDS, with the partition's routed views"
	@echo "make scan-shift-all  shift through every scan chain of both final netlists"
	@echo "make early           sign-off constraint check on both placed levels"
	@echo "make routed-layout   router violations, open nets and slack of both routed levels (also test-routed-layout)"
	@echo "make equivalence-all equivalence of both final netlists with the RTL"
	@echo "make unit-equivalence  each clock-gated unit against its release 1.3 RTL (also base-rtl, check-base-rtl, test-unit-equivalence)"
	@echo "make gate-proofs     proofs of the RTL's checks of held values behind clock gates (also test-gate-proofs)"
	@echo "make miter-proofs    smp_in, fft_multiply, chz_fft and corr_ctrl against release 1.3 from reset (also test-miter-proofs)"
	@echo "make cell-count      cell count and mean cell area of both levels"
	@echo "make handoff         hand-off views of the block in build/handoff"
	@echo "make kit-views       the flow platform's views that layout reads against the kit's own"
	@echo "make own-checks      the project's own layout and timing checks on both levels"
	@echo "make stage-margins   stage margins derived from the run history, current run against them"
	@echo "make stage-history RUN=R  a signed-off run's stage and sign-off slack into runs/stage_slack.csv"
	@echo "make correlation-records RUN=R  doc/correlation.rst from the correlation checks' results"
	@echo "make power-tables RUN=R  doc/power_tables.rst, sign-off's power of both levels by unit"
	@echo "make signoff         both levels from the sources to GDS, full sign-off at both grades, own checks"
	@echo "make signoff-grade-G both levels' sign-off at one grade (153 or 172) on the built layouts"

FORCE:

# reference model and its cases
cases:
	python3 model/gen_cases.py

check-cases:
	rm -rf build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r -x README.rst tests/cases build/cases

test-model:
	python3 -m pytest -q tests/test_model.py

# sign-off checks that need only the sources; each run gets its own folder
bench:
	$(SIGNOFF) run signoff/hopacq_corr.toml --only lock,design,bench --out $(SIGNOFF_OUT)/hopacq_corr-bench
	$(SIGNOFF) run signoff/hopacq.toml --only lock,design,bench --out $(SIGNOFF_OUT)/hopacq-bench
	tests/bench/run.sh long_dwell hopping

test-bench-runs:
	@mkdir -p build/checks
	python3 -m pytest -q -p no:cacheprovider --basetemp=build/checks/bench_runs tests/test_bench_runs.py

coverage:
	$(SIGNOFF) run signoff/hopacq_corr.toml --only coverage -j $(THREADS) --out $(SIGNOFF_OUT)/hopacq_corr-coverage
	$(SIGNOFF) run signoff/hopacq.toml --only coverage -j $(THREADS) --out $(SIGNOFF_OUT)/hopacq-coverage

mutants:
	$(SIGNOFF) run signoff/hopacq_corr.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/hopacq_corr-mutants
	$(SIGNOFF) run signoff/hopacq.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/hopacq-mutants

mutant-proofs:
	python3 scripts/mutant_proofs.py --out build/formal

test-mutant-proofs:
	@mkdir -p build/checks/mutant_proofs
	python3 -m pytest -q -p no:cacheprovider --basetemp=build/checks/mutant_proofs/tests tests/test_mutant_proofs.py

# constraints and taps on the placed layouts
early: build/hopacq_corr/5_place.def build/hopacq/5_place.def
	$(SIGNOFF) run signoff/hopacq_corr.toml --early build/hopacq_corr/5_place.def --out $(SIGNOFF_OUT)/hopacq_corr-early
	$(SIGNOFF) run signoff/hopacq.toml --early build/hopacq/5_place.def --out $(SIGNOFF_OUT)/hopacq-early

# both levels to GDS, partition first, since the top reads its routed views
route-all: place-all
	$(MAKE) gds views LEVEL=hopacq_corr
	$(MAKE) gds LEVEL=hopacq

check-floorplan-all: check-floorplan-hopacq_corr check-floorplan-hopacq

check-floorplan-final-all: check-floorplan-final-hopacq_corr check-floorplan-final-hopacq

scan-shift-all:
	$(MAKE) scan-shift-hopacq_corr test-scan-shift-hopacq_corr
	$(MAKE) scan-shift-hopacq test-scan-shift-hopacq

# chain count, lengths within 10% and lockup latches of each level's stitched chains
SCAN_CHAIN_COUNT := 8
scan-chains-all:
	@for level in hopacq_corr hopacq; do \
	    tclsh scripts/scan_chains.tcl build/$$level/scan/chains.txt $(SCAN_CHAIN_COUNT) || exit 1; \
	done

test-scan-chains:
	@for level in hopacq_corr hopacq; do \
	    tclsh tests/test_scan_chains.tcl build/$$level/scan/chains.txt $(SCAN_CHAIN_COUNT) \
	        build/checks/scan_chains/$$level || exit 1; \
	done

# the last netlist of the flow, scan held off
equivalence-all:
	$(MAKE) equivalence LEVEL=hopacq_corr EQ_NETLIST=build/hopacq_corr/$(FINAL_hopacq_corr).v
	$(MAKE) equivalence LEVEL=hopacq EQ_NETLIST=build/hopacq/$(FINAL_hopacq).v

# the project's own checks of what sign-off does not measure, on the routed levels and the
# sign-off runs in $(SIGNOFF_DIR_hopacq_corr) and $(SIGNOFF_DIR_hopacq)
own-checks: check-floorplan-all check-floorplan-final-all scan-chains-all scan-shift-all equivalence-all reset-x reset-x-netlist \
        flat-timing slack-correlation rc-correlation ir-total stage-margins check-spares check-base-rtl unit-equivalence gate-proofs \
        miter-proofs macro-clocks

# the correlation checks' figures for a recorded run, read from build/checks: make correlation-records RUN=R8
correlation-records:
	@test -n "$(RUN)" || { echo "name the run, for example RUN=R8"; exit 1; }
	python3 scripts/correlation_records.py --run $(RUN) --build-dir $(BUILD_DIR) \
	    --rc-dir $(LAYOUT_CHECKS) --slack-dir $(TIMING_CHECKS) \
	    --level hopacq_corr $(SIGNOFF_DIR_hopacq_corr) --level hopacq $(SIGNOFF_DIR_hopacq) \
	    --target correlation-records --out doc/correlation.rst

# where the power goes, by unit and kind, from sign-off's power check of a recorded run of both
# levels: make power-tables RUN=R13 (release 1.3's tables came from R12's folders, with
# POWER_BEFORE= POWER_OUT=doc/power_release_1_3.rst)
POWER_BEFORE ?= R12=runs/power_R12.tsv
POWER_OUT ?= doc/power_tables.rst
power-tables:
	@test -n "$(RUN)" || { echo "name the run, for example RUN=R13"; exit 1; }
	python3 scripts/power_breakdown.py --run $(RUN) --target power-tables \
	    --level hopacq_corr=$(SIGNOFF_DIR_hopacq_corr) --level hopacq=$(SIGNOFF_DIR_hopacq) \
	    $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) --tsv runs/power_$(RUN).tsv --out $(POWER_OUT)

test-own-checks: test-check-floorplan test-scan-chains test-timing-checks test-layout-checks test-check-spares test-reset-x \
    test-mutant-proofs test-macro-clocks test-speed-gap

# full sign-off from the sources at both grades, the partition of a grade before its top, whose
# run reads the partition's report. The own checks time the layouts at 172.8 MHz, the grade they
# are closed at, on that grade's sign-off runs.
SIGNOFF_ARGS ?=
SIGNOFF_GRADES := 153 172
grade_config_153 = signoff/$1.toml
grade_config_172 = signoff/$1-172.toml
grade_dir_153 = $(SIGNOFF_DIR_$1)
grade_dir_172 = $(SIGNOFF_DIR_$1-172)

signoff: route-all handoff
	$(MAKE) -j2 $(SIGNOFF_GRADES:%=signoff-grade-%) THREADS=$(THREADS)
	$(MAKE) own-checks test-own-checks SIGNOFF_DIR_hopacq_corr=$(SIGNOFF_DIR_hopacq_corr-172) \
	    SIGNOFF_DIR_hopacq=$(SIGNOFF_DIR_hopacq-172)

# one grade, both levels: make signoff-grade-172 (after route-all and handoff)
define grade_rule
signoff-grade-$1:
	$$(SIGNOFF) run $$(call grade_config_$1,hopacq_corr) -j $$(THREADS) --out $$(call grade_dir_$1,hopacq_corr) $$(SIGNOFF_ARGS)
	$$(SIGNOFF) run $$(call grade_config_$1,hopacq) -j $$(THREADS) -D partition_run=$$(call grade_dir_$1,hopacq_corr) \
	    --out $$(call grade_dir_$1,hopacq) $$(SIGNOFF_ARGS)
endef
$(foreach grade,$(SIGNOFF_GRADES),$(eval $(call grade_rule,$(grade))))

ci: test-model check-cases kit-views test-kit-views test-bench-runs bench coverage mutants mutant-proofs route-all routed-layout \
    test-routed-layout scan-chains-all scan-shift-all check-floorplan-all check-floorplan-final-all early equivalence-all reset-x \
    test-own-checks unit-equivalence test-unit-equivalence gate-proofs test-gate-proofs miter-proofs test-miter-proofs
