# RELEASE 2.1
# A metal-only change on Olifants-RBF-512: law_east_low moves to the second MBIST pass, and the clock nets'
# vias become arrays. The RTL and bench patches of release 2.1 apply on top of the derivative's, to a copy
# of the sources under $(R21), and everything of 2.1 is built there.
R21 := $(BUILD)/r21
R21_SRC := $(R21)/src
R21_PATCHES := $(D512_PATCHES) eco/rtl_2v1.patch $(wildcard eco/bench_2v1.patch)

.PHONY: r21-src r21-synth

# PATCHED SOURCES
$(eval $(call stamp,r21/src,$(RTL_FILES) $(wildcard tb/*.sv) design.json $(R21_PATCHES) eco/design_json.py))

$(R21_SRC)/design.json: $(R21)/src/inputs.sha256
	rm -rf $(R21_SRC)/rtl $(R21_SRC)/tb $(R21_SRC)/design.json
	mkdir -p $(R21_SRC)
	cp -r rtl tb design.json $(R21_SRC)/
	for patch in $(R21_PATCHES); do patch -d $(R21_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design_json.py $(R21_SRC)/design.json $(R21_SRC)

r21-src: $(R21_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The derivative's own synthesis rule and settings, so that every register keeps its name. This netlist is
# the reference of the equivalence check; the layout is not made from it.
R21_MAKE = $(MAKE) --no-print-directory BUILD=$(R21) FLOW_VARIANT=512 DESIGN_JSON=$(R21_SRC)/design.json

r21-synth: r21-src
	$(R21_MAKE) synth

# MBIST PASS ECO
# The pins that depend on the pass are found on release 2.0's final netlist by their function, and those of
# law_east_low's collar take the second pass's access line. Nothing but wiring changes: the nets whose pins
# change are routed again, and the router may move neighbours on Metal1 to Metal5. Release 2.0's files are
# hashed into the stamp but are no prerequisites, so that make never remakes them here.
R21_SETTINGS := flow/settings.tcl flow/settings_512.tcl
PASS_ECO_INPUTS := eco_2v1.mk flow/pass_eco.py flow/metal_eco.py flow/mask_eco.py flow/metal_eco.tcl $(R21_SETTINGS)
PASS_ECO_RELEASE := $(D512)/final/$(TOP).odb $(D512)/final/$(TOP).v $(D512)/final/$(TOP).def $(D512)/final/$(TOP).sdc

.PHONY: r21-eco

$(R21)/eco/inputs.sha256: $(PASS_ECO_INPUTS) FORCE | $(PASS_ECO_RELEASE)
	@mkdir -p $(@D)
	@sha256sum $(PASS_ECO_INPUTS) $(PASS_ECO_RELEASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R21)/eco/$(TOP).odb: $(R21)/eco/inputs.sha256
	python3 flow/pass_eco.py --netlist $(D512)/final/$(TOP).v --def $(D512)/final/$(TOP).def \
	  $(MASK_ECO_LEFS) $(MASK_ECO_SRAM_LEFS) \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --output $(R21)/eco/metal_eco_data.tcl --report $(R21)/eco/plan.rpt > /dev/null
	START_DB=$(CURDIR)/$(D512)/final/$(TOP).odb ECO_DATA=$(CURDIR)/$(R21)/eco/metal_eco_data.tcl \
	  STAGE_DIR=$(CURDIR)/$(R21)/eco FLOW_VARIANT=512 \
	  $(call LAYOUT_RUN,$(ROUTE_THREADS),flow/metal_eco.tcl,$(R21)/eco/metal_eco.log) > /dev/null 2>&1 \
	  || (tail -20 $(R21)/eco/metal_eco.log; exit 1)
	sed -i "1s/.*/metal-only ECO on release 2.0's final database/" $(R21)/eco/final.rpt
	cp $(D512)/final/$(TOP).sdc $(R21)/eco/$(TOP).sdc
	python3 flow/layer_diff.py --before $(D512)/final/$(TOP).def --after $(R21)/eco/$(TOP).def \
	  --report $(R21)/eco/layers.rpt > /dev/null
	@cat $(R21)/eco/plan.rpt $(R21)/eco/final.rpt

$(R21)/eco/$(TOP).def $(R21)/eco/$(TOP).v: $(R21)/eco/$(TOP).odb ;

r21-eco: $(R21)/eco/$(TOP).odb

# CLOCK VIA TABLE
# Sign-off's slow extraction of the rewired database gives every clock net via its current, from the
# capacitance downstream of it, and the cuts that it needs: 0.90 of the budget on the trunk, 1.0 elsewhere.
# The check's verdict on this database is not the point here, so only its table and figures are required.
# The configuration reads release 2.1's design file, so the patched sources come first.
R21_SIGNOFF_PARASITICS := $(R21)/vias/signoff
$(eval $(call stamp,r21/vias,$(R21)/eco/$(TOP).def signoff/olifants_2v1.toml signoff/olifants_2v1_frozen.toml \
  signoff/olifants_512.limits.toml signoff/olifants_chip.toml signoff/electromigration.tcl signoff/electromigration.py))

$(R21)/vias/vias.tsv: $(R21)/vias/inputs.sha256 $(R21)/eco/$(TOP)_openroad.odb | $(R21_SRC)/design.json
	signoff run signoff/olifants_2v1.toml --only parasitics -D stage=eco --out $(R21_SIGNOFF_PARASITICS) \
	  > $(R21)/vias/signoff.log 2>&1 || (tail -5 $(R21)/vias/signoff.log; exit 1)
	$(MAKE) --no-print-directory electromigration-shapes FLOW_VARIANT=512 CLOCK_DB=$(R21)/eco/$(TOP)_openroad.odb \
	  CLOCK_SPEF=$(R21_SIGNOFF_PARASITICS)/parasitics/slow_1p08V_125C.spef EM_DIR=$(R21)/vias
	python3 signoff/electromigration.py --lef $(TECH_LEF) --spef $(R21_SIGNOFF_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  --nets $(EM_NETS) --shapes $(R21)/vias/shapes.txt --skip-grid --judge all --vias $@.new > $(R21)/vias/vias.log 2>&1; \
	  grep -q '^FIGURE em_clock_branch_ratio_max' $(R21)/vias/vias.log && test -s $@.new \
	  || { tail -5 $(R21)/vias/vias.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@grep -E '^FIGURE' $(R21)/vias/vias.log

# CLOCK VIA ARRAYS
# Each via of the table over its target becomes an array of the same two layers, on metal of its own net
# where it can, checked against every other shape nearby. The database is read back from the edited DEF,
# once by OpenROAD for the checks and sign-off and once by the router, whose database the views read.
# The windows around every changed via must show no DRC violation that release 2.0's do not.
CLOCK_VIAS_LEFS := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  --cell-lef $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_2P_512x16_c2_bm_bist.lef RM_IHPSG13_1P_1024x64_c2_bm_bist.lef)
CLOCK_VIAS_INPUTS := eco_2v1.mk flow/clock_vias.py flow/clock_vias.tcl flow/clock_vias_check.py flow/clock_vias_drc.py \
  flow/def_to_odb.tcl flow/stream_gds.py flow/layer_diff.py flow/extract.tcl $(R21_SETTINGS)
# folder with in.def
define clock_vias_views
	DEF_IN=$(CURDIR)/$(1)/in.def ODB_OUT=$(CURDIR)/$(1)/$(TOP).odb openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(1)/def_to_odb.log flow/def_to_odb.tcl > /dev/null 2>&1 || (tail -5 $(1)/def_to_odb.log; exit 1)
	ODB_IN=$(CURDIR)/$(1)/$(TOP).odb DEF_OUT=$(CURDIR)/$(1)/$(TOP).def NETLIST_OUT=$(CURDIR)/$(1)/$(TOP).v \
	  VIAS_OUT=$(CURDIR)/$(1)/clock_vias_db.tsv openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(1)/clock_vias_db.log flow/clock_vias.tcl > /dev/null 2>&1 || (tail -5 $(1)/clock_vias_db.log; exit 1)
endef

# Arrays stay on their vias' points: an array moved along a pin is joined to the wire by patches, which the
# extraction does not count as wire, so sign-off read 21 such nets without their driver in run e7. A wire
# that odb cannot order from its driver gets no parasitics either. The flow's extraction of the result names
# every such net, and where a moved array is the cause, that net's vias are placed again without moving it.
# extra options
define clock_vias_run
	python3 flow/clock_vias.py $(CLOCK_VIAS_LEFS) --def-in $(R21)/eco/$(TOP).def --table $(R21)/vias/vias.tsv \
	  --def-out $(R21)/final/in.def --plan $(R21)/final/plan.tsv --report $(R21)/final/clock_vias.rpt --no-relocate $(1) \
	  > $(R21)/final/clock_vias.log 2>&1 || (tail -5 $(R21)/final/clock_vias.log; exit 1)
endef

define clock_vias_order
	@rm -rf $(R21)/final/order
	@mkdir -p $(R21)/final/order
	cp $(R21)/final/$(TOP).def $(R21)/final/order/$(TOP).def
	STAGE_DIR=$(CURDIR)/$(R21)/final/order openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(R21)/final/order/extract.log flow/extract.tcl > /dev/null 2>&1 || (tail -5 $(R21)/final/order/extract.log; exit 1)
endef

.PHONY: r21-vias-views
r21-vias-views:
	$(call clock_vias_views,$(R21)/final)
	$(call clock_vias_order)
	@! grep -E 'ODB-0395|RCX-0114' $(R21)/final/order/extract.log

$(R21)/final/inputs.sha256: $(CLOCK_VIAS_INPUTS) $(R21)/vias/vias.tsv FORCE
	@mkdir -p $(@D)
	@sha256sum $(CLOCK_VIAS_INPUTS) $(R21)/vias/vias.tsv $(R21)/eco/$(TOP).def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R21)/final/$(TOP).odb: $(R21)/final/inputs.sha256
	@rm -rf $(R21)/final/before $(R21)/final/drc
	@mkdir -p $(R21)/final/before
	cp $(R21)/eco/$(TOP).def $(R21)/final/before/in.def
	$(call clock_vias_views,$(R21)/final/before)
	$(call clock_vias_run,)
	$(call clock_vias_views,$(R21)/final)
	$(call clock_vias_order)
	@unordered=$$(sed -n 's/.*ODB-0395\] cannot order \([^ ]*\).*/\1/p' $(R21)/final/order/extract.log | tr '\n' ' '); \
	  if [ -n "$$unordered" ]; then \
	    echo "moved arrays leave these nets unordered, so they stay on their vias: $$unordered"; \
	    $(call clock_vias_run,--unordered $$unordered) && $(MAKE) --no-print-directory r21-vias-views \
	      || exit 1; \
	  fi
	@! grep -E 'ODB-0395|RCX-0114' $(R21)/final/order/extract.log
	cp $(R21)/eco/$(TOP).sdc $(R21)/final/$(TOP).sdc
	GDS_DEF=$(R21)/final/$(TOP).def GDS_OUT=$(R21)/final/$(TOP)_cells.gds $(PYTHON_EXE) flow/stream_gds.py \
	  > $(R21)/final/stream.log 2>&1 || (tail -5 $(R21)/final/stream.log; exit 1)
	$(PYTHON_EXE) flow/clock_vias_check.py --plan $(R21)/final/plan.tsv --def-before $(R21)/eco/$(TOP).def \
	  --def-after $(R21)/final/in.def --written-before $(R21)/final/before/$(TOP).def --written-after $(R21)/final/$(TOP).def \
	  --vias-before $(R21)/final/before/clock_vias_db.tsv --vias-after $(R21)/final/clock_vias_db.tsv \
	  --netlist-before $(R21)/final/before/$(TOP).v --netlist-after $(R21)/final/$(TOP).v \
	  --gds-before $(D512)/final/$(TOP)_cells.gds --gds-after $(R21)/final/$(TOP)_cells.gds > $(R21)/final/check.log 2>&1 \
	  || (tail -5 $(R21)/final/check.log; exit 1)
	$(PYTHON_EXE) flow/clock_vias_drc.py --plan $(R21)/final/plan.tsv --gds-before $(D512)/final/$(TOP)_cells.gds \
	  --gds-after $(R21)/final/$(TOP)_cells.gds --run-dir $(R21)/final/drc --threads $(FLOW_THREADS) \
	  > $(R21)/final/drc.log 2>&1 || (tail -5 $(R21)/final/drc.log; exit 1)
	python3 flow/layer_diff.py --before $(R21)/eco/$(TOP).def --after $(R21)/final/$(TOP).def \
	  --report $(R21)/final/layers.rpt > /dev/null
	DEF_IN=$(CURDIR)/$(R21)/final/$(TOP).def ODB_OUT=$(CURDIR)/$(R21)/final/$(TOP).odb \
	  $(call LAYOUT_RUN,$(FLOW_THREADS),flow/def_to_odb.tcl,$(R21)/final/def_to_odb_router.log) > /dev/null 2>&1 \
	  || (tail -5 $(R21)/final/def_to_odb_router.log; exit 1)
	DEF_IN=$(CURDIR)/$(R21)/final/$(TOP).def ODB_OUT=$(CURDIR)/$(R21)/final/$(TOP)_openroad.odb openroad -exit -no_init \
	  -no_splash -threads $(FLOW_THREADS) -log $(R21)/final/def_to_odb_openroad.log flow/def_to_odb.tcl > /dev/null 2>&1 \
	  || (tail -5 $(R21)/final/def_to_odb_openroad.log; exit 1)
	signoff run signoff/olifants_2v1.toml --only parasitics --out $(R21)/final/signoff > $(R21)/final/signoff.log 2>&1 \
	  || (tail -5 $(R21)/final/signoff.log; exit 1)
	@grep -E '^(Via[0-9]:|clock vias)' $(R21)/final/clock_vias.log
	@tail -1 $(R21)/final/check.log; tail -1 $(R21)/final/drc.log; head -3 $(R21)/final/layers.rpt

$(R21)/final/$(TOP).def $(R21)/final/$(TOP).v: $(R21)/final/$(TOP).odb ;

.PHONY: r21-vias
r21-vias: $(R21)/final/$(TOP).odb

# CLOCK VIAS ROUTED AROUND
# Each via that r21-vias left becomes an array where its own net's metal holds it, and every other signal
# net whose wire the array crosses is routed again. The router rewrites ROUTED clock nets that it takes for
# faulty and puts single cuts back, dont_touch or not, so every net but the crossed ones goes to it on FIXED
# wires, and only the crossed nets' new wires are taken back from its DEF.
R21_ROUTE := $(R21)/route
CLOCK_VIAS_ROUTE_INPUTS := flow/clock_vias_route.py flow/clock_vias_route.tcl flow/clock_vias_route_merge.py \
  flow/clock_vias_route_check.py $(CLOCK_VIAS_INPUTS) flow/extract.tcl

# extra options
define clock_vias_route_run
	python3 flow/clock_vias_route.py $(CLOCK_VIAS_LEFS) --def-in $(R21)/final/$(TOP).def --table $(R21)/vias/vias.tsv \
	  --def-out $(R21_ROUTE)/in.def --def-fixed $(R21_ROUTE)/in_fixed.def --plan $(R21_ROUTE)/plan.tsv \
	  --report $(R21_ROUTE)/clock_vias_route.rpt --nets $(R21_ROUTE)/reroute_nets.tcl $(1) \
	  > $(R21_ROUTE)/clock_vias_route.log 2>&1 || (tail -5 $(R21_ROUTE)/clock_vias_route.log; exit 1)
endef

define clock_vias_route_order
	@rm -rf $(R21_ROUTE)/order
	@mkdir -p $(R21_ROUTE)/order
	cp $(R21_ROUTE)/in.def $(R21_ROUTE)/order/$(TOP).def
	STAGE_DIR=$(CURDIR)/$(R21_ROUTE)/order openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(R21_ROUTE)/order/extract.log flow/extract.tcl > /dev/null 2>&1 || (tail -5 $(R21_ROUTE)/order/extract.log; exit 1)
endef

$(R21_ROUTE)/inputs.sha256: $(CLOCK_VIAS_ROUTE_INPUTS) $(R21)/vias/vias.tsv FORCE | $(R21)/final/$(TOP).odb
	@mkdir -p $(@D)
	@sha256sum $(CLOCK_VIAS_ROUTE_INPUTS) $(R21)/vias/vias.tsv $(R21)/final/$(TOP).def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A moved array can still leave a net's wire with no order from its driver, or a loop that the
# electromigration check cannot solve. Such nets keep their vias, as in r21-vias.
R21_ROUTE_UNORDERED = clknet_leaf_9_clk_free_law_west11738

$(R21_ROUTE)/final/$(TOP).odb: $(R21_ROUTE)/inputs.sha256
	@rm -rf $(R21_ROUTE)/final $(R21_ROUTE)/drc
	@mkdir -p $(R21_ROUTE)/final
	$(call clock_vias_route_run,--unordered $(R21_ROUTE_UNORDERED))
	$(call clock_vias_route_order)
	@unordered=$$(sed -n 's/.*ODB-0395\] cannot order \([^ ]*\).*/\1/p' $(R21_ROUTE)/order/extract.log | tr '\n' ' '); \
	  if [ -n "$$unordered" ]; then \
	    echo "moved arrays leave these nets unordered, so they stay on their vias: $$unordered"; \
	    $(call clock_vias_route_run,--unordered $(R21_ROUTE_UNORDERED) $$unordered) || exit 1; \
	  fi
	$(call clock_vias_route_order)
	@! grep -E 'ODB-0395|RCX-0114' $(R21_ROUTE)/order/extract.log
	DEF_IN=$(CURDIR)/$(R21_ROUTE)/in_fixed.def STAGE_DIR=$(CURDIR)/$(R21_ROUTE) \
	  REROUTE_NETS=$(CURDIR)/$(R21_ROUTE)/reroute_nets.tcl \
	  $(call LAYOUT_RUN,$(FLOW_THREADS),flow/clock_vias_route.tcl,$(R21_ROUTE)/route.log) > /dev/null 2>&1 \
	  || (tail -20 $(R21_ROUTE)/route.log; exit 1)
	python3 flow/clock_vias_route_merge.py --def-in $(R21_ROUTE)/in.def --def-fixed $(R21_ROUTE)/in_fixed.def \
	  --routed $(R21_ROUTE)/routed.def --nets $(R21_ROUTE)/reroute_nets.tcl --plan $(R21_ROUTE)/plan.tsv \
	  --def-out $(R21_ROUTE)/final/in.def --windows $(R21_ROUTE)/windows.tsv > $(R21_ROUTE)/merge.log 2>&1 \
	  || (tail -5 $(R21_ROUTE)/merge.log; exit 1)
	$(call clock_vias_views,$(R21_ROUTE)/final)
	cp $(R21)/final/$(TOP).sdc $(R21_ROUTE)/final/$(TOP).sdc
	python3 flow/clock_vias_route_check.py --plan $(R21_ROUTE)/plan.tsv --nets $(R21_ROUTE)/reroute_nets.tcl \
	  --def-before $(R21)/final/$(TOP).def --def-after $(R21_ROUTE)/final/$(TOP).def \
	  --vias-before $(R21)/final/clock_vias_db.tsv --vias-after $(R21_ROUTE)/final/clock_vias_db.tsv \
	  --netlist-before $(R21)/final/$(TOP).v --netlist-after $(R21_ROUTE)/final/$(TOP).v \
	  > $(R21_ROUTE)/check.log 2>&1 || (tail -5 $(R21_ROUTE)/check.log; exit 1)
	GDS_DEF=$(R21_ROUTE)/final/$(TOP).def GDS_OUT=$(R21_ROUTE)/final/$(TOP)_cells.gds $(PYTHON_EXE) flow/stream_gds.py \
	  > $(R21_ROUTE)/final/stream.log 2>&1 || (tail -5 $(R21_ROUTE)/final/stream.log; exit 1)
	$(PYTHON_EXE) flow/clock_vias_drc.py --plan $(R21_ROUTE)/windows.tsv --gds-before $(R21)/final/$(TOP)_cells.gds \
	  --gds-after $(R21_ROUTE)/final/$(TOP)_cells.gds --run-dir $(R21_ROUTE)/drc --threads $(FLOW_THREADS) \
	  > $(R21_ROUTE)/drc.log 2>&1 || (tail -5 $(R21_ROUTE)/drc.log; exit 1)
	python3 flow/layer_diff.py --before $(R21)/final/$(TOP).def --after $(R21_ROUTE)/final/$(TOP).def \
	  --report $(R21_ROUTE)/final/layers.rpt > /dev/null
	@grep -E '^(Via[0-9]:|clock vias)' $(R21_ROUTE)/clock_vias_route.log
	@cat $(R21_ROUTE)/route.rpt; tail -1 $(R21_ROUTE)/check.log; tail -1 $(R21_ROUTE)/drc.log

.PHONY: r21-vias-route
r21-vias-route: $(R21_ROUTE)/final/$(TOP).odb

# A reroute list without one of the crossed nets must fail the check.
.PHONY: r21-vias-route-fault
r21-vias-route-fault: $(R21_ROUTE)/final/$(TOP).odb
	@mkdir -p $(R21_ROUTE)/fault
	sed 's/ {[^}]*}//' $(R21_ROUTE)/reroute_nets.tcl > $(R21_ROUTE)/fault/reroute_nets.tcl
	@! python3 flow/clock_vias_route_check.py --plan $(R21_ROUTE)/plan.tsv --nets $(R21_ROUTE)/fault/reroute_nets.tcl \
	  --def-before $(R21)/final/$(TOP).def --def-after $(R21_ROUTE)/final/$(TOP).def \
	  --vias-before $(R21)/final/clock_vias_db.tsv --vias-after $(R21_ROUTE)/final/clock_vias_db.tsv \
	  --netlist-before $(R21)/final/$(TOP).v --netlist-after $(R21_ROUTE)/final/$(TOP).v

# GDS
# Fill is redrawn on the metals whose wiring changed in either stage, and every other layer's fill is that
# of release 2.0.
R21_CHANGED_METALS = $$(sed -n 's/^changed layers: //p' $(R21)/eco/layers.rpt $(R21)/final/layers.rpt | tr ' ' '\n' \
  | grep '^Metal' | sort -u | tr '\n' ' ')

$(R21)/final/$(TOP).gds: $(R21)/final/$(TOP).odb flow/stream_gds.py flow/fill.py | $(D512)/final/$(TOP).gds
	GDS_DEF=$(R21)/final/$(TOP).def GDS_OUT=$(R21)/final/$(TOP)_cells.gds $(PYTHON_EXE) flow/stream_gds.py
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd input=$(R21)/final/$(TOP)_cells.gds \
	  -rd output=$(R21)/final/$(TOP)_sealed.gds \
	  -rd width=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ).*/\2/p' $(R21)/final/$(TOP).def | awk '{print $$1 / 1000}') \
	  -rd height=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ).*/\1/p' $(R21)/final/$(TOP).def | awk '{print $$1 / 1000}') \
	  > $(R21)/final/sealring.log 2>&1 || (tail -20 $(R21)/final/sealring.log; exit 1)
	FILL_IN=$(R21)/final/$(TOP)_sealed.gds FILL_OUT=$@ FILL_THREADS=$(FLOW_THREADS) FILL_KEEP=$(D512)/final/$(TOP).gds \
	  FILL_LAYERS="$(R21_CHANGED_METALS)" $(PYTHON_EXE) flow/fill.py > $(R21)/final/fill.log 2>&1 \
	  || (tail -20 $(R21)/final/fill.log; exit 1)

.PHONY: r21-gds r21-timing r21-views r21-pad-list-check r21-frozen-table r21-frozen-check r21-picture

r21-gds: $(R21)/final/$(TOP).gds $(R21)/final/$(TOP)_openroad.odb

# TIMING AND VIEWS
# The derivative's settings hold for every tool run on release 2.1's layout.
$(R21)/final/$(TOP).spef $(R21)/final/timing.rpt $(R21)/final/$(TOP)_openroad.odb: FLOW_VARIANT := 512
$(R21)/final/timing.rpt: $(R21)/final/$(TOP).spef

r21-timing: $(R21)/final/timing.rpt

R21_VIEWS = FLOW_VARIANT=512 VIEW_STAGE=$(R21)/final VIEW_DIR=$(R21)/views $(D512_VIEWS)

r21-views: r21-gds $(R21)/final/$(TOP).spef
	$(MAKE) --no-print-directory views $(R21_VIEWS)

# The pad list of release 2.1's final database must equal the derivative's committed one.
r21-pad-list-check: r21-gds
	$(MAKE) --no-print-directory pad-list-check $(R21_VIEWS)

# FROZEN TABLE
# The [frozen] table of release 2.1 holds every layer that neither ECO stage changed. r21-frozen-table writes
# it, and r21-frozen-check fails when the committed table differs from the one that the reports give.
R21_LAYER_REPORTS := $(R21)/eco/layers.rpt $(R21)/final/layers.rpt

r21-frozen-table: $(R21)/final/$(TOP).odb
	python3 eco/frozen_table_2v1.py $(R21_LAYER_REPORTS) --table signoff/olifants_2v1_frozen.toml

r21-frozen-check: $(R21)/final/$(TOP).odb
	python3 eco/frozen_table_2v1.py $(R21_LAYER_REPORTS) --table signoff/olifants_2v1_frozen.toml --check

# A layer report that names TopMetal1 as changed must fail the check.
.PHONY: r21-frozen-check-fault
r21-frozen-check-fault: $(R21)/final/$(TOP).odb
	@mkdir -p $(R21)/fault
	sed 's/^changed layers: /changed layers: TopMetal1 /' $(R21)/final/layers.rpt > $(R21)/fault/layers.rpt
	@! python3 eco/frozen_table_2v1.py $(R21)/eco/layers.rpt $(R21)/fault/layers.rpt \
	  --table signoff/olifants_2v1_frozen.toml --check

# PICTURE
runs/routed_2v1.png: $(R21)/final/$(TOP).def flow/picture.py
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PYTHON_EXE) flow/picture.py

r21-picture: $(R21)/final/$(TOP).odb
	$(MAKE) --no-print-directory runs/routed_2v1.png
