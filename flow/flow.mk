include flow/tech/tech.mk

LEVEL ?= hopacq_corr
LEVELS := hopacq_corr hopacq
THREADS ?= 4
BUILD_DIR ?= build
RC_TCL ?= flow/tech/layer_rc.tcl

# kit views
# Layout reads the technology and cell views of the kit's flow platform, which sign-off's
# checks take as the kit's own.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_SRAMS := $(sort $(SRAMS_hopacq) $(SRAMS_hopacq_corr))
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(LAYOUT_SRAMS:%=$(KIT_SRAM)/lef/%.lef)

CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
kit_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$1).lib $(LAYOUT_SRAMS:%=$(KIT_SRAM)/lib/%_$(SRAM_CORNER_$1).lib)

# the partition enters the top as its abstract
ABSTRACT := $(BUILD_DIR)/hopacq_corr/abstract
LEFS_hopacq_corr := $(KIT_LEFS)
LEFS_hopacq := $(KIT_LEFS) $(ABSTRACT)/hopacq_corr.lef
LIBS_hopacq_corr := $(call kit_libs,slow)
LIBS_hopacq := $(call kit_libs,slow) $(ABSTRACT)/hopacq_corr_slow.lib
SDC_hopacq_corr ?= constraints/hopacq_corr.flow.sdc
SDC_hopacq ?= constraints/hopacq.flow.sdc

STAGE_SCRIPTS := flow/scripts/setup.tcl flow/scripts/timing.tcl flow/scripts/measure.tcl flow/scripts/report.tcl
TECH_FILES := $(TECH_DIR)/cells.tcl $(RC_TCL)

stage_env = LEVEL=$1 BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) TECH_DIR=$(TECH_DIR) RC_TCL=$(RC_TCL) \
    FLOW_SDC=$(SDC_$1) FLOW_LEFS="$(LEFS_$1)" FLOW_LIBS="$(LIBS_$1)"

# $(call run_stage,LEVEL,SCRIPT,LOG[,extra environment])
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not defined: include tools/tools.mk"; exit 1; }
	@mkdir -p $(BUILD_DIR)/$1/logs
	@echo "$1 $3"
	@$(call stage_env,$1) $4 $(PNR) flow/scripts/$2.tcl > $(BUILD_DIR)/$1/logs/$3.log 2>&1 \
	    || { tail -30 $(BUILD_DIR)/$1/logs/$3.log; exit 1; }
endef

