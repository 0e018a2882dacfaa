include tools/tools.mk

TOP := olifants
BUILD := build
FLOW_DIR := $(CURDIR)/flow
FUNC_SDC := $(CURDIR)/constraints/func.sdc
SHIFT_SDC := $(CURDIR)/constraints/shift.sdc
PYTHON_EXE ?= python3

# A derivative builds from its own design.json and adds its own settings file, which settings.tcl sources.
DESIGN_JSON ?= design.json
FLOW_VARIANT ?=
SETTINGS := flow/settings.tcl $(if $(FLOW_VARIANT),flow/settings_$(FLOW_VARIANT).tcl)
export FLOW_VARIANT

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/olifants_pkg.sv $(filter-out rtl/olifants_pkg.sv,$(wildcard rtl/*.sv))
endif

# The flow threads are pinned, so that results repeat and other runs can share the machine.
FLOW_THREADS := $(shell sed -n 's/^set thread_count \([0-9]*\).*/\1/p' $(SETTINGS))
PLACE_THREADS := $(shell sed -n 's/^set place_threads \([0-9]*\).*/\1/p' $(SETTINGS))
ROUTE_THREADS := $(shell sed -n 's/^set route_threads \([0-9]*\).*/\1/p' $(SETTINGS))
PLACE_START := $(shell sed -n 's/^set place_start \([a-z]*\).*/\1/p' $(SETTINGS) | tail -1)

export FLOW_DIR FUNC_SDC SHIFT_SDC TOP

.PHONY: all synth floorplan scan pdn global spares place cts route eco finish gds timing picture check-floorplan check-floorplan-fault check-flow flow-ci clean-flow
all: place picture

.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage reruns when the sha256 of its inputs changes. The stamp file is rewritten only then, so its date
# follows the content and make can compare dates as usual. The new sum goes to a file named by the shell's
# process, so that two make calls in one build folder do not write the same file.
define stamp
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(eval $(call stamp,synth,$(RTL_FILES) $(DESIGN_JSON) constraints/func.sdc tools/synth.tcl flow/unit_cells.py $(SETTINGS)))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(BUILD)/synth/files.txt
	SYNTH_DIR=$(CURDIR)/$(BUILD)/synth SYNTH_FILE_LIST=$(CURDIR)/$(BUILD)/synth/files.txt SYNTH_SDC=$(FUNC_SDC) \
	  $(call SYNTH_RUN,tools/synth.tcl) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@python3 flow/unit_cells.py $@ > $(BUILD)/synth/cells_by_unit.rpt
	@cat $(BUILD)/synth/cells_by_unit.rpt

synth: $(BUILD)/synth/$(TOP).v

# LAYOUT STAGES
# stage name, script, threads, inputs
define layout_stage
$(eval $(call stamp,$(1),$(4) $(2) $(SETTINGS) constraints/func.sdc))

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha256
	SYNTH_DIR=$(CURDIR)/$(BUILD)/synth STAGE_DIR=$(CURDIR)/$(BUILD)/$(1) BUILD_DIR=$(CURDIR)/$(BUILD) \
	  $(call LAYOUT_RUN,$(3),$(2),$(BUILD)/$(1)/$(1).log) > /dev/null 2>&1 || (tail -20 $(BUILD)/$(1)/$(1).log; exit 1)
	@cat $(BUILD)/$(1)/$(1).rpt

$(1): $(BUILD)/$(1)/$(TOP).odb
endef

# Every stage writes its DEF beside the database.
$(BUILD)/%/$(TOP).def: $(BUILD)/%/$(TOP).odb ;

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(FLOW_THREADS),$(BUILD)/synth/$(TOP).v))
$(eval $(call layout_stage,scan,flow/scan_swap.tcl,$(FLOW_THREADS),$(BUILD)/floorplan/$(TOP).odb))
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(FLOW_THREADS),$(BUILD)/scan/$(TOP).odb))
$(eval $(call layout_stage,global,flow/global_place.tcl,$(PLACE_THREADS),$(BUILD)/pdn/$(TOP).odb flow/scan_stitch.tcl constraints/shift.sdc))
$(eval $(call layout_stage,spares,flow/spares.tcl,$(FLOW_THREADS),$(BUILD)/global/$(TOP).odb flow/spare_cells.tcl))
$(eval $(call layout_stage,place,flow/place.tcl,$(PLACE_THREADS),$(BUILD)/$(PLACE_START)/$(TOP).odb))
$(eval $(call layout_stage,cts,flow/cts.tcl,$(PLACE_THREADS),$(BUILD)/place/$(TOP).odb flow/reports.tcl flow/scenes.tcl constraints/shift.sdc tools/tools.mk))
$(eval $(call layout_stage,route,flow/route.tcl,$(ROUTE_THREADS),$(BUILD)/cts/$(TOP).odb flow/reports.tcl flow/scenes.tcl constraints/shift.sdc))
$(eval $(call layout_stage,eco,flow/eco.tcl,$(ROUTE_THREADS),$(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP).spef flow/reports.tcl flow/scenes.tcl constraints/shift.sdc))
$(eval $(call layout_stage,final,flow/finish.tcl,$(FLOW_THREADS),$(BUILD)/eco/$(TOP).odb flow/reports.tcl))

