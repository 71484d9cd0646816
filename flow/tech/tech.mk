ifndef TECH_MK_INCLUDED
TECH_MK_INCLUDED := 1

# kit
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_CELLS := $(KIT)/libs.ref/sg13g2_stdcell
KIT_SRAM := $(KIT)/libs.ref/sg13g2_sram
KIT_EXCLUDES := $(KIT)/libs.tech/librelane/sg13g2_stdcell/synth_exclude.cells \
                $(KIT)/libs.tech/librelane/sg13g2_stdcell/pnr_exclude.cells

TECH_LEF := $(KIT_CELLS)/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_CELLS)/lef/sg13g2_stdcell.lef
LIB_SLOW := $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP := $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST := $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# SRAM kinds at each level, and their views by corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m55C)
SRAMS_hopacq := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAMS_hopacq_corr := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
sram_lefs = $(foreach macro,$(SRAMS_$(1)),$(KIT_SRAM)/lef/$(macro).lef)
sram_libs = $(foreach macro,$(SRAMS_$(1)),$(KIT_SRAM)/lib/$(macro)_$(2).lib)

# the core clock's period that synthesis and layout close at: both levels are closed at the
# 172.8 MHz grade and signed off at it and at 153.6 MHz on the same layout. The SDCs read it
# from the environment, and every stamp below counts it as a setting
CORE_PERIOD ?= 5.787
export CORE_PERIOD

# a stamp that changes only with the content of its inputs and settings, so that make follows
# content and not dates: $(call input_stamp,FILES,SETTINGS) as the recipe of a FORCE'd stamp
define input_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.list
@echo '$(2)' >> $@.list
@echo 'CORE_PERIOD=$(CORE_PERIOD)' >> $@.list
@sha256sum < $@.list > $@.new
@rm -f $@.list
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# cell lists derived from the kit
TECH_DIR := build/tech
TECH_LISTS := $(TECH_DIR)/dont_use.txt $(TECH_DIR)/dont_use_synth.txt $(TECH_DIR)/cts_cells.txt \
              $(TECH_DIR)/hold_cells.txt $(TECH_DIR)/tie_cells.txt $(TECH_DIR)/cells.tcl
TECH_INPUTS := flow/tech/cells.tcl flow/tech/layer_rc.tcl $(LIB_TYP) $(CELL_LEF) $(KIT_EXCLUDES)

$(TECH_DIR)/cells.sha256: FORCE
	$(call input_stamp,$(TECH_INPUTS),$(TECH_INPUTS))

$(TECH_LISTS) &: $(TECH_DIR)/cells.sha256
	tclsh flow/tech/cells.tcl $(TECH_DIR) $(LIB_TYP) $(CELL_LEF) flow/tech/layer_rc.tcl $(KIT_EXCLUDES)

.PHONY: tech layer-rc FORCE
tech: $(TECH_LISTS)

# rewrites the committed first values from the kit's rules, which correlation replaces later
layer-rc:
	tclsh flow/tech/derive_rc.tcl $(KIT)/libs.tech/librelane/openrcx/ihp-sg13g2.nom.magic.rules \
	    $(TECH_LEF) $(KIT)/libs.tech/parasitics/itf/sg13g2_typ.itf > flow/tech/layer_rc.tcl.new
	mv flow/tech/layer_rc.tcl.new flow/tech/layer_rc.tcl

FORCE:

endif
