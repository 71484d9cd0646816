# units with clock gates on their existing enables, each proved equal to its release 1.3 RTL
GATED_UNITS := chz_pfb chz_reorder corr_cfar corr_cfg corr_lane fft_butterfly1 fft_butterfly2 hyp_metric hyp_rank \
    hyp_seqtest rt_out \
    sram_1p_256x16 sram_1p_256x32 sram_1p_64x64 sram_2p_256x32
# corr_dwell and regs_core are left out, since release 1.6 changed their function: the dwell metric
# counts only the correlations whose window lies in their dwell, and regs_core answers a coefficient
# write in the cycle of the RAM write and holds its answer through a core reset

# Units whose gated stages load only after their source changed. Their registers equal release
# 1.3's in every state reachable from reset, so they are proved from reset.
SEQUENTIAL_UNITS := corr_mag hyp_sweep
# smp_in was proved so before its gates took the reset term; since then the tool finds no relation
# between its registers (exit 2), so its taps rest on make gate-proofs (held_taps_current).

# corr_mag's result_move is driven by hopacq_corr, so the unit is proved inside a wrapper that
# drives it as the partition does, with the reference's own wrapper
UNIT_WRAPPER_corr_mag := corr_mag_chain

BASE_RELEASE := 9bdd286
BASE_RTL := rtl/base
UNIT_EQ_DIR := build/unit-eq
UNIT_EQ_TESTS := tests/unit_equivalence

proved_units = $(GATED_UNITS) $(SEQUENTIAL_UNITS)

