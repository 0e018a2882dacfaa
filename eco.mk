# RELEASE 1.1
# The element mask is made as an ECO on release 1.0's final database. The RTL and bench patches are
# applied to a copy of the sources under $(R11), and everything of 1.1 is built there.
R11 := $(BUILD)/r11
R11_SRC := $(R11)/src
R11_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)

.PHONY: r11-src r11-synth

# PATCHED SOURCES
$(eval $(call stamp,r11/src,$(RTL_FILES) $(wildcard tb/*.sv) design.json $(R11_PATCHES) eco/design_json.py))

$(R11_SRC)/design.json: $(R11)/src/inputs.sha256
	rm -rf $(R11_SRC)/rtl $(R11_SRC)/tb $(R11_SRC)/design.json
	mkdir -p $(R11_SRC)
	cp -r rtl tb design.json $(R11_SRC)/
	for patch in $(R11_PATCHES); do patch -d $(R11_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design_json.py $(R11_SRC)/design.json $(R11_SRC)

r11-src: $(R11_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as release 1.0, so that every register keeps its name.
$(eval $(call stamp,r11/synth,$(R11_SRC)/design.json constraints/func.sdc tools/synth.tcl flow/unit_cells.py $(SETTINGS)))

$(R11)/synth/$(TOP).v: $(R11)/synth/inputs.sha256
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(R11_SRC)/design.json \
	  | sed 's#^#$(CURDIR)/#' > $(R11)/synth/files.txt
	SYNTH_DIR=$(CURDIR)/$(R11)/synth SYNTH_FILE_LIST=$(CURDIR)/$(R11)/synth/files.txt SYNTH_SDC=$(FUNC_SDC) \
	  $(call SYNTH_RUN,tools/synth.tcl) > $(R11)/synth/synth.log 2>&1 || (tail -20 $(R11)/synth/synth.log; exit 1)
	@python3 flow/unit_cells.py $@ > $(R11)/synth/cells_by_unit.rpt
	@cat $(R11)/synth/cells_by_unit.rpt

r11-synth: $(R11)/synth/$(TOP).v

# MASK ECO
# The changed registers' cones from the patched netlist go into release 1.0's final database. The register
# list is checked against both synthesized netlists on every run.
MASK_ECO_LEFS := $(addprefix --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef)
MASK_ECO_SRAM_LEFS := $(addprefix --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_2P_512x16_c2_bm_bist.lef RM_IHPSG13_1P_1024x64_c2_bm_bist.lef)
MASK_ECO_CHANGED := 'u_core\.u_adder_tree\.pair\[.*' 'u_core\.u_spi_regs\.miso_shift\[[0-7]\].*'

.PHONY: r11-eco

# Release 1.0's files are hashed into the stamp and are order-only prerequisites: a missing one is made first
# (from an empty build folder the stamp needs them all), and a newer one makes nothing here by its date.
MASK_ECO_INPUTS := eco.mk $(R11)/synth/$(TOP).v flow/mask_eco.py flow/mask_eco.tcl $(wildcard flow/spare_cells.tcl) flow/reports.tcl \
  flow/scenes.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc
MASK_ECO_RELEASE := $(BUILD)/synth/$(TOP).v $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).spef \
  $(BUILD)/global/scan_chains.txt

$(R11)/eco/inputs.sha256: $(MASK_ECO_INPUTS) FORCE | $(MASK_ECO_RELEASE)
	@mkdir -p $(@D)
	@sha256sum $(MASK_ECO_INPUTS) $(MASK_ECO_RELEASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R11)/eco/$(TOP).odb: $(R11)/eco/inputs.sha256 | $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).spef
	python3 flow/mask_eco.py --patched $(R11)/synth/$(TOP).v --placed $(BUILD)/final/$(TOP).v \
	  --reference $(BUILD)/synth/$(TOP).v $(MASK_ECO_LEFS) $(MASK_ECO_SRAM_LEFS) \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(addprefix --changed ,$(MASK_ECO_CHANGED)) --output $(R11)/eco/mask_eco_data.tcl
	ECO_DATA=$(CURDIR)/$(R11)/eco/mask_eco_data.tcl STAGE_DIR=$(CURDIR)/$(R11)/eco BUILD_DIR=$(CURDIR)/$(BUILD) \
	  $(call LAYOUT_RUN,$(ROUTE_THREADS),flow/mask_eco.tcl,$(R11)/eco/mask_eco.log) > /dev/null 2>&1 \
	  || (tail -20 $(R11)/eco/mask_eco.log; exit 1)
	@cat $(R11)/eco/eco.rpt

$(R11)/eco/$(TOP).def: $(R11)/eco/$(TOP).odb ;

r11-eco: $(R11)/eco/$(TOP).odb

# FINISH
# The final stage of release 1.0, on the ECO database: the fillers (none are left to add), the antenna
# check and the netlists, then the GDS with its fill, by the same recipes.
.PHONY: r11-finish r11-final r11-gds r11-timing r11-views

$(eval $(call stamp,r11/finish,$(R11)/eco/$(TOP).odb flow/finish.tcl flow/reports.tcl $(SETTINGS) constraints/func.sdc))

$(R11)/finish/$(TOP).odb: $(R11)/finish/inputs.sha256
	SYNTH_DIR=$(CURDIR)/$(R11)/synth STAGE_DIR=$(CURDIR)/$(R11)/finish BUILD_DIR=$(CURDIR)/$(R11) \
	  $(call LAYOUT_RUN,$(FLOW_THREADS),flow/finish.tcl,$(R11)/finish/final.log) > /dev/null 2>&1 \
	  || (tail -20 $(R11)/finish/final.log; exit 1)
	@cat $(R11)/finish/final.rpt

r11-finish: $(R11)/finish/$(TOP).odb

$(eval $(call gds_rule,$(R11)/finish))

# FILL IN THE EXTRACTION
# The metal fill of that GDS goes into a copy of its DEF as a ground net, which the extractor sees (record
# r25: it passes over the DEF's own fill). Grounded fill bounds the fill's effect on timing from above.
R11_FILLED := $(R11)/finish_filled
$(eval $(call stamp,r11/finish_filled,$(R11)/finish/$(TOP).def $(R11)/finish/$(TOP).gds flow/fill_to_db.py))

$(R11_FILLED)/$(TOP).def: $(R11_FILLED)/inputs.sha256
	FILL_DEF=$(R11)/finish/$(TOP).def FILL_GDS=$(R11)/finish/$(TOP).gds FILL_DEF_OUT=$@ FILL_MODEL=grounded \
	  $(PYTHON_EXE) flow/fill_to_db.py > $(R11_FILLED)/fill_to_db.log 2>&1 || (tail -5 $(R11_FILLED)/fill_to_db.log; exit 1)

$(R11_FILLED)/$(TOP).spef: $(R11_FILLED)/$(TOP).def flow/extract.tcl
	STAGE_DIR=$(CURDIR)/$(@D) openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(@D)/extract.log flow/extract.tcl > /dev/null 2>&1 || (tail -20 $(@D)/extract.log; exit 1)

# The slow corner's copy, in sign-off's capacitance unit for that corner
$(R11_FILLED)/$(TOP)_slow.spef: $(R11_FILLED)/$(TOP).spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_CAPACITANCE_slow) PF/' $< > $@
	@grep -q '^\*C_UNIT $(VIEW_CAPACITANCE_slow) PF$$' $@ || (echo "$<: no capacitance unit of 1 PF"; rm -f $@; exit 1)

# FILL-AWARE REPAIR
# Ends that miss hold at slow with the grounded fill get delay cells on their own data nets, the mask ECO's
# cone cells are sized where setup misses its target with the fill, and the final
# views are written. No cell placed before moves.
FILL_HOLD_TARGET := 0.02
FILL_SETUP_TARGET := 0.05
$(eval $(call stamp,r11/final,eco.mk $(R11)/finish/$(TOP).odb $(R11_FILLED)/$(TOP)_slow.spef flow/fill_hold.tcl \
  flow/reports.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc))

$(R11)/final/$(TOP).odb: $(R11)/final/inputs.sha256
	HOLD_DB=$(CURDIR)/$(R11)/finish/$(TOP).odb HOLD_SPEF=$(CURDIR)/$(R11_FILLED)/$(TOP)_slow.spef \
	  FILL_HOLD_TARGET=$(FILL_HOLD_TARGET) FILL_SETUP_TARGET=$(FILL_SETUP_TARGET) STAGE_DIR=$(CURDIR)/$(R11)/final \
	  $(call LAYOUT_RUN,$(ROUTE_THREADS),flow/fill_hold.tcl,$(R11)/final/final.log) > /dev/null 2>&1 \
	  || (tail -20 $(R11)/final/final.log; exit 1)
	@cat $(R11)/final/final.rpt

r11-final: $(R11)/final/$(TOP).odb

$(eval $(call gds_rule,$(R11)/final))

r11-gds: $(R11)/final/$(TOP).gds $(R11)/final/$(TOP)_openroad.odb

$(R11)/final/timing.rpt: $(R11)/final/$(TOP).spef
$(R11)/finish/timing.rpt: $(R11)/finish/$(TOP).spef

r11-timing: $(R11)/final/timing.rpt

# HAND-OFF VIEWS
r11-views: r11-gds $(R11)/final/$(TOP).spef
	$(MAKE) --no-print-directory views VIEW_STAGE=$(R11)/final VIEW_DIR=$(R11)/views

# FROZEN TABLE
# The committed [frozen] table of release 1.1's configuration lists the cells that the ECO took out; this
# fails when the ECO's report gives another list.
.PHONY: r11-frozen-check
r11-frozen-check: $(R11)/eco/$(TOP).odb
	python3 eco/frozen_table.py --check $(R11)/eco/eco.rpt signoff/olifants_1v1_frozen.toml

# PICTURE
# The release 1.1 layout with the ECO's cells in red and the spare groups in green
.PHONY: r11-picture
$(R11)/$(TOP)_eco.png: $(R11)/final/$(TOP).def flow/picture_eco.py | $(BUILD)/final/$(TOP).def
	PICTURE_DEF=$(R11)/final/$(TOP).def PICTURE_START_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=$@ \
	  $(PYTHON_EXE) flow/picture_eco.py

r11-picture: $(R11)/$(TOP)_eco.png
