SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

THREADS ?= 4
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/flow.mk

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff

.PHONY: help FORCE cases check-cases test-model bench mutants early route-all scan-shift-all \
        check-floorplan-all equivalence-all ci

help:
	@echo "make ci              what continuous integration runs"
	@echo "make test-model      reference model tests"
	@echo "make cases           regenerate tests/cases from the model"
	@echo "make bench           sign-off checks lock, design and bench at both levels"
	@echo "make mutants         sign-off mutant check at both levels"
	@echo "make synth LEVEL=L   synthesis of one level (hopacq_corr or hopacq)"
	@echo "make place-all       both levels through placement, partition first"
	@echo "make route-all       both levels to GDS, with the partition's routed views"
	@echo "make scan-shift-all  shift through every scan chain of both final netlists"
	@echo "make early           sign-off constraint check on both placed levels"
	@echo "make equivalence-all equivalence of both final netlists with the RTL"
	@echo "make cell-count      cell count and mean cell area of both levels"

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

mutants:
	$(SIGNOFF) run signoff/hopacq_corr.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/hopacq_corr-mutants
	$(SIGNOFF) run signoff/hopacq.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/hopacq-mutants

# constraints and taps on the placed layouts
early: build/hopacq_corr/5_place.def build/hopacq/5_place.def
	$(SIGNOFF) run signoff/hopacq_corr.toml --early build/hopacq_corr/5_place.def --out $(SIGNOFF_OUT)/hopacq_corr-early
	$(SIGNOFF) run signoff/hopacq.toml --early build/hopacq/5_place.def --out $(SIGNOFF_OUT)/hopacq-early

# both levels to GDS, partition first, since the top reads its routed views
route-all: place-all
	$(MAKE) gds views LEVEL=hopacq_corr
	$(MAKE) gds LEVEL=hopacq

check-floorplan-all: check-floorplan-hopacq_corr check-floorplan-hopacq

scan-shift-all:
	$(MAKE) scan-shift-hopacq_corr test-scan-shift-hopacq_corr
	$(MAKE) scan-shift-hopacq test-scan-shift-hopacq

# the last netlist of the flow, scan held off
equivalence-all:
	$(MAKE) equivalence LEVEL=hopacq_corr EQ_NETLIST=build/hopacq_corr/9_finish.v
	$(MAKE) equivalence LEVEL=hopacq EQ_NETLIST=build/hopacq/9_finish.v

ci: test-model check-cases bench mutants route-all scan-shift-all check-floorplan-all test-check-floorplan early equivalence-all
