# RELEASE 1.2
# A range event of an element dropped in its firing sets no FLAGS.RANGE, and ID reads revision 3. The
# change is made in metal alone on release 1.1's final database, with its spare cells. The RTL and bench
# patches of release 1.2 apply on top of release 1.1's, to a copy of the sources under $(R12), and
# everything of 1.2 is built there.
R12 := $(BUILD)/r12
R12_SRC := $(R12)/src
R12_PATCHES := $(R11_PATCHES) eco/rtl_1v2.patch $(wildcard eco/bench_1v2.patch)

.PHONY: r12-src r12-synth

# PATCHED SOURCES
$(eval $(call stamp,r12/src,$(RTL_FILES) $(wildcard tb/*.sv) design.json $(R12_PATCHES) eco/design_json.py))

$(R12_SRC)/design.json: $(R12)/src/inputs.sha256
	rm -rf $(R12_SRC)/rtl $(R12_SRC)/tb $(R12_SRC)/design.json
	mkdir -p $(R12_SRC)
	cp -r rtl tb design.json $(R12_SRC)/
	for patch in $(R12_PATCHES); do patch -d $(R12_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design_json.py $(R12_SRC)/design.json $(R12_SRC)

r12-src: $(R12_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as releases 1.0 and 1.1, so that every register keeps its name. This
# netlist is the reference of the equivalence check; the layout is not made from it. The patched sources'
# own stamp is an input, since a patch can change the RTL and leave design.json as it is.
$(eval $(call stamp,r12/synth,$(R12_SRC)/design.json $(R12)/src/inputs.sha256 constraints/func.sdc tools/synth.tcl \
  flow/unit_cells.py $(SETTINGS)))

$(R12)/synth/$(TOP).v: $(R12)/synth/inputs.sha256
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(R12_SRC)/design.json \
	  | sed 's#^#$(CURDIR)/#' > $(R12)/synth/files.txt
	SYNTH_DIR=$(CURDIR)/$(R12)/synth SYNTH_FILE_LIST=$(CURDIR)/$(R12)/synth/files.txt SYNTH_SDC=$(FUNC_SDC) \
	  $(call SYNTH_RUN,tools/synth.tcl) > $(R12)/synth/synth.log 2>&1 || (tail -20 $(R12)/synth/synth.log; exit 1)
	@python3 flow/unit_cells.py $@ > $(R12)/synth/cells_by_unit.rpt
	@cat $(R12)/synth/cells_by_unit.rpt

r12-synth: $(R12)/synth/$(TOP).v

# METAL-ONLY ECO
# Spare cells of release 1.1 are rewired on its final database: no cell is added, moved or resized. The
# nets whose pins change are routed again, and the router may move neighbours on Metal1 to Metal5.
# Release 1.1's files are hashed into the stamp but are no prerequisites, so that make never remakes them here.
METAL_ECO_INPUTS := eco_1v2.mk flow/metal_eco.py flow/mask_eco.py flow/metal_eco.tcl flow/layer_diff.py $(SETTINGS)
METAL_ECO_RELEASE := $(R11)/final/$(TOP).odb $(R11)/final/$(TOP).v $(R11)/final/$(TOP).def $(R11)/final/$(TOP).sdc

.PHONY: r12-eco r12-gds r12-timing r12-views r12-frozen-check r12-picture

$(R12)/final/inputs.sha256: $(METAL_ECO_INPUTS) FORCE | $(METAL_ECO_RELEASE)
	@mkdir -p $(@D)
	@sha256sum $(METAL_ECO_INPUTS) $(METAL_ECO_RELEASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R12)/final/$(TOP).odb: $(R12)/final/inputs.sha256
	python3 flow/metal_eco.py --netlist $(R11)/final/$(TOP).v --def $(R11)/final/$(TOP).def \
	  $(MASK_ECO_LEFS) $(MASK_ECO_SRAM_LEFS) \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --output $(R12)/final/metal_eco_data.tcl --report $(R12)/final/plan.rpt > /dev/null
	START_DB=$(CURDIR)/$(R11)/final/$(TOP).odb ECO_DATA=$(CURDIR)/$(R12)/final/metal_eco_data.tcl \
	  STAGE_DIR=$(CURDIR)/$(R12)/final \
	  $(call LAYOUT_RUN,$(ROUTE_THREADS),flow/metal_eco.tcl,$(R12)/final/metal_eco.log) > /dev/null 2>&1 \
	  || (tail -20 $(R12)/final/metal_eco.log; exit 1)
	cp $(R11)/final/$(TOP).sdc $(R12)/final/$(TOP).sdc
	python3 flow/layer_diff.py --before $(R11)/final/$(TOP).def --after $(R12)/final/$(TOP).def \
	  --report $(R12)/final/layers.rpt
	@cat $(R12)/final/final.rpt

$(R12)/final/$(TOP).def $(R12)/final/$(TOP).v: $(R12)/final/$(TOP).odb ;

r12-eco: $(R12)/final/$(TOP).odb

# GDS
# Fill is redrawn on the metals whose wiring changed, and every other layer's fill is that of release 1.1.
$(R12)/final/$(TOP).gds: $(R12)/final/$(TOP).odb flow/stream_gds.py flow/fill.py | $(R11)/final/$(TOP).gds
	GDS_DEF=$(R12)/final/$(TOP).def GDS_OUT=$(R12)/final/$(TOP)_cells.gds $(PYTHON_EXE) flow/stream_gds.py
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd input=$(R12)/final/$(TOP)_cells.gds \
	  -rd output=$(R12)/final/$(TOP)_sealed.gds \
	  -rd width=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ).*/\2/p' $(R12)/final/$(TOP).def | awk '{print $$1 / 1000}') \
	  -rd height=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ).*/\1/p' $(R12)/final/$(TOP).def | awk '{print $$1 / 1000}') \
	  > $(R12)/final/sealring.log 2>&1 || (tail -20 $(R12)/final/sealring.log; exit 1)
	FILL_IN=$(R12)/final/$(TOP)_sealed.gds FILL_OUT=$@ FILL_THREADS=$(FLOW_THREADS) FILL_KEEP=$(R11)/final/$(TOP).gds \
	  FILL_LAYERS="$$(sed -n 's/^changed layers: //p' $(R12)/final/layers.rpt | tr ' ' '\n' | grep '^Metal' | tr '\n' ' ')" \
	  $(PYTHON_EXE) flow/fill.py > $(R12)/final/fill.log 2>&1 || (tail -20 $(R12)/final/fill.log; exit 1)

r12-gds: $(R12)/final/$(TOP).gds $(R12)/final/$(TOP)_openroad.odb

$(R12)/final/timing.rpt: $(R12)/final/$(TOP).spef

r12-timing: $(R12)/final/timing.rpt

# HAND-OFF VIEWS
r12-views: r12-gds $(R12)/final/$(TOP).spef
	$(MAKE) --no-print-directory views VIEW_STAGE=$(R12)/final VIEW_DIR=$(R12)/views

# FROZEN TABLE
# The [frozen] table of release 1.2 holds the layers that the ECO must leave as they are; this fails when
# the ECO changed any of them or any supply wiring.
LAYERS_REPORT ?= $(R12)/final/layers.rpt
r12-frozen-check: $(R12)/final/$(TOP).odb
	@held=$$(sed -n 's/^layers = \[\(.*\)\]/\1/p' signoff/olifants_1v2.toml | tr -d '",'); \
	  changed=$$(sed -n 's/^changed layers: //p' $(LAYERS_REPORT)); \
	  test -n "$$held" -a -n "$$changed" || { echo "FAIL frozen layers: no held or no changed layers read"; exit 1; }; \
	  for layer in $$held; do case " $$changed " in *" $$layer "*) echo "FAIL frozen layers: $$layer changed"; exit 1;; esac; done; \
	  grep -qx 'supply wiring: unchanged' $(LAYERS_REPORT) || { echo "FAIL frozen layers: supply wiring changed"; exit 1; }; \
	  echo "PASS frozen layers: held $$held and the supply wiring; changed $$changed"

# Two faults that the check must catch: a supply segment moved by one unit, and a routed Metal5 segment of
# a signal net drawn on TopMetal1.
.PHONY: r12-frozen-check-fault
r12-frozen-check-fault: $(R12)/final/$(TOP).odb
	@mkdir -p $(R12)/fault
	awk '/^SPECIALNETS /{special = 1} special && !done && /ROUTED Metal5 /{sub(/\) \(/, "1 ) ("); done = 1} {print}' \
	  $(R12)/final/$(TOP).def > $(R12)/fault/supply.def
	awk '/^NETS /{nets = 1} nets && !done && /NEW Metal5 /{sub(/NEW Metal5 /, "NEW TopMetal1 "); done = 1} {print}' \
	  $(R12)/final/$(TOP).def > $(R12)/fault/layer.def
	@for fault in supply layer; do \
	  python3 flow/layer_diff.py --before $(R11)/final/$(TOP).def --after $(R12)/fault/$$fault.def \
	    --report $(R12)/fault/$$fault.rpt > /dev/null || exit 1; \
	  if $(MAKE) --no-print-directory r12-frozen-check LAYERS_REPORT=$(R12)/fault/$$fault.rpt; then \
	    echo "FAIL frozen check fault: the $$fault fault passed"; exit 1; fi; \
	done; echo "PASS frozen check fault: both faults caught"

# PICTURE
# The release 1.2 layout with the used spares in red, the others in green and the rerouted wires in blue
$(R12)/$(TOP)_eco.png: $(R12)/final/$(TOP).odb flow/picture_metal_eco.py
	PICTURE_DEF=$(R12)/final/$(TOP).def PICTURE_ECO_DATA=$(R12)/final/metal_eco_data.tcl \
	  PICTURE_LAYERS=$(R12)/final/layers.rpt PICTURE_PNG=$@ $(PYTHON_EXE) flow/picture_metal_eco.py

r12-picture: $(R12)/$(TOP)_eco.png