# copies in rtl/base: the proved units and any other copy held there
base_units = $(sort $(proved_units) $(basename $(notdir $(wildcard $(BASE_RTL)/*.sv))))

# the design's RTL, and the same with every base copy in place (the clock gate wrapper's too), package first
UNIT_RTL_FILES = rtl/hopacq_pkg.sv $(filter-out rtl/hopacq_pkg.sv,$(wildcard rtl/*.sv))
UNIT_BASE_FILES = rtl/hopacq_pkg.sv $(base_units:%=$(BASE_RTL)/%.sv) \
    $(filter-out rtl/hopacq_pkg.sv $(base_units:%=rtl/%.sv),$(wildcard rtl/*.sv))

# top, RTL and reference files of one unit, with its wrapper where it has one
unit_top = $(or $(UNIT_WRAPPER_$(1)),$(1))
unit_rtl = $(UNIT_RTL_FILES) $(if $(UNIT_WRAPPER_$(1)),$(UNIT_EQ_TESTS)/$(UNIT_WRAPPER_$(1)).sv)
unit_base = $(UNIT_BASE_FILES) $(if $(UNIT_WRAPPER_$(1)),$(UNIT_EQ_TESTS)/$(UNIT_WRAPPER_$(1))_base.sv)
prove_listed = $(call prove_unit,$(call unit_top,$(1)),$(UNIT_EQ_DIR)/$(1),$(call unit_rtl,$(1)),$(call unit_base,$(1)),$(2)) \
    || failed="$$failed $(1)";

.PHONY: base-rtl check-base-rtl unit-equivalence test-unit-equivalence gate-proofs test-gate-proofs

base-rtl:
	@for unit in $(base_units); do \
	    git show $(BASE_RELEASE):rtl/$$unit.sv > $(BASE_RTL)/$$unit.sv.new || { rm -f $(BASE_RTL)/$$unit.sv.new; exit 1; }; \
	    mv $(BASE_RTL)/$$unit.sv.new $(BASE_RTL)/$$unit.sv; \
	    echo "$(BASE_RTL)/$$unit.sv from $(BASE_RELEASE)"; \
	done

# A clone without the release commit cannot compare the copies. Each copy is then reported as not
# compared and the check fails, since a copy that was never compared must not pass.
check-base-rtl:
	@failed=0; \
	git cat-file -e '$(BASE_RELEASE)^{commit}' 2>/dev/null && release=yes || release=; \
	for unit in $(base_units); do \
	    file=$(BASE_RTL)/$$unit.sv; \
	    if [ ! -f $$file ]; then echo "$$file  missing, make base-rtl writes it"; failed=1; \
	    elif [ -z "$$release" ]; then echo "$$file  not compared, commit $(BASE_RELEASE) is not in this clone"; failed=1; \
	    elif ! git cat-file -e $(BASE_RELEASE):rtl/$$unit.sv 2>/dev/null; then \
	        echo "$$file  not compared, $(BASE_RELEASE) has no rtl/$$unit.sv"; failed=1; \
	    elif git show $(BASE_RELEASE):rtl/$$unit.sv | cmp -s - $$file; then echo "$$file  same as $(BASE_RELEASE)"; \
	    else echo "$$file  differs from $(BASE_RELEASE)"; failed=1; fi; \
	done; \
	exit $$failed

# every reference reads all the base copies, so one that is missing stops the run
unit-equivalence: $(TECH_LISTS)
	@missing=; \
	for unit in $(proved_units); do [ -f $(BASE_RTL)/$$unit.sv ] || missing="$$missing $$unit"; done; \
	if [ -n "$$missing" ]; then echo "unit equivalence: no copy in $(BASE_RTL) of$$missing, make base-rtl writes them"; exit 1; fi
	@mkdir -p $(UNIT_EQ_DIR); \
	failed=; \
	$(foreach unit,$(GATED_UNITS),$(call prove_listed,$(unit),replace)) \
	$(foreach unit,$(SEQUENTIAL_UNITS),$(call prove_listed,$(unit),reset)) \
	if [ -n "$$failed" ]; then \
	    echo "unit equivalence: $$(echo $$failed | wc -w) of $(words $(proved_units)) units failed:$$failed"; exit 1; \
	fi; \
	echo "unit equivalence: $(words $(proved_units)) of $(words $(proved_units)) units equal their release 1.3 RTL"

# The check has to find a gate enable that lost one of its terms, in each mode: UNIT_MUTANT's
# in mode replace, and in mode reset a held stage of SEQUENTIAL_MUTANT that misses a source change.
UNIT_MUTANT := hyp_metric
SEQUENTIAL_MUTANT := hyp_sweep
SEQUENTIAL_PATCH := hyp_sweep_word_move.patch
UNIT_MUTANT_DIR := $(UNIT_EQ_DIR)/mutant
mutant_files = $(patsubst rtl/$(1).sv,$(UNIT_MUTANT_DIR)/rtl/$(1).sv,$(UNIT_RTL_FILES))
prove_mutant = rm -rf $(UNIT_MUTANT_DIR)/$(1) && mkdir -p $(UNIT_MUTANT_DIR)/rtl && cp rtl/$(1).sv $(UNIT_MUTANT_DIR)/rtl/ && \
    patch -s --no-backup-if-mismatch -d $(UNIT_MUTANT_DIR)/rtl -p0 < $(UNIT_EQ_TESTS)/$(2) || exit 1; \
    $(call prove_unit,$(1),$(UNIT_MUTANT_DIR)/$(1),$(call mutant_files,$(1)),$(UNIT_BASE_FILES),$(3)); \
    code=$$?; \
    if [ $$code -eq 1 ]; then echo "test-unit-equivalence: pass, $(1) with $(2) differs from release 1.3"; \
    else echo "test-unit-equivalence: FAIL, exit $$code on $(1) with $(2), where a difference (exit 1) is due"; failed=1; fi;

test-unit-equivalence: $(TECH_LISTS)
	@test -n "$(filter $(UNIT_MUTANT),$(GATED_UNITS))" || { echo "$(UNIT_MUTANT) is not in GATED_UNITS"; exit 1; }
	@test -n "$(filter $(SEQUENTIAL_MUTANT),$(SEQUENTIAL_UNITS))" || { echo "$(SEQUENTIAL_MUTANT) is not in SEQUENTIAL_UNITS"; exit 1; }
	@rm -rf $(UNIT_MUTANT_DIR); \
	failed=0; \
	$(call prove_mutant,$(UNIT_MUTANT),$(UNIT_MUTANT)_enable.patch,replace) \
	$(call prove_mutant,$(SEQUENTIAL_MUTANT),$(SEQUENTIAL_PATCH),reset) \
	exit $$failed

# held-value assertions of the gated stages, proved from reset
GATE_PROOFS_DIR := build/gate-proofs

gate-proofs:
	python3 scripts/gate_proofs.py --out $(GATE_PROOFS_DIR)

# Without the read term the taps miss a bank read, and the proof finds a run from reset. Without
# the bank term they miss a move of tap_bank, which needs a sample after the 256-cycle
# initialization sweep. That run is deeper than the induction, so only its step fails.
test-gate-proofs:
	python3 scripts/gate_proofs.py --out $(GATE_PROOFS_DIR)/test/read --expect FAIL \
	    --patch tests/gate_proofs/smp_in_read_active.patch held_taps_current
	python3 scripts/gate_proofs.py --out $(GATE_PROOFS_DIR)/test/bank --expect UNPROVED \
	    --patch tests/gate_proofs/smp_in_tap_bank.patch held_taps_current

# current RTL and release 1.3's side by side, equal outputs proved from reset
MITERS_DIR := build/miters

.PHONY: miter-proofs test-miter-proofs

miter-proofs:
	python3 scripts/miter_proofs.py --out $(MITERS_DIR)

# A product gate that opens with the operands, not a cycle after them, misses the last product
# of a sample, and a tap gate without the read term misses a bank read. Both show from reset.
test-miter-proofs:
	python3 scripts/miter_proofs.py --out $(MITERS_DIR)/test/product --expect FAIL \
	    --patch tests/miters/fft_multiply_product_move.patch fft_multiply
	python3 scripts/miter_proofs.py --out $(MITERS_DIR)/test/taps --expect FAIL \
	    --patch tests/miters/smp_in_tap_read.patch smp_in