finish: final

# The database for sign-off is rebuilt by OpenROAD from the DEF, since it cannot read the router's own.
$(BUILD)/%/$(TOP)_openroad.odb: $(BUILD)/%/$(TOP).odb flow/def_to_odb.tcl
	DEF_IN=$(@D)/$(TOP).def ODB_OUT=$@ openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(@D)/def_to_odb.log flow/def_to_odb.tcl > /dev/null 2>&1 || (tail -20 $(@D)/def_to_odb.log; exit 1)

# GDS
# Cells and macros from their layouts, then the seal ring and the Activ, GatPoly and metal fill in the top
# cell. The kit's seal ring script hands its width to the PCell's north-south side, so the die height goes
# in as the width.
KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
# stage folder
define gds_rule
$(1)/$(TOP).gds: $(1)/$(TOP).odb flow/stream_gds.py flow/fill.py
	GDS_DEF=$(1)/$(TOP).def GDS_OUT=$(1)/$(TOP)_cells.gds $(PYTHON_EXE) flow/stream_gds.py
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd input=$(1)/$(TOP)_cells.gds \
	  -rd output=$(1)/$(TOP)_sealed.gds \
	  -rd width=$$$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ).*/\2/p' $(1)/$(TOP).def | awk '{print $$$$1 / 1000}') \
	  -rd height=$$$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ).*/\1/p' $(1)/$(TOP).def | awk '{print $$$$1 / 1000}') \
	  > $(1)/sealring.log 2>&1 || (tail -20 $(1)/sealring.log; exit 1)
	FILL_IN=$(1)/$(TOP)_sealed.gds FILL_OUT=$(1)/$(TOP).gds FILL_THREADS=$(FLOW_THREADS) $(PYTHON_EXE) flow/fill.py \
	  > $(1)/fill.log 2>&1 || (tail -20 $(1)/fill.log; exit 1)
endef

$(eval $(call gds_rule,$(BUILD)/final))

gds: $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP)_openroad.odb

# PARASITICS
# Extracted by OpenROAD from the DEF, as sign-off extracts them
$(BUILD)/%/$(TOP).spef: $(BUILD)/%/$(TOP).odb flow/extract.tcl
	STAGE_DIR=$(CURDIR)/$(@D) openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(@D)/extract.log flow/extract.tcl > /dev/null 2>&1 || (tail -20 $(@D)/extract.log; exit 1)

