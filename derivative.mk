# OLIFANTS-RBF-512
# The derivative with four law memories of 512 lines. Its RTL is release 1.2's with one more patch, and its
# bench release 1.2's with one more patch, applied to a copy of the sources under $(D512). It is laid out
# from that RTL through the whole flow, in its own build folder.
D512 := $(BUILD)/d512
D512_SRC := $(D512)/src
D512_PATCHES := $(R12_PATCHES) $(wildcard derivative/rtl.patch derivative/bench.patch)

.PHONY: d512-src

# PATCHED SOURCES
$(eval $(call stamp,d512/src,$(RTL_FILES) $(wildcard tb/*.sv) design.json $(D512_PATCHES) eco/design_json.py))

$(D512_SRC)/design.json: $(D512)/src/inputs.sha256
	rm -rf $(D512_SRC)/rtl $(D512_SRC)/tb $(D512_SRC)/design.json
	mkdir -p $(D512_SRC)
	cp -r rtl tb design.json $(D512_SRC)/
	for patch in $(D512_PATCHES); do patch -d $(D512_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design_json.py $(D512_SRC)/design.json $(D512_SRC)

d512-src: $(D512_SRC)/design.json

# LAYOUT
# The release's own flow and scripts, run by a second make in the derivative's build folder with its
# design.json and its settings file, so that release 1.0's stages and stamps stay as they are.
D512_MAKE = $(MAKE) --no-print-directory BUILD=$(D512) FLOW_VARIANT=512 DESIGN_JSON=$(D512_SRC)/design.json
D512_STAGES := synth floorplan scan pdn global spares place cts route eco final

.PHONY: $(addprefix d512-,$(D512_STAGES)) d512-gds d512-timing d512-fill-timing d512-picture d512-check-floorplan \
  d512-flow-ci d512-equivalence d512-early

$(addprefix d512-,$(D512_STAGES)): d512-%: d512-src
	$(D512_MAKE) $*

d512-gds: d512-src
	$(D512_MAKE) gds

d512-timing: d512-src
	$(D512_MAKE) timing TIMING_STAGE=final

d512-fill-timing: d512-gds
	$(D512_MAKE) fill-timing

# CHECKS
d512-check-floorplan: d512-src
	$(D512_MAKE) check-floorplan CHECK_STAGE=global
	$(D512_MAKE) check-floorplan CHECK_STAGE=final

d512-flow-ci: d512-src
	$(D512_MAKE) flow-ci

d512-equivalence: d512-global
	$(call EQUIV_RUN,$(D512)/global/$(TOP).v --design $(D512_SRC)/design.json --work $(D512)/eqcheck)

d512-early: d512-global
	signoff run signoff/olifants_512.toml --early $(D512)/global/$(TOP).def --out $(BUILD)/signoff/early_512

# PICTURE
runs/routed_512.png: $(D512)/final/$(TOP).def flow/picture.py
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PYTHON_EXE) flow/picture.py

d512-picture: d512-final
	$(MAKE) --no-print-directory runs/routed_512.png

# The spi_sclk pad moved over the west law SRAMs must fail the check.
.PHONY: d512-check-floorplan-fault
d512-check-floorplan-fault: d512-global
	@mkdir -p $(D512)/fault
	sed -E '/- u_pad_n02_spi_sclk\.u_cell /s/\( [0-9]+ /( 900000 /' $(D512)/global/$(TOP).def > $(D512)/fault/$(TOP).def
	@! FLOW_VARIANT=512 CHECK_DEF=$(D512)/fault/$(TOP).def openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(D512)/fault/check_floorplan.log flow/check_floorplan.tcl > /dev/null 2>&1
	@grep -A1 '^FAIL north pads' $(D512)/fault/check_floorplan.log

# HAND-OFF VIEWS
# Timing views for scan shift as well as functional mode, and the pad list of the derivative's own outline.
D512_VIEWS = VIEW_MODES="func shift" PAD_LIST=doc/pad_list_512.rst PAD_LIST_TITLE="Olifants-RBF-512 pad list" \
  PAD_LIST_REBUILD="make d512-pad-list"

.PHONY: d512-views d512-pad-list d512-pad-list-check d512-pad-list-check-fault

d512-views: d512-src
	$(D512_MAKE) views $(D512_VIEWS)

d512-pad-list d512-pad-list-check d512-pad-list-check-fault: d512-%: d512-src
	$(D512_MAKE) $* $(D512_VIEWS)
