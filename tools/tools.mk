include flow/tech/tech.mk

THREADS ?= 4
LEVEL ?= hopacq_corr

# commands
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM := poppy sim --threads $(THREADS)
# a netlist with the kit's cell models: $(call SIM_NETLIST,FILE_LIST,TOP)
SIM_NETLIST = $(SIM) -nospecify -f $(1) --top $(2)
EQCHECK := eqcheck
# steps that use the router's own commands, sourced by name by the stage scripts
STAGE_HOOKS := tools/hooks

# sources of each level: its design file, else the top's, else every rtl/*.sv with the package first
design_json_hopacq := design.json
design_json_hopacq_corr := designs/hopacq_corr.json
rtl_files = $(shell for file in $(design_json_$(1)) design.json; do \
    if [ -f $$file ]; then jq -r '.files[]' $$file; exit; fi; done; \
    echo rtl/hopacq_pkg.sv; ls rtl/*.sv | grep -vx rtl/hopacq_pkg.sv)

synth_json_hopacq := design.json
synth_json_hopacq_corr := designs/hopacq_corr.json
synth_rtl_files = $(shell jq -r '.files[]' $(synth_json_$(1)))

# the partition is a black box at the top, where its four instances stay
blackboxes_hopacq := hopacq_corr
blackboxes_hopacq_corr :=

synth_libs = $(LIB_SLOW) $(call sram_libs,$(1),slow_1p08V_125C)
synth_lefs = $(TECH_LEF) $(CELL_LEF) $(call sram_lefs,$(1))
# synthesis maps for the 153.6 MHz grade's clock; layout closes the 172.8 MHz grade on that netlist
SYNTH_CORE_PERIOD ?= 6.51
synth_inputs = constraints/$(1).func.sdc tools/synth.tcl flow/tech/layer_rc.tcl \
    $(TECH_DIR)/dont_use_synth.txt $(TECH_DIR)/tie_cells.txt
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call synth_rules,LEVEL,OUT_DIR,RTL_FILES)
define synth_rules
$(2)/1_synth.sha256: FORCE $(TECH_LISTS)
	$$(call input_stamp,$$(call synth_inputs,$(1)) $(3),$(SYNTH_VERSION) SYNTH_CORE_PERIOD=$(SYNTH_CORE_PERIOD) $(3) $$(call synth_libs,$(1)) $$(call synth_lefs,$(1)) $(blackboxes_$(1)))

$(2)/1_synth.v $(2)/1_synth.stats &: $(2)/1_synth.sha256
	mkdir -p $(2)/logs
	rm -rf $(2)/1_synth.stages
	LEVEL=$(1) TOP=$(1) OUT_DIR=$(2) THREADS=$(THREADS) \
	LIB_FILES='$$(call synth_libs,$(1))' LEF_FILES='$$(call synth_lefs,$(1))' \
	LAYER_RC=flow/tech/layer_rc.tcl DONT_USE_FILE=$(TECH_DIR)/dont_use_synth.txt TIE_FILE=$(TECH_DIR)/tie_cells.txt \
	RTL_FILES='$(3)' BLACKBOXES='$(blackboxes_$(1))' \
	CORE_PERIOD=$(SYNTH_CORE_PERIOD) SDC_FILE=constraints/$(1).func.sdc SDC_DIR=/opt/signoff GATESYN_CACHE=$(abspath $(TECH_DIR))/gatesyn-cache \
	$(SYNTH) tools/synth.tcl > $(2)/logs/1_synth.log 2>&1 || { tail -20 $(2)/logs/1_synth.log; exit 1; }
endef
$(foreach level,hopacq_corr hopacq,$(eval $(call synth_rules,$(level),build/$(level),$(call synth_rtl_files,$(level)))))

.PHONY: synth cell-count eqcheck
synth: build/$(LEVEL)/1_synth.v

cell-count: build/hopacq_corr/1_synth.stats build/hopacq/1_synth.stats
	@for level in hopacq_corr hopacq; do \
	    awk -v level=$$level '{ value[$$1] = $$2 } END { printf "%-12s %7d cells  %6.2f um2 mean  %5d registers  %4d s\n", \
	        level, value["cells"], value["mean_cell_area_um2"], value["registers"], value["runtime_s"] }' build/$$level/1_synth.stats; \
	done

# equivalence of a level's netlist to its RTL, the synthesized one unless EQ_NETLIST names another
EQ_NETLIST ?= build/$(LEVEL)/1_synth.v
EQ_STAGES ?= build/$(LEVEL)/1_synth.stages
eqcheck: $(EQ_NETLIST)
	LIB_FILES='$(call synth_libs,$(LEVEL))' RTL_FILES='$(call rtl_files,$(LEVEL))' BLACKBOXES='$(blackboxes_$(LEVEL))' \
	THREADS=$(THREADS) tclsh tools/eqcheck/run.tcl $(LEVEL) $(EQ_NETLIST) $(EQ_STAGES) build/eq/$(LEVEL)

# equivalence of one unit, synthesized alone, with its base copy:
# $(call prove_unit,UNIT,DIR,RTL_FILES,BASE_FILES,MODE), each file list with the package first,
# MODE replace (any power-up of the base) or reset (both from the reset)
UNIT_LIBS := $(LIB_SLOW) $(foreach macro,$(sort $(SRAMS_hopacq) $(SRAMS_hopacq_corr)),$(KIT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
UNIT_CLOCK_NS = $(shell jq -r '.clocks[] | select(.port == "clk_core") | .period_ns' design.json)
UNIT_EQ_BUDGET_S := 1800
UNIT_EQ_RESET_CYCLES := 1
prove_unit = LIB_FILES='$(UNIT_LIBS)' LEF_FILES='$(TECH_LEF) $(CELL_LEF)' LAYER_RC=flow/tech/layer_rc.tcl \
    DONT_USE_FILE=$(TECH_DIR)/dont_use_synth.txt TIE_FILE=$(TECH_DIR)/tie_cells.txt \
    GATESYN_CACHE=$(abspath $(TECH_DIR))/gatesyn-cache CLOCK_PERIOD=$(UNIT_CLOCK_NS) BUDGET_S=$(UNIT_EQ_BUDGET_S) \
    EQ_MODE=$(5) RESET_CYCLES=$(UNIT_EQ_RESET_CYCLES) \
    RTL_FILES='$(3)' BASE_FILES='$(4)' THREADS=$(THREADS) tclsh tools/eqcheck/unit.tcl $(1) $(2)

# tool-neutral name for the project's make targets
.PHONY: equivalence
equivalence: eqcheck