# TIMING BY MODE AND CORNER
# One OpenROAD session for each view, as sign-off times them
TIMING_VIEWS := func.slow func.fast shift.slow shift.fast
TIMING_STAGE ?= cts
TIMING_SDC := constraints/func.sdc constraints/shift.sdc constraints/clear_arcs_func.sdc constraints/clear_arcs_shift.sdc
$(BUILD)/%/timing.rpt: $(BUILD)/%/$(TOP).odb flow/timing_report.tcl $(TIMING_SDC) $(SETTINGS)
	@rm -f $@
	@for view in $(TIMING_VIEWS); do \
	  mode=$${view%.*}; corner=$${view#*.}; \
	  STAGE_DIR=$(CURDIR)/$(@D) REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    REPORT_CLEAR_SDC=$(CURDIR)/constraints/clear_arcs_$$mode.sdc \
	    openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) -log $(@D)/timing_$${mode}_$${corner}.log \
	    flow/timing_report.tcl > /dev/null 2>&1 || { tail -5 $(@D)/timing_$${mode}_$${corner}.log; exit 1; }; \
	  cat $(@D)/timing_$${mode}_$${corner}.rpt >> $@; \
	done
	@cat $@

$(BUILD)/route/timing.rpt: $(BUILD)/route/$(TOP).spef
$(BUILD)/final/timing.rpt: $(BUILD)/final/$(TOP).spef

timing: $(BUILD)/$(TIMING_STAGE)/timing.rpt

# CHECKS
$(BUILD)/global/checks_%.rpt: $(BUILD)/global/$(TOP).odb flow/flow_checks.tcl constraints/%.sdc $(SETTINGS)
	STAGE_DIR=$(CURDIR)/$(BUILD)/global CHECK_MODE=$* CHECK_SDC=$(CURDIR)/constraints/$*.sdc \
	  $(call LAYOUT_RUN,$(FLOW_THREADS),flow/flow_checks.tcl,$(BUILD)/global/checks_$*.log) > /dev/null 2>&1 \
	  || (cat $@ 2>/dev/null; tail -3 $(BUILD)/global/checks_$*.log; rm -f $@; exit 1)
	@cat $@

check-flow: $(BUILD)/global/checks_func.rpt $(BUILD)/global/checks_shift.rpt

CHECK_STAGE ?= global
check-floorplan: $(BUILD)/$(CHECK_STAGE)/$(TOP).def
	CHECK_DEF=$(BUILD)/$(CHECK_STAGE)/$(TOP).def openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(BUILD)/$(CHECK_STAGE)/check_floorplan.log flow/check_floorplan.tcl > /dev/null 2>&1 \
	  || (tail -30 $(BUILD)/$(CHECK_STAGE)/check_floorplan.log; exit 1)
	@grep -E '^(PASS|FAIL)' $(BUILD)/$(CHECK_STAGE)/check_floorplan.log

# A channel SRAM turned with its pins to the south must fail the check.
check-floorplan-fault: $(BUILD)/global/$(TOP).def
	@mkdir -p $(BUILD)/fault
	sed -E '/g_slice\\\[3\\\]\.u_slice\.u_buffer\.u_macro /s/\) FS ;/) N ;/' $< > $(BUILD)/fault/$(TOP).def
	@! CHECK_DEF=$(BUILD)/fault/$(TOP).def openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(BUILD)/fault/check_floorplan.log flow/check_floorplan.tcl > /dev/null 2>&1
	@grep -A1 '^FAIL' $(BUILD)/fault/check_floorplan.log

flow-ci: check-flow
	$(MAKE) check-floorplan CHECK_STAGE=global

# PICTURE
$(BUILD)/$(TOP).png: $(BUILD)/place/$(TOP).def flow/picture.py
	PICTURE_DEF=$(BUILD)/place/$(TOP).def PICTURE_PNG=$@ $(PYTHON_EXE) flow/picture.py

picture: $(BUILD)/$(TOP).png

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/global $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/fault $(BUILD)/$(TOP).png

include lockstep.mk
include fill_effect.mk
include verify.mk
include views.mk
include eco.mk
include eco_1v2.mk
include derivative.mk
include eco_2v1.mk
include tools/release_compare.mk
