# METAL FILL IN THE DATABASE
# The routed database holds no fill, which only the GDS gets. The fill of a final GDS is copied into a
# copy of its DEF, which is extracted and timed as the final stage is. FILL_BUILD names the build folder
# whose final stage is read, $(BUILD) or a folder below it.
FILL_BUILD ?= $(BUILD)
FILL_FROM := $(FILL_BUILD)/final
FILL_DIR := $(FILL_BUILD)/fill

.PHONY: fill-db fill-effect

$(eval $(call stamp,$(patsubst $(BUILD)/%,%,$(FILL_DIR)),$(FILL_FROM)/$(TOP).def $(FILL_FROM)/$(TOP).gds flow/fill_to_db.py))

# The extractor passes over the DEF's own fill, so the fill goes in as a ground net. Grounded fill holds
# more charge than the floating fill on the wafer, so the timing bounds the effect from above.
$(FILL_DIR)/$(TOP).def: $(FILL_DIR)/inputs.sha256
	FILL_DEF=$(FILL_FROM)/$(TOP).def FILL_GDS=$(FILL_FROM)/$(TOP).gds FILL_DEF_OUT=$@ FILL_MODEL=grounded \
	  $(PYTHON_EXE) flow/fill_to_db.py > $(FILL_DIR)/fill_to_db.log 2>&1 || (tail -5 $(FILL_DIR)/fill_to_db.log; exit 1)
	@cat $(FILL_DIR)/fill_to_db.log

$(FILL_DIR)/$(TOP).odb: $(FILL_DIR)/$(TOP).def flow/def_to_odb.tcl
	DEF_IN=$< ODB_OUT=$@ openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(FILL_DIR)/def_to_odb.log flow/def_to_odb.tcl > /dev/null 2>&1 || (tail -20 $(FILL_DIR)/def_to_odb.log; exit 1)

fill-db: $(FILL_DIR)/$(TOP).odb

$(FILL_DIR)/timing.rpt: $(FILL_DIR)/$(TOP).spef
$(FILL_FROM)/timing.rpt: $(FILL_FROM)/$(TOP).spef

# SLACK AND CLOCK TREE WITHOUT AND WITH FILL
# Both sides are timed on parasitics from the same extraction, and the clock tree is checked on each.
fill-effect: $(FILL_FROM)/timing.rpt $(FILL_DIR)/timing.rpt
	@awk 'FNR == 1 { side = (FILENAME == "$(FILL_FROM)/timing.rpt") ? 1 : 2 } \
	  / mode, .* corner,/ { view = $$1 "." $$3 } \
	  /^clock [^ ]+: setup/ { key = view " " substr($$2, 1, length($$2) - 1); \
	    slack[key, "setup", side] = $$4; slack[key, "hold", side] = $$7; if (side == 1) order[++count] = key } \
	  /^setup WNS/ { key = view " all"; slack[key, "setup", side] = $$3; slack[key, "hold", side] = $$10; \
	    if (side == 1) order[++count] = key } \
	  END { printf "%-12s %-9s %-6s %9s %9s %9s\n", "view", "clock", "check", "unfilled", "filled", "change"; \
	    for (i = 1; i <= count; i++) for (k = 0; k < 2; k++) { kind = k ? "hold" : "setup"; \
	      before = slack[order[i], kind, 1]; after = slack[order[i], kind, 2]; split(order[i], part, " "); \
	      if (before !~ /^-?[0-9.]+$$/ || after !~ /^-?[0-9.]+$$/) { print "FAIL fill effect: no " kind " slack of " order[i]; bad = 1; continue } \
	      printf "%-12s %-9s %-6s %9.3f %9.3f %+9.3f\n", part[1], part[2], kind, before, after, after - before } \
	    if (count < 4) { print "FAIL fill effect: " count " slack lines, fewer than the views"; bad = 1 } \
	    exit bad }' $(FILL_FROM)/timing.rpt $(FILL_DIR)/timing.rpt
	@$(MAKE) --no-print-directory clock-tree CLOCK_DIR=$(FILL_DIR)/clock_unfilled CLOCK_DB=$(FILL_FROM)/$(TOP)_openroad.odb \
	  CLOCK_SPEF=$(FILL_FROM)/$(TOP).spef > $(FILL_DIR)/clock_unfilled.log 2>&1; unfilled=$$?; \
	  $(MAKE) --no-print-directory clock-tree CLOCK_DIR=$(FILL_DIR)/clock_filled CLOCK_DB=$(FILL_DIR)/$(TOP).odb \
	  CLOCK_SPEF=$(FILL_DIR)/$(TOP).spef > $(FILL_DIR)/clock_filled.log 2>&1; filled=$$?; \
	  for side in unfilled filled; do \
	    printf '%-9s ' $$side; grep -E '^(PASS|FAIL)' $(FILL_DIR)/clock_$$side.log || { echo "no verdict"; tail -3 $(FILL_DIR)/clock_$$side.log; }; \
	  done; \
	  test $$unfilled -eq 0 -a $$filled -eq 0

# SLACK WITH FILL AT EVERY CORNER
# Both modes at the slow, typical and fast corners, each on the filled extraction in sign-off's capacitance
# unit for that corner.
FILL_CORNERS := slow typ fast
$(FILL_DIR)/$(TOP)_%.spef: $(FILL_DIR)/$(TOP).spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_CAPACITANCE_$*) PF/' $< > $@
	@grep -q '^\*C_UNIT $(VIEW_CAPACITANCE_$*) PF$$' $@ || (echo "$<: no capacitance unit of 1 PF"; rm -f $@; exit 1)

.PHONY: fill-timing
fill-timing: $(foreach corner,$(FILL_CORNERS),$(FILL_DIR)/$(TOP)_$(corner).spef) flow/timing_report.tcl $(TIMING_SDC)
	@rm -f $(FILL_DIR)/fill_timing.rpt
	@for mode in func shift; do for corner in $(FILL_CORNERS); do \
	  STAGE_DIR=$(CURDIR)/$(FILL_DIR) REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    REPORT_CLEAR_SDC=$(CURDIR)/constraints/clear_arcs_$$mode.sdc REPORT_SPEF=$(CURDIR)/$(FILL_DIR)/$(TOP)_$$corner.spef \
	    openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) -log $(FILL_DIR)/timing_$${mode}_$${corner}.log \
	    flow/timing_report.tcl > /dev/null 2>&1 || { tail -5 $(FILL_DIR)/timing_$${mode}_$${corner}.log; exit 1; }; \
	  cat $(FILL_DIR)/timing_$${mode}_$${corner}.rpt >> $(FILL_DIR)/fill_timing.rpt; \
	done; done
	@grep -E ' mode, |^setup WNS' $(FILL_DIR)/fill_timing.rpt
