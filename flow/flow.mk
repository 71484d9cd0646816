include flow/tech/tech.mk

LEVEL ?= hopacq_corr
LEVELS := hopacq_corr hopacq
# each level's last stage
FINAL_hopacq_corr := 9_finish
FINAL_hopacq := 9_finish
THREADS ?= 4
BUILD_DIR ?= build
# wire RC of each level's estimates, fitted to its own extraction
RC_TCL_hopacq_corr ?= flow/tech/layer_rc_hopacq_corr.tcl
RC_TCL_hopacq ?= flow/tech/layer_rc_hopacq.tcl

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
tech_files = $(TECH_DIR)/cells.tcl $(RC_TCL_$1)

stage_env = LEVEL=$1 BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) TECH_DIR=$(TECH_DIR) RC_TCL=$(RC_TCL_$1) \
    FLOW_SDC=$(SDC_$1) FLOW_LEFS="$(LEFS_$1)" FLOW_LIBS="$(LIBS_$1)" STAGE_HOOKS=$(STAGE_HOOKS)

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
        $(call tech_files,$1) $(STAGE_SCRIPTS) flow/scripts/2_floorplan.tcl $(filter-out %/pdn.tcl %/placement.tcl,$(wildcard flow/$1/*.tcl)) FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^),$1)

$(BUILD_DIR)/$1/stamps/3_pdn.sha: $(BUILD_DIR)/$1/2_floorplan.odb $(SDC_$1) $(LIBS_$1) \
        $(call tech_files,$1) $(STAGE_SCRIPTS) flow/scripts/3_pdn.tcl flow/$1/pdn.tcl flow/$1/settings.tcl FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^),$1)

$(BUILD_DIR)/$1/stamps/4_gplace.sha: $(BUILD_DIR)/$1/3_pdn.odb $(SDC_$1) $(LIBS_$1) \
        $(call tech_files,$1) $(STAGE_SCRIPTS) flow/scripts/4_gplace.tcl flow/$1/settings.tcl FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^),$1)

$(BUILD_DIR)/$1/stamps/5_place.sha: $(BUILD_DIR)/$1/4_gplace.odb $(SDC_$1) $(LIBS_$1) \
        $(call tech_files,$1) $(STAGE_SCRIPTS) flow/scripts/5_place.tcl flow/scripts/ties.tcl flow/scripts/spares.tcl flow/$1/settings.tcl $(wildcard flow/$1/placement.tcl) FORCE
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

check-floorplan-final-$1: $(BUILD_DIR)/$1/$(FINAL_$1).def
	@$(call stage_env,$1) FLOW_LEFS="$$(LEFS_final_$1)" CHECK_DEF=$(BUILD_DIR)/$1/$(FINAL_$1).def CHECK_STAGE=final \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partition abstract, one corner a session
$(BUILD_DIR)/hopacq_corr/stamps/abstract_%.sha: $(BUILD_DIR)/hopacq_corr/5_place.odb $(SDC_hopacq_corr) \
        $(call tech_files,hopacq_corr) flow/scripts/abstract.tcl FORCE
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
    $(LEVELS:%=check-floorplan-%) $(LEVELS:%=test-check-floorplan-%) $(LEVELS:%=check-floorplan-final-%)

# scan, clock tree, routing and finish
# From the clock tree on, each stage times the slow and the fast corner in one session.
STAGE_CORNER_SCRIPTS := $(STAGE_SCRIPTS) flow/scripts/corners.tcl
LIBS_slow_hopacq_corr := $(call kit_libs,slow)
LIBS_fast_hopacq_corr := $(call kit_libs,fast)
LIBS_slow_hopacq := $(call kit_libs,slow) $(BUILD_DIR)/hopacq_corr/views/hopacq_corr_slow.lib
LIBS_fast_hopacq := $(call kit_libs,fast) $(BUILD_DIR)/hopacq_corr/views/hopacq_corr_fast.lib
GDS_hopacq_corr := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS_hopacq_corr:%=$(KIT_SRAM)/gds/%.gds)
GDS_hopacq := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS_hopacq:%=$(KIT_SRAM)/gds/%.gds) \
    $(BUILD_DIR)/hopacq_corr/9_finish.gds
LEFS_final_hopacq_corr := $(KIT_LEFS)
LEFS_final_hopacq := $(KIT_LEFS) $(BUILD_DIR)/hopacq_corr/views/hopacq_corr.lef
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
corner_env = FLOW_LIBS= SLOW_LIBS="$(LIBS_slow_$1)" FAST_LIBS="$(LIBS_fast_$1)" RCX_RULES=$(RCX_RULES)

# inputs of the stages that call the layout tool's hooks
STAGE_HOOK_FILES := flow/scripts/hooks.tcl $(wildcard $(STAGE_HOOKS)/*.tcl)

# $(call corner_stage,LEVEL,STAGE,PREVIOUS[,further inputs])
define corner_stage
$(BUILD_DIR)/$1/stamps/$2.sha: $(BUILD_DIR)/$1/$3.odb $(SDC_$1) $(LIBS_slow_$1) $(LIBS_fast_$1) \
        $(call tech_files,$1) $(STAGE_CORNER_SCRIPTS) flow/scripts/$2.tcl flow/$1/settings.tcl $4 FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^),$1)

$(BUILD_DIR)/$1/$2.odb: $(BUILD_DIR)/$1/stamps/$2.sha
	$$(call run_stage,$1,$2,$2,$$(call corner_env,$1))

$(BUILD_DIR)/$1/$2.def: $(BUILD_DIR)/$1/$2.odb ;
endef

# the routed partition's antenna values go onto its master at the top
BLOCK_LEFS_hopacq_corr :=
BLOCK_LEFS_hopacq := $(BUILD_DIR)/hopacq_corr/views/hopacq_corr.lef

define backend_rules
$(BUILD_DIR)/$1/stamps/5s_scan.sha: $(BUILD_DIR)/$1/5_place.odb $(SDC_$1) $(LIBS_$1) $(BLOCK_LEFS_$1) \
        $(call tech_files,$1) $(STAGE_SCRIPTS) flow/scripts/5s_scan.tcl flow/scripts/block_antenna.tcl flow/$1/settings.tcl FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^),$1)

$(BUILD_DIR)/$1/5s_scan.odb: $(BUILD_DIR)/$1/stamps/5s_scan.sha
	$$(call run_stage,$1,5s_scan,5s_scan,BLOCK_LEFS="$(BLOCK_LEFS_$1)")

$(BUILD_DIR)/$1/5s_scan.def: $(BUILD_DIR)/$1/5s_scan.odb ;

$(call corner_stage,$1,6_cts,5s_scan,flow/$1/macro_clocks.txt $(STAGE_HOOK_FILES))
$(call corner_stage,$1,7_groute,6_cts,flow/scripts/route_capacity.tcl $(STAGE_HOOK_FILES))
$(call corner_stage,$1,8_droute,7_groute,flow/scripts/route_capacity.tcl $(STAGE_HOOK_FILES))
$(call corner_stage,$1,8_eco,8_droute,flow/scripts/route_capacity.tcl $(STAGE_HOOK_FILES))
$(call corner_stage,$1,9_finish,8_eco)

$(BUILD_DIR)/$1/9_finish.v $(BUILD_DIR)/$1/9_finish.spef: $(BUILD_DIR)/$1/9_finish.odb ;

$(BUILD_DIR)/$1/9_finish.gds: $(BUILD_DIR)/$1/9_finish.def flow/scripts/gds.py $(GDS_$1)
	@echo "$1 GDS"
	@klayout -zz -r flow/scripts/gds.py -rd def_file=$(BUILD_DIR)/$1/9_finish.def -rd out_file=$$@ \
	    -rd lef_files="$$(abspath $(LEFS_final_$1))" -rd gds_files="$$(abspath $(GDS_$1))" \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map > $(BUILD_DIR)/$1/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/$1/logs/gds.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# A metal-only change of the top: spares joined and the touched nets routed again on the final
# routed database, every cell and the base layers kept. The table that stands is release 1.3's
# change of release 1.2's layout, kept as the example of the procedure; it fits no later layout.
$(eval $(call corner_stage,hopacq,10_metal_eco,9_finish,flow/eco/rt_queue.tcl flow/scripts/route_capacity.tcl $(STAGE_HOOK_FILES)))

$(BUILD_DIR)/hopacq/10_metal_eco.v $(BUILD_DIR)/hopacq/10_metal_eco.spef: $(BUILD_DIR)/hopacq/10_metal_eco.odb ;

$(BUILD_DIR)/hopacq/10_metal_eco.gds: $(BUILD_DIR)/hopacq/10_metal_eco.def flow/scripts/gds.py $(GDS_hopacq)
	@echo "hopacq metal eco GDS"
	@klayout -zz -r flow/scripts/gds.py -rd def_file=$(BUILD_DIR)/hopacq/10_metal_eco.def -rd out_file=$@ \
	    -rd lef_files="$(abspath $(LEFS_final_hopacq))" -rd gds_files="$(abspath $(GDS_hopacq))" \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map > $(BUILD_DIR)/hopacq/logs/gds_metal_eco.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/hopacq/logs/gds_metal_eco.log; exit 1; }

metal-eco: $(BUILD_DIR)/hopacq/10_metal_eco.gds

scan: $(BUILD_DIR)/$(LEVEL)/5s_scan.odb
cts: $(BUILD_DIR)/$(LEVEL)/6_cts.odb
groute: $(BUILD_DIR)/$(LEVEL)/7_groute.odb
route: $(BUILD_DIR)/$(LEVEL)/8_droute.odb
eco: $(BUILD_DIR)/$(LEVEL)/8_eco.odb
finish: $(BUILD_DIR)/$(LEVEL)/9_finish.odb
gds: $(BUILD_DIR)/$(LEVEL)/9_finish.gds

.PHONY: scan cts groute route eco finish gds metal-eco

# scan shift through every chain of the final netlist
SCAN_MODELS := $(KIT_CELLS)/verilog/sg13g2_udp.v $(KIT_CELLS)/verilog/sg13g2_stdcell.v \
    $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_MODELS_hopacq_corr := $(SCAN_MODELS) $(SRAMS_hopacq_corr:%=$(KIT_SRAM)/verilog/%.v)
SCAN_MODELS_hopacq := $(SCAN_MODELS) $(LAYOUT_SRAMS:%=$(KIT_SRAM)/verilog/%.v) $(BUILD_DIR)/hopacq_corr/9_finish.v
# the top's scan ports 8p+15 to 8p+8 carry the chains of partition p
SCAN_CHAINS_hopacq_corr := $(BUILD_DIR)/hopacq_corr/scan/chains.txt
SCAN_CHAINS_hopacq := $(BUILD_DIR)/hopacq/scan/chains.txt \
    $(BUILD_DIR)/hopacq_corr/scan/chains.txt@u_corr0:8 $(BUILD_DIR)/hopacq_corr/scan/chains.txt@u_corr1:16 \
    $(BUILD_DIR)/hopacq_corr/scan/chains.txt@u_corr2:24 $(BUILD_DIR)/hopacq_corr/scan/chains.txt@u_corr3:32
scan_shift_args = $1 "$(SCAN_CHAINS_$1)" $(BUILD_DIR)/$1/scan/$2 $(SCAN_MODELS_$1) $(BUILD_DIR)/$1/$(FINAL_$1).v

define scan_shift_rules
scan-shift-$1: $(BUILD_DIR)/$1/$(FINAL_$1).v
	@test -n "$(SIM_NETLIST)" || { echo "SIM_NETLIST is not defined: include tools/tools.mk"; exit 1; }
	@SCAN_SIM='$$(call SIM_NETLIST,%f,scan_tb)' tclsh scripts/scan_shift.tcl $$(call scan_shift_args,$1,shift)

test-scan-shift-$1: $(BUILD_DIR)/$1/$(FINAL_$1).v
	@test -n "$(SIM_NETLIST)" || { echo "SIM_NETLIST is not defined: include tools/tools.mk"; exit 1; }
	@SCAN_SIM='$$(call SIM_NETLIST,%f,scan_tb)' tclsh tests/test_scan_shift.tcl $$(call scan_shift_args,$1,test)
endef

$(foreach level,$(LEVELS),$(eval $(call scan_shift_rules,$(level))))

scan-shift: scan-shift-$(LEVEL)
test-scan-shift: test-scan-shift-$(LEVEL)

.PHONY: scan-shift test-scan-shift $(LEVELS:%=scan-shift-%) $(LEVELS:%=test-scan-shift-%)

# timing and abstract views from the routed database, one corner a session
# The partition's views feed the top's stages; the top's are hand-off views.
VIEWS := $(BUILD_DIR)/hopacq_corr/views
view_libs_hopacq_corr = $(call kit_libs,$1)
view_libs_hopacq = $(call kit_libs,$1) $(VIEWS)/hopacq_corr_$1.lib

define view_rules
$(BUILD_DIR)/$1/stamps/views_%.sha: $(BUILD_DIR)/$1/$(FINAL_$1).odb $(BUILD_DIR)/$1/$(FINAL_$1).spef \
        $(SDC_$1) $(call tech_files,$1) flow/scripts/views.tcl $(if $(filter hopacq,$1),$(VIEWS)/hopacq_corr_%.lib) FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^),$$*)

$(BUILD_DIR)/$1/views/$1_%.lib: $(BUILD_DIR)/$1/stamps/views_%.sha
	$$(call run_stage,$1,views,views_$$*,CORNER=$$* FLOW_LIBS= CORNER_LIBS="$$(call view_libs_$1,$$*)" VIEWS_STAGE=$(FINAL_$1))

# the slow session also writes the LEF
$(BUILD_DIR)/$1/views/$1.lef: $(BUILD_DIR)/$1/views/$1_slow.lib ;

.NOTINTERMEDIATE: $(foreach corner,slow typ fast,$(BUILD_DIR)/$1/stamps/views_$(corner).sha)

views-$1: $(BUILD_DIR)/$1/views/$1.lef $(foreach corner,slow typ fast,$(BUILD_DIR)/$1/views/$1_$(corner).lib) \
       $(BUILD_DIR)/$1/$(FINAL_$1).v $(BUILD_DIR)/$1/$(FINAL_$1).gds
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

views: views-hopacq_corr

# hand-off views of the block: the top's GDS (partitions merged in), LEF, Liberty at three corners,
# the netlist and SPEF of both levels, and the SDC of each mode
HANDOFF := $(BUILD_DIR)/handoff
handoff: views-hopacq_corr views-hopacq
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD_DIR)/hopacq/$(FINAL_hopacq).gds $(HANDOFF)/hopacq.gds
	cp $(BUILD_DIR)/hopacq/views/hopacq.lef $(BUILD_DIR)/hopacq/views/hopacq_*.lib $(HANDOFF)/
	cat $(BUILD_DIR)/hopacq/$(FINAL_hopacq).v $(BUILD_DIR)/hopacq_corr/$(FINAL_hopacq_corr).v > $(HANDOFF)/hopacq.v
	cp $(BUILD_DIR)/hopacq/$(FINAL_hopacq).spef $(HANDOFF)/hopacq.spef
	cp $(BUILD_DIR)/hopacq_corr/$(FINAL_hopacq_corr).spef $(HANDOFF)/hopacq_corr.spef
	cp constraints/hopacq.func.sdc constraints/hopacq.shift.sdc $(HANDOFF)/
	cd $(HANDOFF) && sha256sum * > SHA256SUMS

.PHONY: views handoff $(LEVELS:%=views-%)

# picture of the whole block from the merged GDS, for the README
# with the top's spare clusters marked in red
doc/img/hopacq_gds.png: $(BUILD_DIR)/hopacq/$(FINAL_hopacq).gds flow/scripts/gds_picture.py
	klayout -zz -r flow/scripts/gds_picture.py -rd gds_file=$< -rd layer_props=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd clusters=$(BUILD_DIR)/hopacq/reports/spares.txt -rd mark_size=36 \
	    -rd out_file=$@ -rd width=640 -rd height=400

# zoom on the top's metal-only change: touched nets in red, joined spares in blue
doc/img/hopacq_metal_eco.png: $(BUILD_DIR)/hopacq/10_metal_eco.gds flow/scripts/eco_picture.py
	klayout -zz -r flow/scripts/eco_picture.py -rd gds_file=$< -rd layer_props=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd def_file=$(BUILD_DIR)/hopacq/10_metal_eco.def -rd nets_file=$(BUILD_DIR)/hopacq/reports/10_metal_eco_nets.txt \
	    -rd table_file=$(BUILD_DIR)/hopacq/reports/10_metal_eco_table.txt -rd margin_um=8 \
	    -rd out_file=$@ -rd width=800 -rd height=600

picture: doc/img/hopacq_gds.png

.PHONY: picture
