# RELEASE COMPARISONS
# The newer release's RTL is the reference for the older release's synthesized netlist. In the RTL copy
# ELEMENT_MASK is a constant 0 and ID takes the older release's value. Where the older release has the
# mask too, its netlist copy ties the mask and its latched copy to 0. Only a full proof passes.
# The job is that of the equivalence check, in mode replace with no reset named, so that a register which
# only the reference has is free at power-up.
COMPARE_DIR := $(BUILD)/compare
COMPARE_WALL := 600
# netlist, comparison folder
COMPARE_RUN = python3 tools/eqcheck.py $(1) --design $(2)/scratch/design.json --work $(2)/check --wall $(COMPARE_WALL)

.PHONY: compare-releases compare-1v1-1v0 compare-1v2-1v1 compare-2v1-2v0 compare-1v1-1v0-fault compare-2v1-2v0-fault

compare-releases: compare-1v1-1v0 compare-1v2-1v1 compare-2v1-2v0

# RELEASE 1.1 AGAINST 1.0
compare-1v1-1v0: $(BUILD)/synth/$(TOP).v $(R11_SRC)/design.json
	python3 eco/compare_releases.py --design $(R11_SRC)/design.json --identification-from rtl/spi_regs.sv \
	  --hold-mask --out $(COMPARE_DIR)/1v1_1v0/scratch
	$(call COMPARE_RUN,$(BUILD)/synth/$(TOP).v,$(COMPARE_DIR)/1v1_1v0)

# RELEASE 1.2 AGAINST 1.1
compare-1v2-1v1: $(R11)/synth/$(TOP).v $(R11_SRC)/design.json $(R12_SRC)/design.json
	python3 eco/compare_releases.py --design $(R12_SRC)/design.json --identification-from $(R11_SRC)/rtl/spi_regs.sv \
	  --hold-mask --held-netlist $(R11)/synth/$(TOP).v --out $(COMPARE_DIR)/1v2_1v1/scratch
	$(call COMPARE_RUN,$(COMPARE_DIR)/1v2_1v1/scratch/$(TOP).v,$(COMPARE_DIR)/1v2_1v1)

# RELEASE 2.1 AGAINST 2.0
# In the RTL copy law_east_low takes release 2.0's MBIST access line.
compare-2v1-2v0: d512-synth $(R21_SRC)/design.json
	python3 eco/compare_releases.py --design $(R21_SRC)/design.json --access-from $(D512_SRC)/rtl/olifants_core.sv \
	  --out $(COMPARE_DIR)/2v1_2v0/scratch
	$(call COMPARE_RUN,$(D512)/synth/$(TOP).v,$(COMPARE_DIR)/2v1_2v0)

# BAD INPUTS
# Each must end in a difference: the mask tied to 1, so that element 0 leaves every sum, and release 1.1's
# own ID. Exit 1 alone is not enough, since the wrapper also gives it when the check cannot start.
# comparison folder
COMPARE_MUST_FAIL = $(call COMPARE_RUN,$(BUILD)/synth/$(TOP).v,$(1)) > $(1)/compare.log 2>&1; status=$$?; \
  cat $(1)/compare.log; test $$status -eq 1 && grep -q '^outcome: failed$$' $(1)/compare.log

compare-1v1-1v0-fault: $(BUILD)/synth/$(TOP).v $(R11_SRC)/design.json
	python3 eco/compare_releases.py --design $(R11_SRC)/design.json --identification-from rtl/spi_regs.sv \
	  --hold-mask --mask-value 1 --out $(COMPARE_DIR)/fault_mask/scratch
	$(call COMPARE_MUST_FAIL,$(COMPARE_DIR)/fault_mask)
	python3 eco/compare_releases.py --design $(R11_SRC)/design.json --hold-mask --out $(COMPARE_DIR)/fault_id/scratch
	$(call COMPARE_MUST_FAIL,$(COMPARE_DIR)/fault_id)

# Release 2.0's netlist against release 2.1's RTL as it is: law_east_low's access register differs.
compare-2v1-2v0-fault: d512-synth $(R21_SRC)/design.json
	python3 eco/compare_releases.py --design $(R21_SRC)/design.json --out $(COMPARE_DIR)/fault_pass/scratch
	$(call COMPARE_RUN,$(D512)/synth/$(TOP).v,$(COMPARE_DIR)/fault_pass) > $(COMPARE_DIR)/fault_pass/compare.log 2>&1; \
	  status=$$?; cat $(COMPARE_DIR)/fault_pass/compare.log; \
	  test $$status -eq 1 && grep -q '^outcome: failed$$' $(COMPARE_DIR)/fault_pass/compare.log
