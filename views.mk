# HAND-OFF VIEWS
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast

.PHONY: views

$(VIEW_DIR)/olifants_%.lib: $(BUILD)/final/$(TOP).gds flow/views.tcl
	@mkdir -p $(VIEW_DIR)
	STAGE_DIR=$(CURDIR)/$(BUILD)/final VIEW_DIR=$(CURDIR)/$(VIEW_DIR) VIEW_CORNER=$* \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) -log $(VIEW_DIR)/views_$*.log flow/views.tcl \
	  > /dev/null 2>&1 || (tail -20 $(VIEW_DIR)/views_$*.log; exit 1)

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/olifants_$(corner).lib)
	cp $(BUILD)/final/$(TOP).gds $(VIEW_DIR)/
	cp constraints/func.sdc constraints/shift.sdc $(VIEW_DIR)/
	ls -l $(VIEW_DIR)
