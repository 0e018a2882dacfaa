include tools/tools.mk

TOP := olifants
BUILD := build
FLOW_DIR := $(CURDIR)/flow
FUNC_SDC := $(CURDIR)/constraints/func.sdc
SHIFT_SDC := $(CURDIR)/constraints/shift.sdc
SETTINGS := flow/settings.tcl
PYTHON_EXE ?= python3

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/olifants_pkg.sv $(filter-out rtl/olifants_pkg.sv,$(wildcard rtl/*.sv))
endif

# The flow threads are pinned, so that results repeat and other runs can share the machine.
FLOW_THREADS := $(shell sed -n 's/^set thread_count \([0-9]*\).*/\1/p' $(SETTINGS))
PLACE_THREADS := $(shell sed -n 's/^set place_threads \([0-9]*\).*/\1/p' $(SETTINGS))

export FLOW_DIR FUNC_SDC SHIFT_SDC TOP

.PHONY: all synth floorplan scan pdn global place picture check-floorplan check-floorplan-fault check-flow flow-ci clean-flow
all: place picture

.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage reruns when the sha256 of its inputs changes. The stamp file is rewritten only then, so its date
# follows the content and make can compare dates as usual.
define stamp
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(eval $(call stamp,synth,$(RTL_FILES) design.json constraints/func.sdc tools/synth.tcl flow/unit_cells.py $(SETTINGS)))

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
$(eval $(call layout_stage,place,flow/place.tcl,$(PLACE_THREADS),$(BUILD)/global/$(TOP).odb))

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
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/global $(BUILD)/place $(BUILD)/fault $(BUILD)/$(TOP).png

include verify.mk
