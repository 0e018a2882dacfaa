# HAND-OFF VIEWS
VIEW_STAGE := $(BUILD)/final
VIEW_DIR := $(BUILD)/views
VIEW_WORK := $(VIEW_DIR)/work
VIEW_CORNERS := slow typ fast
# Timing views are written for these modes. With functional mode alone the Liberty files are named by corner,
# with several by mode and corner (olifants_shift_slow.lib).
VIEW_MODES ?= func
VIEW_PREFIX = $(if $(filter-out func,$(VIEW_MODES)),$(1)_)
VIEW_NAMES := $(foreach mode,$(VIEW_MODES),$(addprefix $(call VIEW_PREFIX,$(mode)),$(VIEW_CORNERS)))
VIEW_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_physical.v func.sdc shift.sdc clear_arcs_func.sdc clear_arcs_shift.sdc \
  pad_list.rst \
  $(foreach name,$(VIEW_NAMES),$(TOP)_$(name).lib) $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef)
PAD_LIST := doc/pad_list.rst

.PHONY: views pad-list pad-list-check pad-list-check-fault

views: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) pad-list
	@cd $(VIEW_DIR) && ls -l $(VIEW_FILES)

# LAYOUT AND CONSTRAINTS
$(VIEW_DIR)/$(TOP).gds: $(VIEW_STAGE)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# The kit's extraction rules hold one model. Sign-off times the slow corner with 1.12 and the fast corner
# with 0.88 times its capacitance, so the corner files carry the extracted values in that unit.
VIEW_CAPACITANCE_slow := 1.12
VIEW_CAPACITANCE_typ := 1
VIEW_CAPACITANCE_fast := 0.88

$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_STAGE)/$(TOP).spef
	@mkdir -p $(@D)
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_CAPACITANCE_$*) PF/' $< > $@
	@grep -q '^\*C_UNIT $(VIEW_CAPACITANCE_$*) PF$$' $@ || (echo "$<: no capacitance unit of 1 PF"; rm -f $@; exit 1)

# TIMING VIEWS
# One corner and one mode a session, so that each view carries only its own delays and clocks. The board
# driver comes out of the constraints, because the model would count it into every arc from an input.
$(VIEW_WORK)/%_model.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# The typical session of the first mode writes the abstract and both netlists.
ABSTRACT_VIEW := $(call VIEW_PREFIX,$(firstword $(VIEW_MODES)))typ
$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_physical.v: $(VIEW_DIR)/$(TOP)_$(ABSTRACT_VIEW).lib ;

# view name, mode, corner
define timing_view
$(VIEW_DIR)/$(TOP)_$(1).lib: $(VIEW_STAGE)/$(TOP).odb $(VIEW_DIR)/$(TOP)_$(3).spef $(VIEW_WORK)/$(2)_model.sdc \
  flow/views.tcl $(SETTINGS)
	VIEW_DB=$(abspath $(VIEW_STAGE)/$(TOP).odb) VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_NAME=$(1) VIEW_CORNER=$(3) \
	  VIEW_SDC=$(abspath $(VIEW_WORK)/$(2)_model.sdc) VIEW_ABSTRACT=$(if $(filter $(1),$(ABSTRACT_VIEW)),1,0) \
	  $(call LAYOUT_RUN,$(FLOW_THREADS),flow/views.tcl,$(VIEW_WORK)/views_$(1).log) > /dev/null 2>&1 \
	  || (tail -20 $(VIEW_WORK)/views_$(1).log; rm -f $$@; exit 1)
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call timing_view,$(call VIEW_PREFIX,$(mode))$(corner),$(mode),$(corner)))))

# PAD LIST
$(VIEW_DIR)/pad_list.rst: $(VIEW_STAGE)/$(TOP)_openroad.odb flow/pad_list.py
	@mkdir -p $(VIEW_WORK)
	PAD_DB=$< PAD_LIST=$@ openroad -python -no_splash -exit flow/pad_list.py > $(VIEW_WORK)/pad_list.log 2>&1 \
	  || (cat $(VIEW_WORK)/pad_list.log; rm -f $@; exit 1)
	$(if $(PAD_LIST_TITLE),$(call retitle_pad_list,$@))

# A derivative's list takes its own title and rebuild command in place of release 1.0's.
PAD_LIST_TITLE ?=
PAD_LIST_REBUILD ?= make pad-list
define retitle_pad_list
awk -v title='$(PAD_LIST_TITLE)' -v rebuild='$(PAD_LIST_REBUILD)' \
	  'NR == 1 { sub(/make pad-list$$/, rebuild) } NR == 3 { $$0 = title } NR == 4 { $$0 = title; gsub(/./, "=") } { print }' \
	  $(1) > $(1).new && mv $(1).new $(1)
endef

pad-list: $(VIEW_DIR)/pad_list.rst
	@cmp -s $< $(PAD_LIST) || cp $< $(PAD_LIST)

pad-list-check: $(VIEW_DIR)/pad_list.rst
	@mkdir -p $(VIEW_WORK)
	@diff $(PAD_LIST) $< > $(VIEW_WORK)/pad_list.diff \
	  && echo "PASS pad list: $(PAD_LIST) matches the final database" \
	  || (cat $(VIEW_WORK)/pad_list.diff; echo "FAIL pad list: $(PAD_LIST) differs from the final database"; exit 1)

# A table with trig and rst_n swapped must fail the check.
pad-list-check-fault: $(VIEW_DIR)/pad_list.rst
	@mkdir -p $(VIEW_WORK)
	sed 's/``trig`` /``swap`` /; s/``rst_n``/``trig`` /; s/``swap`` /``rst_n``/' $(PAD_LIST) > $(VIEW_WORK)/pad_list_fault.rst
	@! $(MAKE) --no-print-directory pad-list-check PAD_LIST=$(VIEW_WORK)/pad_list_fault.rst