define level_rules
$(BUILD_DIR)/$1/stamps/2_floorplan.sha: $(BUILD_DIR)/$1/1_synth.v $(SDC_$1) $(LEFS_$1) $(LIBS_$1) \
        $(TECH_FILES) $(STAGE_SCRIPTS) flow/scripts/2_floorplan.tcl $(filter-out %/pdn.tcl,$(wildcard flow/$1/*.tcl)) FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^),$1)

$(BUILD_DIR)/$1/stamps/3_pdn.sha: $(BUILD_DIR)/$1/2_floorplan.odb $(SDC_$1) $(LIBS_$1) \
        $(TECH_FILES) $(STAGE_SCRIPTS) flow/scripts/3_pdn.tcl flow/$1/pdn.tcl flow/$1/settings.tcl FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^),$1)

$(BUILD_DIR)/$1/stamps/4_gplace.sha: $(BUILD_DIR)/$1/3_pdn.odb $(SDC_$1) $(LIBS_$1) \
        $(TECH_FILES) $(STAGE_SCRIPTS) flow/scripts/4_gplace.tcl flow/$1/settings.tcl FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^),$1)

$(BUILD_DIR)/$1/stamps/5_place.sha: $(BUILD_DIR)/$1/4_gplace.odb $(SDC_$1) $(LIBS_$1) \
        $(TECH_FILES) $(STAGE_SCRIPTS) flow/scripts/5_place.tcl flow/$1/settings.tcl FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^),$1)

$(BUILD_DIR)/$1/2_floorplan.odb: $(BUILD_DIR)/$1/stamps/2_floorplan.sha
	$$(call run_stage,$1,2_floorplan,2_floorplan)

$(BUILD_DIR)/$1/3_pdn.odb: $(BUILD_DIR)/$1/stamps/3_pdn.sha
	$$(call run_stage,$1,3_pdn,3_pdn)

$(BUILD_DIR)/$1/4_gplace.odb: $(BUILD_DIR)/$1/stamps/4_gplace.sha
	$$(call run_stage,$1,4_gplace,4_gplace)

$(BUILD_DIR)/$1/5_place.odb: $(BUILD_DIR)/$1/stamps/5_place.sha
	$$(call run_stage,$1,5_place,5_place)

$(BUILD_DIR)/$1/2_floorplan.def: $(BUILD_DIR)/$1/2_floorplan.odb ;
$(BUILD_DIR)/$1/3_pdn.def: $(BUILD_DIR)/$1/3_pdn.odb ;
$(BUILD_DIR)/$1/4_gplace.def: $(BUILD_DIR)/$1/4_gplace.odb ;
$(BUILD_DIR)/$1/5_place.def: $(BUILD_DIR)/$1/5_place.odb ;

$(BUILD_DIR)/$1/reports/5_place.png: $(BUILD_DIR)/$1/5_place.def flow/scripts/image.tcl
	@echo "$1 picture"
	@$(call stage_env,$1) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/image.tcl \
	    > $(BUILD_DIR)/$1/logs/image.log 2>&1 || { tail -20 $(BUILD_DIR)/$1/logs/image.log; exit 1; }

check-floorplan-$1: $(BUILD_DIR)/$1/5_place.def
	@$(call stage_env,$1) CHECK_DEF=$(BUILD_DIR)/$1/5_place.def CHECK_STAGE=place \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

test-check-floorplan-$1: $(BUILD_DIR)/$1/5_place.def
	@$(call stage_env,$1) CHECK_DEF=$(BUILD_DIR)/$1/5_place.def CHECK_STAGE=place tclsh tests/test_check_floorplan.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partition abstract, one corner a session
$(BUILD_DIR)/hopacq_corr/stamps/abstract_%.sha: $(BUILD_DIR)/hopacq_corr/5_place.odb $(SDC_hopacq_corr) \
        $(TECH_FILES) flow/scripts/abstract.tcl FORCE
	$(call input_stamp,$(filter-out FORCE,$^),$*)

$(ABSTRACT)/hopacq_corr_%.lib: $(BUILD_DIR)/hopacq_corr/stamps/abstract_%.sha
	$(call run_stage,hopacq_corr,abstract,abstract_$*,CORNER=$* FLOW_LIBS="$(call kit_libs,$*)")

# the slow session also writes the LEF
$(ABSTRACT)/hopacq_corr.lef: $(ABSTRACT)/hopacq_corr_slow.lib ;

.NOTINTERMEDIATE: $(foreach corner,slow typ fast,$(BUILD_DIR)/hopacq_corr/stamps/abstract_$(corner).sha)

floorplan: $(BUILD_DIR)/$(LEVEL)/2_floorplan.odb
pdn: $(BUILD_DIR)/$(LEVEL)/3_pdn.odb
gplace: $(BUILD_DIR)/$(LEVEL)/4_gplace.odb
place: $(BUILD_DIR)/$(LEVEL)/5_place.odb $(BUILD_DIR)/$(LEVEL)/reports/5_place.png
abstract: $(ABSTRACT)/hopacq_corr.lef $(ABSTRACT)/hopacq_corr_slow.lib \
          $(ABSTRACT)/hopacq_corr_typ.lib $(ABSTRACT)/hopacq_corr_fast.lib
check-floorplan: check-floorplan-$(LEVEL)
test-check-floorplan: $(LEVELS:%=test-check-floorplan-%)

# partition first: the top reads its abstract
place-all:
	$(MAKE) place LEVEL=hopacq_corr
	$(MAKE) abstract
	$(MAKE) place LEVEL=hopacq

.PHONY: floorplan pdn gplace place abstract place-all check-floorplan test-check-floorplan \
    $(LEVELS:%=check-floorplan-%) $(LEVELS:%=test-check-floorplan-%)
