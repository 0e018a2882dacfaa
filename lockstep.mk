# LOCKSTEP WINDOWS
# The sampling zones need routed wires, so this check takes a routed stage (LOCKSTEP_STAGE, the final
# layout unless given) where the netlist checks take the placed netlist. CHECK_NETLIST and CHECK_SPEF on
# make's command line override it. The views are read as they are, never rebuilt from here.
LOCKSTEP_CHECK := lockstep-windows
LOCKSTEP_STAGE ?= $(BUILD)/final
LOCKSTEP_NETLIST = $(if $(filter command line environment,$(origin CHECK_NETLIST)),$(CHECK_NETLIST),$(LOCKSTEP_STAGE)/$(TOP).v)
LOCKSTEP_SPEF = $(if $(CHECK_SPEF),$(CHECK_SPEF),$(LOCKSTEP_STAGE)/$(TOP).spef)
LOCKSTEP_DIR = $(or $(CHECK_DIR),$(BUILD)/ownchecks)/lockstep
LOCKSTEP_CORNERS := slow typ fast

# Each corner is timed on a copy of the extraction in sign-off's capacitance unit for that corner. The
# unit is set whatever it was, so sign-off's own corner files serve as well as the flow's.
LOCKSTEP_VIEWS = $(foreach corner,$(LOCKSTEP_CORNERS),$(corner):$(VIEW_CAPACITANCE_$(corner)))

.PHONY: lockstep-windows
lockstep-windows:
	@mkdir -p $(LOCKSTEP_DIR)
	@rm -f $(LOCKSTEP_DIR)/*.rpt $(LOCKSTEP_DIR)/*.log $(LOCKSTEP_DIR)/*.spef
	@test -f $(LOCKSTEP_NETLIST) -a -f $(LOCKSTEP_SPEF) \
	  || { echo "FAIL lockstep windows: $(LOCKSTEP_NETLIST) or $(LOCKSTEP_SPEF) is missing"; exit 1; }
	@for view in $(LOCKSTEP_VIEWS); do \
	  corner=$${view%:*}; unit=$${view#*:}; \
	  sed "1,/^\*C_UNIT/s/^\*C_UNIT [0-9.]* PF$$/*C_UNIT $$unit PF/" $(LOCKSTEP_SPEF) > $(LOCKSTEP_DIR)/$$corner.spef; \
	  if [ -n "$$unit" ] && grep -q "^\*C_UNIT $$unit PF$$" $(LOCKSTEP_DIR)/$$corner.spef; then \
	    LOCKSTEP_CORNER=$$corner LOCKSTEP_NETLIST=$(abspath $(LOCKSTEP_NETLIST)) \
	      LOCKSTEP_SPEF=$(abspath $(LOCKSTEP_DIR))/$$corner.spef LOCKSTEP_REPORT=$(abspath $(LOCKSTEP_DIR))/$$corner.rpt \
	      $(call LAYOUT_RUN,$(FLOW_THREADS),signoff/lockstep_windows.tcl,$(LOCKSTEP_DIR)/$$corner.log) > /dev/null 2>&1 \
	      || { tail -3 $(LOCKSTEP_DIR)/$$corner.log; rm -f $(LOCKSTEP_DIR)/$$corner.rpt; }; \
	  else \
	    echo "$(LOCKSTEP_SPEF) has no capacitance unit for the $$corner corner"; \
	  fi; \
	  rm -f $(LOCKSTEP_DIR)/$$corner.spef; \
	done
	@python3 signoff/lockstep_windows.py $(foreach corner,$(LOCKSTEP_CORNERS),$(LOCKSTEP_DIR)/$(corner).rpt) \
	  > $(LOCKSTEP_DIR)/windows.rpt; status=$$?; cat $(LOCKSTEP_DIR)/windows.rpt; exit $$status
