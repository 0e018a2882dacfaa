# VERIFICATION AND SIGN-OFF
SIGNOFF_CONFIG := signoff/olifants.toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 8

.PHONY: model bench mutants coverage equivalence early ci signoff

model:
	python3 model/test_model.py
	python3 model/coefficients.py --check
	python3 model/make_cases.py --out $(BUILD)/model/cases > /dev/null
	diff -r tests/cases $(BUILD)/model/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/coverage

equivalence: $(BUILD)/global/$(TOP).odb
	$(call EQUIV_RUN,$(BUILD)/global/$(TOP).v)

early: $(BUILD)/global/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global/$(TOP).def --out $(SIGNOFF_OUT)/early

ci: model bench mutants flow-ci equivalence early check-floorplan-fault

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full
