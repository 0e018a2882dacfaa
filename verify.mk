# VERIFICATION AND SIGN-OFF
SIGNOFF_CONFIG := signoff/olifants.toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 5

.PHONY: model bench bench-1v1 bench-1v2 bench-512 bench-2v1 mutants coverage equivalence early ci ci-steps ci-groups signoff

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

# The patched bench of release 1.1 on the patched RTL
bench-1v1: r11-src
	signoff run $(SIGNOFF_CONFIG_1v1) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_1v1

# The patched bench of release 1.2 on the patched RTL
bench-1v2: r12-src
	signoff run $(SIGNOFF_CONFIG_1v2) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_1v2

# The derivative's bench on its own RTL
bench-512: d512-src
	signoff run $(SIGNOFF_CONFIG_512) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_512

# Release 2.1's patched bench on its patched RTL
bench-2v1: r21-src
	signoff run $(SIGNOFF_CONFIG_2v1) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_2v1

# The derivative's flow through global placement, with its floorplan check at that stage, its equivalence,
# its early sign-off and a floorplan fault. Its floorplan check on the final layout runs with sign-off.
CI_STEPS := model bench bench-1v1 bench-1v2 bench-512 bench-2v1 mutants coverage flow-ci equivalence early check-floorplan-fault \
  d512-flow-ci d512-equivalence d512-early d512-check-floorplan-fault

# Groups that share no build folder, for CI to run side by side, each in the order given
CI_GROUPS := model,bench,coverage mutants bench-1v1,bench-1v2 bench-2v1 \
  bench-512,d512-flow-ci,d512-equivalence,d512-early,d512-check-floorplan-fault \
  flow-ci,equivalence,early,check-floorplan-fault

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

ci-groups:
	@echo $(CI_GROUPS)

# NETLIST CHECKS
# They run on the placed netlist until the routed one exists: make netlist-checks CHECK_NETLIST=... CHECK_SPEF=...
CHECK_DIR := $(BUILD)/ownchecks
CHECK_NETLIST ?= $(BUILD)/place/$(TOP).v
CHECK_SPEF ?=
SCAN_CHAIN_LIST ?= $(BUILD)/global/scan_chains.txt
SCAN_DIR ?= $(CHECK_DIR)/scan
RESET_DIR ?= $(CHECK_DIR)/reset
MBIST_DIR ?= $(CHECK_DIR)/mbist
MBIST_ARGS ?=
MBIST_DEFINES ?=
LATENCY_DIR ?= $(CHECK_DIR)/latency
FAULT_DIR := $(CHECK_DIR)/fault

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CELL_MODELS) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_PARTS := signoff/spi_host.sv signoff/adc_source.sv

.PHONY: netlist-checks netlist-faults scan-shift scan-shift-plant scan-shift-fault reset-check reset-check-fault mbist mbist-fault latency

netlist-checks: scan-shift reset-check mbist latency

netlist-faults: scan-shift-fault reset-check-fault mbist-fault

# folder, testbench files
define sim_files
	@mkdir -p $(1)
	@printf '%s\n' +define+FUNCTIONAL -I$(abspath $(1)) $(SIM_MODELS) $(abspath $(CHECK_NETLIST) $(2)) > $(1)/files.f
endef

# SCAN SHIFT
# The trace and the shift both run before the verdict, so that a broken chain shows in each.
scan-shift: $(CHECK_NETLIST) $(SCAN_CHAIN_LIST)
	$(call sim_files,$(SCAN_DIR),signoff/scan_shift_tb.sv)
	@rm -f $(SCAN_DIR)/chains.f $(SCAN_DIR)/reset_nets.svh
	@python3 signoff/scan_chains.py $(CHECK_NETLIST) $(SCAN_CHAIN_LIST) --models $(CELL_MODELS) \
	  --plusargs $(SCAN_DIR)/chains.f --resets $(SCAN_DIR)/reset_nets.svh > $(SCAN_DIR)/trace.log 2>&1; trace=$$?; \
	  cat $(SCAN_DIR)/trace.log; \
	  $(call SIM_NETLIST,$(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.f,scan_shift_tb) > $(SCAN_DIR)/shift.log 2>&1; shift=$$?; \
	  grep -E '^(chain  | +[0-9]+  |PASS|FAIL)' $(SCAN_DIR)/shift.log || tail -20 $(SCAN_DIR)/shift.log; \
	  test $$trace -eq 0 -a $$shift -eq 0 && grep -q '^PASS' $(SCAN_DIR)/shift.log

# One flop of chain 3 drops out, so that chain is one shorter than its list. The sign-off run plants the
# same fault in its copy of the final netlist, with SCAN_FAULT_NETLIST naming that netlist itself.
SCAN_FAULT_NETLIST ?= $(FAULT_DIR)/scan.v

scan-shift-plant: $(CHECK_NETLIST) $(SCAN_CHAIN_LIST)
	@mkdir -p $(dir $(SCAN_FAULT_NETLIST))
	python3 signoff/scan_chains.py $(CHECK_NETLIST) $(SCAN_CHAIN_LIST) --models $(CELL_MODELS) \
	  --skip 3:100 --fault-netlist $(SCAN_FAULT_NETLIST)

scan-shift-fault: scan-shift-plant
	@mkdir -p $(FAULT_DIR)
	@! $(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(SCAN_FAULT_NETLIST) SCAN_DIR=$(FAULT_DIR)/scan \
	  > $(FAULT_DIR)/scan.log 2>&1
	@grep -E '^ +3 .*FAIL' $(FAULT_DIR)/scan.log && grep -E '^FAIL scan shift: 1 chains' $(FAULT_DIR)/scan.log

# RESET CHECK
reset-check: $(CHECK_NETLIST)
	$(call sim_files,$(RESET_DIR),$(BENCH_PARTS) signoff/reset_check_tb.sv)
	@$(call SIM_NETLIST,$(RESET_DIR)/files.f,reset_check_tb) > $(RESET_DIR)/unknown.log 2>&1; unknown=$$?; \
	  $(call SIM_NETLIST,$(RESET_DIR)/files.f,reset_check_tb) +random_start $(call SIM_RANDOM_START,7,olifants) \
	    > $(RESET_DIR)/random.log 2>&1; random=$$?; \
	  grep -h -E '^(PASS|FAIL)' $(RESET_DIR)/unknown.log $(RESET_DIR)/random.log; \
	  test $$unknown -eq 0 -a $$random -eq 0 && grep -q '^PASS' $(RESET_DIR)/unknown.log \
	    && grep -q '^PASS' $(RESET_DIR)/random.log

# The out_data[0] register loses its reset, so that pad stays unknown until the next rising clock edge.
reset-check-fault: $(CHECK_NETLIST)
	@mkdir -p $(FAULT_DIR)
	python3 signoff/netlist.py $(CHECK_NETLIST) $(FAULT_DIR)/reset.v --models $(CELL_MODELS) \
	  --register-of 'out_data[0]' --pin RESET_B --net "1'b1"
	@! $(MAKE) --no-print-directory reset-check CHECK_NETLIST=$(FAULT_DIR)/reset.v RESET_DIR=$(FAULT_DIR)/reset \
	  > $(FAULT_DIR)/reset.log 2>&1
	@grep -m1 'unknown output' $(FAULT_DIR)/reset/unknown.log && grep -E '^FAIL reset check: [1-9]' $(FAULT_DIR)/reset.log

# MBIST
mbist: $(CHECK_NETLIST)
	$(call sim_files,$(MBIST_DIR),$(BENCH_PARTS) signoff/mbist_tb.sv)
	@$(call SIM_NETLIST,$(MBIST_DIR)/files.f,mbist_tb) $(MBIST_ARGS) $(MBIST_DEFINES) > $(MBIST_DIR)/mbist.log 2>&1; status=$$?; \
	  grep -E '^(MBIST|PASS|FAIL)' $(MBIST_DIR)/mbist.log || tail -20 $(MBIST_DIR)/mbist.log; \
	  test $$status -eq 0 && grep -q '^PASS' $(MBIST_DIR)/mbist.log

# One read data bit of channel buffer 5 is held at 0 from the testbench.
mbist-fault: $(CHECK_NETLIST)
	@mkdir -p $(FAULT_DIR)
	@! $(MAKE) --no-print-directory mbist MBIST_DIR=$(FAULT_DIR)/mbist MBIST_ARGS=+stuck_bit > $(FAULT_DIR)/mbist.log 2>&1
	@grep -E '^(fault|FAIL MBIST.*MBIST_RESULT 0020)' $(FAULT_DIR)/mbist/mbist.log

# Every memory with one read data bit stuck at 0 must be flagged in MBIST_RESULT. Memory 8 left fault-free
# must fail that run.
.PHONY: mbist-every mbist-every-fault
mbist-every: $(CHECK_NETLIST)
	@$(MAKE) --no-print-directory mbist MBIST_DIR=$(MBIST_DIR)/every MBIST_ARGS=+stuck_every

mbist-every-fault: $(CHECK_NETLIST)
	@mkdir -p $(FAULT_DIR)
	@! $(MAKE) --no-print-directory mbist MBIST_DIR=$(FAULT_DIR)/mbist_skip MBIST_ARGS="+stuck_every +stuck_skip=8" \
	  > $(FAULT_DIR)/mbist_skip.log 2>&1
	@grep -E '^(fault|FAIL MBIST)' $(FAULT_DIR)/mbist_skip/mbist.log

# Each memory with one read data bit stuck at 0, alone, must set its own MBIST_RESULT bit and no other.
# Memory 9 stuck together with channel buffer 5 must fail, since the result then holds a second bit.
MBIST_MEMORIES = $(shell seq 0 $(if $(findstring OLIFANTS_512,$(MBIST_DEFINES)),11,9))

.PHONY: mbist-each mbist-each-fault
mbist-each: $(CHECK_NETLIST)
	@for memory in $(MBIST_MEMORIES); do \
	  $(MAKE) --no-print-directory mbist MBIST_DIR=$(MBIST_DIR)/each_$$memory MBIST_ARGS=+stuck_one=$$memory || exit 1; \
	done

mbist-each-fault: $(CHECK_NETLIST)
	@mkdir -p $(FAULT_DIR)
	@! $(MAKE) --no-print-directory mbist MBIST_DIR=$(FAULT_DIR)/mbist_each MBIST_ARGS="+stuck_one=9 +stuck_bit" \
	  > $(FAULT_DIR)/mbist_each.log 2>&1
	@grep -E '^(fault|FAIL MBIST.*MBIST_RESULT 0220)' $(FAULT_DIR)/mbist_each/mbist.log

# RESET DURING MBIST
# rst_n falls in the middle of each pass. Exactly the memories of that pass must be accessed as BIST_EN
# falls, and a whole run after the release must pass. The fault expects the other release's passes:
# release 2.0's of release 2.1's netlist, so law_east_low is accessed in pass 2 where none is expected.
MBIST_RESET_FAULT_DEFINES ?= +define+OLIFANTS_512

.PHONY: mbist-reset mbist-reset-fault
mbist-reset: $(CHECK_NETLIST)
	@for pass in 1 2; do \
	  $(MAKE) --no-print-directory mbist MBIST_DIR=$(MBIST_DIR)/reset_$$pass MBIST_ARGS=+reset_pass=$$pass || exit 1; \
	done

mbist-reset-fault: $(CHECK_NETLIST)
	@mkdir -p $(FAULT_DIR)
	@! $(MAKE) --no-print-directory mbist MBIST_DIR=$(FAULT_DIR)/mbist_reset MBIST_ARGS=+reset_pass=2 \
	  MBIST_DEFINES="$(MBIST_RESET_FAULT_DEFINES)" > $(FAULT_DIR)/mbist_reset.log 2>&1
	@grep -E '^(MBIST reset in pass 2, |FAIL MBIST)' $(FAULT_DIR)/mbist_reset/mbist.log

# LATENCY
# The simulation gives the edge count, and the slow-corner timing of the same netlist the clock, register and pad delays.
latency: $(CHECK_NETLIST)
	$(call sim_files,$(LATENCY_DIR),$(BENCH_PARTS) signoff/latency_tb.sv)
	@rm -f $(LATENCY_DIR)/sim.log $(LATENCY_DIR)/timing.rpt
	@$(call SIM_NETLIST,$(LATENCY_DIR)/files.f,latency_tb) > $(LATENCY_DIR)/sim.log 2>&1; \
	  grep -E '^(EDGES|PASS|FAIL)' $(LATENCY_DIR)/sim.log; \
	  LATENCY_NETLIST=$(abspath $(CHECK_NETLIST)) LATENCY_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF))) \
	  LATENCY_REPORT=$(abspath $(LATENCY_DIR))/timing.rpt \
	  $(call LAYOUT_RUN,$(FLOW_THREADS),signoff/latency_timing.tcl,$(LATENCY_DIR)/timing.log) > /dev/null 2>&1 \
	    || tail -3 $(LATENCY_DIR)/timing.log; \
	  python3 signoff/latency.py $(LATENCY_DIR)/sim.log $(LATENCY_DIR)/timing.rpt

# CLOCK TREE
# The routed database and the slow-corner parasitics that sign-off extracted from it. A fault copy of the
# project holds sign-off's folders without their files, so the signoff target passes its run's folder on
# in SIGNOFF_VIEWS by its full path.
SIGNOFF_VIEWS ?= $(SIGNOFF_OUT)/release
CLOCK_DIR := $(BUILD)/clockem/clock
CLOCK_DB ?= $(BUILD)/final/$(TOP)_openroad.odb
CLOCK_SPEF ?= $(SIGNOFF_VIEWS)/parasitics/slow_1p08V_125C.spef
CLOCK_FAULT_MACRO := u_core.u_law_east.u_sram.u_macro

.PHONY: clock-tree clock-tree-fault electromigration electromigration-fault

# directory, SPEF
# The views are read as they are, never rebuilt from here, so that a check cannot restart the flow under a
# sign-off run.
define clock_sinks
	@mkdir -p $(1)
	@rm -f $(1)/sinks.tsv
	@test -f $(CLOCK_DB) -a -f $(2) || { echo "FAIL clock tree: $(CLOCK_DB) or $(2) is missing"; exit 1; }
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(2) CLOCK_SINKS=$(1)/sinks.tsv openroad -exit -no_init -no_splash \
	  -threads $(FLOW_THREADS) -log $(1)/sinks.log signoff/clock_tree.tcl > /dev/null 2>&1 || (tail -5 $(1)/sinks.log; exit 1)
endef

clock-tree:
	$(call clock_sinks,$(CLOCK_DIR),$(CLOCK_SPEF))
	@python3 signoff/clock_tree.py $(CLOCK_DIR)/sinks.tsv

# The leaf net on one law SRAM clock pin gets fifty times its resistance and capacitance, as if it were
# fifty times as long, so that pin arrives late and the insertion delay must fail. The BIST clock pin is
# on the same net and may be the one that comes last. At a hundred times the edge no longer arrives within
# half a period, which the check fails for another reason.
clock-tree-fault:
	$(call clock_sinks,$(CLOCK_DIR),$(CLOCK_SPEF))
	@mkdir -p $(CLOCK_DIR)/fault
	python3 signoff/clock_tree.py $(CLOCK_DIR)/sinks.tsv --lengthen $(CLOCK_FAULT_MACRO)/A_CLK --factor 50 \
	  --spef $(CLOCK_SPEF) --out $(CLOCK_DIR)/fault/lengthened.spef
	$(call clock_sinks,$(CLOCK_DIR)/fault,$(CLOCK_DIR)/fault/lengthened.spef)
	@! python3 signoff/clock_tree.py $(CLOCK_DIR)/fault/sinks.tsv > $(CLOCK_DIR)/fault/clock_tree.log
	@grep -F 'latest   $(CLOCK_FAULT_MACRO)/' $(CLOCK_DIR)/fault/clock_tree.log
	@grep -E '^(FIGURE|FAIL)' $(CLOCK_DIR)/fault/clock_tree.log

# ELECTROMIGRATION
# Sign-off's grid currents at the peak workload, the routed database and its slow-corner parasitics
EM_DIR := $(BUILD)/clockem/em
EM_IR_DIR ?= $(SIGNOFF_VIEWS)/ir
EM_NETS := VDD VSS
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Every clock net is measured. Releases 1.0 to 2.0 judge the trunk and grid at 1.0 and list the other clock
# nets, whose layouts are frozen. Release 2.1 takes EM_CLOCK_JUDGE=all: trunk 0.90, other clock nets 1.0.
# EM_VIAS names a table of every clock net via with the cuts that it needs, for the via array stage.
EM_CLOCK_JUDGE ?= trunk
EM_VIAS ?=
EM_ARGS = --lef $(TECH_LEF) --spef $(CLOCK_SPEF) --nets $(EM_NETS)

# directory
define em_shapes
	@mkdir -p $(1)
	@test -f $(CLOCK_DB) -a -f $(CLOCK_SPEF) || { echo "FAIL electromigration: $(CLOCK_DB) or $(CLOCK_SPEF) is missing"; exit 1; }
	@test -f $(1)/shapes.txt -a $(1)/shapes.txt -nt $(CLOCK_DB) -a $(1)/shapes.txt -nt signoff/electromigration.tcl || \
	  EM_DB=$(CLOCK_DB) EM_NETS="$(EM_NETS)" EM_SHAPES=$(1)/shapes.txt openroad -exit -no_init -no_splash \
	  -threads $(FLOW_THREADS) -log $(1)/shapes.log signoff/electromigration.tcl > /dev/null 2>&1 || \
	  { rm -f $(1)/shapes.txt; tail -5 $(1)/shapes.log; echo "FAIL electromigration: no shapes from $(CLOCK_DB)"; exit 1; }
endef

# The shapes alone, for the via table of release 2.1's array stage
.PHONY: electromigration-shapes
electromigration-shapes:
	$(call em_shapes,$(EM_DIR))

# directory, folder of current files
define em_check
	$(call em_shapes,$(1))
	python3 signoff/electromigration.py $(EM_ARGS) --shapes $(1)/shapes.txt --judge $(EM_CLOCK_JUDGE) \
	  --currents $(foreach net,$(EM_NETS),$(2)/$(net).current.csv)$(if $(EM_VIAS), --vias $(EM_VIAS))
endef

electromigration:
	$(call em_check,$(EM_DIR),$(EM_IR_DIR))

# The first Metal1 rail segment of VDD in the current file is given 1 mA and the first rail via stack 2 mA,
# far above what a rail or fourteen cuts may carry at 60% of the limit.
electromigration-fault:
	@mkdir -p $(EM_DIR)/fault/ir
	@for net in $(EM_NETS); do cp $(EM_IR_DIR)/$$net.current.csv $(EM_DIR)/fault/ir/ || exit 1; done
	@awk -F, -v OFS=, 'NR > 1 && !wire && $$1 == "Metal1" && $$4 == "Metal1" { $$7 = "1.000e-03"; wire = 1; print "raised " $$0 > "/dev/stderr" } \
	  NR > 1 && !via && $$1 == "Metal1" && $$4 == "Metal2" { $$7 = "2.000e-03"; via = 1; print "raised " $$0 > "/dev/stderr" } { print }' \
	  $(EM_IR_DIR)/VDD.current.csv > $(EM_DIR)/fault/ir/VDD.current.csv
	@! $(MAKE) --no-print-directory electromigration EM_DIR=$(EM_DIR)/fault EM_IR_DIR=$(EM_DIR)/fault/ir \
	  > $(EM_DIR)/fault/electromigration.log 2>&1
	@grep -E '^(Metal1 |Via1 |FIGURE|FAIL)' $(EM_DIR)/fault/electromigration.log

# The worst trunk via array, or where there is none the worst one-cut trunk via made into a two-cut array,
# is written once as an array and once as one-cut vias a cut pitch apart on the same two wires. The array
# must read the one cut's ratio over its cuts, and each separate via the one cut's full ratio, above the
# trunk's 0.90, because the check shares no current between separate vias. The grid is left out here.
EM_SPLIT_DIR = $(EM_DIR)/split
EM_SPLIT_RUN = python3 signoff/electromigration.py $(EM_ARGS) --skip-grid --judge all

.PHONY: electromigration-split-fault
electromigration-split-fault:
	$(call em_shapes,$(EM_DIR))
	@mkdir -p $(EM_SPLIT_DIR)
	@$(EM_SPLIT_RUN) --shapes $(EM_DIR)/shapes.txt --split-copies $(EM_SPLIT_DIR) > $(EM_SPLIT_DIR)/source.log 2>&1; \
	  grep -q '^split via' $(EM_SPLIT_DIR)/source.log || { tail -3 $(EM_SPLIT_DIR)/source.log; exit 1; }
	@$(EM_SPLIT_RUN) --shapes $(EM_SPLIT_DIR)/array.txt --vias $(EM_SPLIT_DIR)/array.tsv > $(EM_SPLIT_DIR)/array.log 2>&1; \
	  test -s $(EM_SPLIT_DIR)/array.tsv || { tail -3 $(EM_SPLIT_DIR)/array.log; exit 1; }
	@! $(EM_SPLIT_RUN) --shapes $(EM_SPLIT_DIR)/separate.txt --vias $(EM_SPLIT_DIR)/separate.tsv \
	  > $(EM_SPLIT_DIR)/separate.log 2>&1
	@grep -E '^(FIGURE em_clock_trunk|FAIL)' $(EM_SPLIT_DIR)/separate.log
	@set -- $$(grep '^split via' $(EM_SPLIT_DIR)/source.log | cut -f 2-); \
	  net="$$1" awk -F '\t' -v cut=$$2 -v x=$$3 -v y=$$4 -v cuts=$$5 -v pitch=$$6 -v ratio=$$7 -v found=$$8 ' \
	    $$1 != ENVIRON["net"] || $$2 != cut || $$6 != y { next } \
	    FILENAME ~ /array/ && $$5 == x { array = $$10; arrays++ } \
	    FILENAME ~ /separate/ && $$5 >= x && $$5 < x + cuts * pitch && ($$5 - x) % pitch == 0 { \
	      separate++; low = separate == 1 || $$10 < low ? $$10 : low; high = $$10 > high ? $$10 : high } \
	    END { full = ratio * found; \
	      printf "%s %s at (%d, %d): %.3f with %d cuts as found, %.3f as an array of %d, %.3f to %.3f in %d separate vias\n", \
	        ENVIRON["net"], cut, x, y, ratio, found, array, cuts, low, high, separate; \
	      exit !(arrays == 1 && separate == cuts && array < 1.02 * full / cuts && array > 0.98 * full / cuts \
	        && low > 0.98 * full && high < 1.02 * full && low > 0.90) }' \
	    $(EM_SPLIT_DIR)/array.tsv $(EM_SPLIT_DIR)/separate.tsv \
	  || { echo "FAIL electromigration split fault: the vias do not read as above, or one cut reads under 0.90"; exit 1; }
	@grep -q '^FAIL .*trunk [0-9.]* over 0.90' $(EM_SPLIT_DIR)/separate.log \
	  || { echo "FAIL electromigration split fault: the separate vias pass the trunk limit"; exit 1; }

# POWER INTEGRITY
# Sign-off's static drop at the peak workload, scaled to 1.25 times peak, against 2% per rail. Where the
# MBIST passes are given, each pass's core current, SRAMs and logic from its activity on the netlist, is held
# to 1.25 times the peak's core current. Each pass then gets a static solve of its own on the routed
# database, with every cell loaded by its power in the pass, and its drop is held to 2% per rail.
MBIST_PASSES ?=
MBIST_POWER_DIR ?= $(CHECK_DIR)/mbist_power
MBIST_POWER_DB ?= $(CLOCK_DB)
MBIST_POWER_SPEF ?= $(SIGNOFF_VIEWS)/parasitics/typ_1p20V_25C.spef
MBIST_POWER_REPORT ?= $(MBIST_POWER_DIR)/power.rpt
MBIST_POWER_STEP ?= mbist-power
MBIST_POWER_RAISE ?=
MBIST_PASS_NUMBERS = $(shell seq $(words $(MBIST_PASSES)))
MBIST_PASSES_512 = $(CHANNEL_SRAM)=8,$(LAW_SRAM)=2 $(LAW_SRAM)=2
MBIST_PASSES_2v1 = $(CHANNEL_SRAM)=8,$(LAW_SRAM)=1 $(LAW_SRAM)=3

.PHONY: power-integrity power-integrity-fault mbist-power
power-integrity: $(if $(MBIST_PASSES),$(MBIST_POWER_STEP))
	python3 signoff/power_integrity.py $(SIGNOFF_VIEWS)/report.json $(addprefix --mbist-pass ,$(MBIST_PASSES))$(if \
	  $(MBIST_PASSES), --mbist-power $(MBIST_POWER_REPORT))

# Each pass's activity comes from a run of its own, which ends with its window. Power and solves run in
# OpenROAD, on its own copy of the routed database, so that each solve loads the grid with the power that the
# check reports.
mbist-power:
	@mkdir -p $(MBIST_POWER_DIR)
	@rm -f $(MBIST_POWER_DIR)/pass*.vcd $(MBIST_POWER_DIR)/pass*.log $(MBIST_POWER_REPORT)
	@test -f $(CHECK_NETLIST) -a -f $(MBIST_POWER_SPEF) -a -f $(MBIST_POWER_DB) \
	  || { echo "FAIL power integrity: $(CHECK_NETLIST), $(MBIST_POWER_SPEF) or $(MBIST_POWER_DB) is missing"; exit 1; }
	$(call sim_files,$(MBIST_POWER_DIR),$(BENCH_PARTS) signoff/mbist_tb.sv)
	@for pass in $(MBIST_PASS_NUMBERS); do \
	  log=$(MBIST_POWER_DIR)/pass$$pass.log; activity=$(abspath $(MBIST_POWER_DIR))/pass$$pass.vcd; \
	  $(call SIM_NETLIST,$(MBIST_POWER_DIR)/files.f,mbist_tb) $(MBIST_DEFINES) +activity=$$activity +activity_pass=$$pass \
	    > $$log 2>&1; status=$$?; \
	  grep -E '^(MBIST activity|FAIL)' $$log || tail -5 $$log; \
	  test $$status -eq 0 -a -s $$activity && grep -q '^PASS MBIST activity' $$log \
	    || { echo "FAIL power integrity: no activity of MBIST pass $$pass"; exit 1; }; \
	done
	@MBIST_POWER_DB=$(abspath $(MBIST_POWER_DB)) MBIST_POWER_SPEF=$(abspath $(MBIST_POWER_SPEF)) \
	  MBIST_POWER_ACTIVITY="$(foreach pass,$(MBIST_PASS_NUMBERS),$(abspath $(MBIST_POWER_DIR))/pass$(pass).vcd)" \
	  MBIST_POWER_REPORT=$(abspath $(MBIST_POWER_REPORT)) MBIST_POWER_RAISE="$(MBIST_POWER_RAISE)" \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) -log $(MBIST_POWER_DIR)/power.log \
	  signoff/mbist_power.tcl > /dev/null 2>&1 \
	  || { tail -3 $(MBIST_POWER_DIR)/power.log; echo "FAIL power integrity: no power or solve of the MBIST passes"; exit 1; }

# Two faults, each of which must fail the check. The clock tree of the first pass draws three times its power
# in the power report, in its groups and its solves' totals alike, which must put the pass over the current
# limit. Then the first pass is solved again with every SRAM drawing ten times its current, which must take
# the drop over its limit.
POWER_FAULT_DIR := $(FAULT_DIR)/power_integrity
POWER_FAULT_VARS = MBIST_PASSES="$(MBIST_PASSES_512)" MBIST_DEFINES=+define+OLIFANTS_512
POWER_RAISE_VARS = MBIST_PASSES="$(word 1,$(MBIST_PASSES_512))" MBIST_DEFINES=+define+OLIFANTS_512 \
  MBIST_POWER_DIR=$(POWER_FAULT_DIR)/raised_sram

power-integrity-fault:
	@mkdir -p $(POWER_FAULT_DIR)
	@$(MAKE) --no-print-directory mbist-power $(POWER_FAULT_VARS) MBIST_POWER_DIR=$(POWER_FAULT_DIR) \
	  > $(POWER_FAULT_DIR)/activity.log 2>&1 || { cat $(POWER_FAULT_DIR)/activity.log; exit 1; }
	@awk '/^PASS /{pass = $$2} /^END /{pass = 0} /^  "/{group = $$1} \
	  pass == 1 && /"total"/ && group == "\"Clock\":" {clock = $$2; sub(/: .*/, ": " 3 * clock); print "raised " $$0 > "/dev/stderr"} \
	  pass == 1 && /"total"/ && group == "\"Total\":" {sub(/: .*/, ": " $$2 + 2 * clock); print "raised " $$0 > "/dev/stderr"} \
	  pass == 1 && /^Total power *:/ {sub(/: .*/, ": " $$4 + 2 * clock " W"); print "raised " $$0 > "/dev/stderr"} \
	  {print}' $(POWER_FAULT_DIR)/power.rpt > $(POWER_FAULT_DIR)/raised.rpt
	@! $(MAKE) --no-print-directory power-integrity $(POWER_FAULT_VARS) MBIST_POWER_STEP= \
	  MBIST_POWER_REPORT=$(POWER_FAULT_DIR)/raised.rpt > $(POWER_FAULT_DIR)/check.log 2>&1
	@grep -E '^(pass |1 |2 |FAIL)' $(POWER_FAULT_DIR)/check.log
	@$(MAKE) --no-print-directory mbist-power $(POWER_RAISE_VARS) MBIST_POWER_RAISE="1 10" \
	  > $(POWER_FAULT_DIR)/raised_sram.log 2>&1 || { cat $(POWER_FAULT_DIR)/raised_sram.log; exit 1; }
	@! $(MAKE) --no-print-directory power-integrity $(POWER_RAISE_VARS) MBIST_POWER_STEP= \
	  > $(POWER_FAULT_DIR)/raised_sram_check.log 2>&1
	@grep -E '^(pass |1 |FAIL)' $(POWER_FAULT_DIR)/raised_sram_check.log
	@grep -qE '^FAIL power integrity: .*[1-9] rails over' $(POWER_FAULT_DIR)/raised_sram_check.log \
	  || { echo "FAIL power integrity fault: the raised SRAM current left the drop within its limit"; exit 1; }

# SIGN-OFF
# Every release is brought up to date through its GDS, and sign-off runs on each release of SIGNOFF_RELEASES
# with its own configuration: by default the two layouts that are handed off, release 1.2 and release 2.1.
# Releases 1.0, 1.1 and 2.0 are built as their bases, and their signed records stay in runs/signoff.csv.
# Every own check then runs on the views of each run whatever its verdict, with one verdict line each. A
# FAIL or ERROR verdict or any failed own check fails the target. SIGNOFF_ARGS passes options such as
# --record to every run. The derivative's runs are the longest, so they start first.
RELEASES := 2v1 512 1v0 1v1 1v2
SIGNOFF_RELEASES ?= 2v1 1v2
SIGNOFF_CONFIG_1v0 := signoff/olifants.toml
SIGNOFF_CONFIG_1v1 := signoff/olifants_1v1.toml
SIGNOFF_CONFIG_1v2 := signoff/olifants_1v2.toml
SIGNOFF_CONFIG_512 := signoff/olifants_512.toml
SIGNOFF_CONFIG_2v1 := signoff/olifants_2v1.toml
RELEASE_DIR_1v0 := $(SIGNOFF_OUT)/release
RELEASE_DIR_1v1 := $(SIGNOFF_OUT)/release_1v1
RELEASE_DIR_1v2 := $(SIGNOFF_OUT)/release_1v2
RELEASE_DIR_512 := $(SIGNOFF_OUT)/release_512
RELEASE_DIR_2v1 := $(SIGNOFF_OUT)/release_2v1
STAGE_1v0 := final
STAGE_1v1 := r11/final
STAGE_1v2 := r12/final
STAGE_512 := d512/final
STAGE_2v1 := r21/final
CHAINS_1v0 := $(BUILD)/global/scan_chains.txt
CHAINS_1v1 := $(BUILD)/r11/eco/scan_chains.txt
CHAINS_1v2 := $(BUILD)/r11/eco/scan_chains.txt
CHAINS_512 := $(BUILD)/d512/global/scan_chains.txt
CHAINS_2v1 := $(BUILD)/d512/global/scan_chains.txt
RELEASE_NAME_1v0 := release 1.0
RELEASE_NAME_1v1 := release 1.1
RELEASE_NAME_1v2 := release 1.2
RELEASE_NAME_512 := Olifants-RBF-512
RELEASE_NAME_2v1 := release 2.1
RELEASE_DIR := $(RELEASE_DIR_1v0)

# The derivative's views are read with its own flow settings. Its MBIST bench expects twelve memories in
# two passes, and those passes are held to the grid's current, and its floorplan check is the flow's own.
CHANNEL_SRAM := RM_IHPSG13_2P_512x16_c2_bm_bist
LAW_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
OWN_CHECK_VARS_512 := FLOW_VARIANT=512 MBIST_DEFINES=+define+OLIFANTS_512 MBIST_PASSES="$(MBIST_PASSES_512)"
OWN_CHECK_TARGET_512_check-floorplan := d512-check-floorplan

# Release 2.1 is read like the derivative, with its own MBIST passes, and every clock net is judged for
# electromigration.
OWN_CHECK_VARS_2v1 := FLOW_VARIANT=512 MBIST_DEFINES="+define+OLIFANTS_512 +define+OLIFANTS_2V1" \
  MBIST_PASSES="$(MBIST_PASSES_2v1)" EM_CLOCK_JUDGE=all
OWN_CHECK_TARGET_2v1_check-floorplan := check-floorplan CHECK_STAGE=r21/final FLOW_VARIANT=512

# At most two configurations are signed off at once. Four side by side (run s13) filled 47 GB of memory and
# took 8 GB of swap besides, mostly in the sign-off processes themselves and the DRC runs.
SIGNOFF_AT_ONCE ?= 2
OWN_CHECKS := scan-shift reset-check mbist latency clock-tree electromigration power-integrity check-floorplan \
  $(LOCKSTEP_CHECK)
OWN_CHECK_LOGS := $(SIGNOFF_OUT)/ownchecks

# Release 2.1's MBIST also runs with each memory stuck alone and with a reset in each pass.
OWN_CHECKS_2v1 := mbist-each mbist-reset
CLOSE := )
OWN_CHECK_ARMS = $(foreach release,$(RELEASES),$(release)$(CLOSE) checks="$(OWN_CHECKS) $(OWN_CHECKS_$(release))";;)

# release
define own_check_views
CHECK_NETLIST=$(BUILD)/$(STAGE_$(1))/$(TOP).v CHECK_SPEF=$(RELEASE_DIR_$(1))/parasitics/slow_1p08V_125C.spef \
  SCAN_CHAIN_LIST=$(CHAINS_$(1)) CLOCK_DB=$(BUILD)/$(STAGE_$(1))/$(TOP)_openroad.odb \
  CLOCK_SPEF=$(RELEASE_DIR_$(1))/parasitics/slow_1p08V_125C.spef EM_IR_DIR=$(RELEASE_DIR_$(1))/ir \
  SIGNOFF_VIEWS=$(abspath $(RELEASE_DIR_$(1))) CHECK_STAGE=$(STAGE_$(1)) CHECK_DIR=$(BUILD)/ownchecks/$(1) \
  CLOCK_DIR=$(BUILD)/clockem/$(1)/clock EM_DIR=$(BUILD)/clockem/$(1)/em LOCKSTEP_STAGE=$(BUILD)/$(STAGE_$(1)) \
  $(OWN_CHECK_VARS_$(1))
endef

# release, check
define own_check_run
echo "own check $(2), $(RELEASE_NAME_$(1))"; \
$(MAKE) --no-print-directory $(or $(OWN_CHECK_TARGET_$(1)_$(2)),$(2) $(call own_check_views,$(1))) \
  > $(OWN_CHECK_LOGS)/$(2)_$(1).log 2>&1; \
echo $$? > $(OWN_CHECK_LOGS)/$(2)_$(1).status;
endef

# The inputs that each signed release needs besides its GDS
SIGNOFF_INPUTS_1v0 := $(BUILD)/final/$(TOP).spef
SIGNOFF_INPUTS_1v1 := $(BUILD)/r11/final/$(TOP).spef r11-frozen-check
SIGNOFF_INPUTS_1v2 := r12-synth $(BUILD)/r12/final/$(TOP).spef r12-frozen-check
SIGNOFF_INPUTS_512 := $(BUILD)/d512/final/$(TOP).spef
SIGNOFF_INPUTS_2v1 := r21-synth $(BUILD)/r21/final/$(TOP).spef r21-frozen-check

# The two lines of releases share no stage: releases 1.0, 1.1 and 1.2 build in $(BUILD), $(BUILD)/r11 and
# $(BUILD)/r12, release 2.0 and release 2.1 in $(BUILD)/d512 and $(BUILD)/r21. Each line is brought up to
# date by a make of its own, side by side, since each release of a line starts from the one before it. The
# logs are in $(SIGNOFF_OUT)/lines.
.PHONY: release-lines
LINE_LOGS := $(SIGNOFF_OUT)/lines
release-lines:
	@mkdir -p $(LINE_LOGS)
	@$(MAKE) --no-print-directory gds r11-gds r12-gds > $(LINE_LOGS)/line_1.log 2>&1 & first=$$!; \
	  $(MAKE) --no-print-directory d512-gds r21-gds > $(LINE_LOGS)/line_2.log 2>&1; second=$$?; \
	  wait $$first; first=$$?; \
	  echo "release line 1.0 to 1.2: exit status $$first, release line 2.0 to 2.1: exit status $$second"; \
	  test $$first = 0 || tail -20 $(LINE_LOGS)/line_1.log; test $$second = 0 || tail -20 $(LINE_LOGS)/line_2.log; \
	  test $$first = 0 -a $$second = 0

# The derivative's flow targets come from its own make include.
signoff: release-lines
	@$(MAKE) --no-print-directory gds r11-gds r12-gds d512-gds r21-gds \
	  $(foreach release,$(SIGNOFF_RELEASES),$(SIGNOFF_INPUTS_$(release)))
	@test -n "$(SIGNOFF_RELEASES)" -a -z "$(filter-out $(RELEASES),$(SIGNOFF_RELEASES))" \
	  || { echo "FAIL signoff: SIGNOFF_RELEASES must name some of $(RELEASES)"; exit 1; }
	@rm -rf $(OWN_CHECK_LOGS)
	@mkdir -p $(OWN_CHECK_LOGS)
	@printf '%s\n' $(foreach release,$(filter $(SIGNOFF_RELEASES),$(RELEASES)),"$(release) $(SIGNOFF_CONFIG_$(release)) $(RELEASE_DIR_$(release))") \
	  | xargs -P $(SIGNOFF_AT_ONCE) -L 1 sh -c 'SIGNOFF_VIEWS=$(abspath $(SIGNOFF_OUT))/$$(basename $$2) \
	    signoff run $$1 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $$2 > $(OWN_CHECK_LOGS)/signoff_$$0.log 2>&1; \
	    echo $$? > $(OWN_CHECK_LOGS)/signoff_$$0.status'
	@for release in $(filter $(SIGNOFF_RELEASES),$(RELEASES)); do tail -3 $(OWN_CHECK_LOGS)/signoff_$$release.log; done
	@$(foreach release,$(filter $(SIGNOFF_RELEASES),$(RELEASES)),$(foreach check,$(OWN_CHECKS) $(OWN_CHECKS_$(release)),$(call own_check_run,$(release),$(check))))
	@echo; echo "Verdicts (logs in $(OWN_CHECK_LOGS))"
	@failed=0; \
	for release in $(filter $(SIGNOFF_RELEASES),$(RELEASES)); do \
	  status=$$(cat $(OWN_CHECK_LOGS)/signoff_$$release.status); \
	  test "$$status" = 0 || failed=1; \
	  line=$$(grep '^SIGNOFF ' $(OWN_CHECK_LOGS)/signoff_$$release.log | tail -1); \
	  printf '%-4s %-17s %s\n' $$release signoff "$${line:-no verdict, exit status $$status}"; \
	  case $$release in $(OWN_CHECK_ARMS) esac; \
	  for check in $$checks; do \
	    status=$$(cat $(OWN_CHECK_LOGS)/$${check}_$$release.status); \
	    if [ "$$status" = 0 ]; then kind=PASS; else kind=FAIL; failed=1; fi; \
	    line=$$(grep -E "^$$kind" $(OWN_CHECK_LOGS)/$${check}_$$release.log | tail -1); \
	    printf '%-4s %-17s %s\n' $$release $$check "$${line:-$$kind with no verdict line, exit status $$status}"; \
	  done; \
	done; \
	case " $(SIGNOFF_ARGS) " in *" --record "*) \
	  for name in $(foreach release,$(filter $(SIGNOFF_RELEASES),$(RELEASES)),$(basename $(notdir $(SIGNOFF_CONFIG_$(release))))); do \
	    grep -q "^$$name," runs/signoff.csv && echo "recorded: $$name" \
	      || { echo "FAIL record: runs/signoff.csv has no figure of $$name"; failed=1; }; \
	  done;; \
	esac; \
	test "$$failed" = 0

# OWN CHECKS OF ONE RELEASE
# Every own check on the views that the release's last sign-off run left, without bringing anything up to
# date: make own-checks RELEASE=512
.PHONY: own-checks
own-checks:
	@test -n "$(filter $(RELEASE),$(RELEASES))" || { echo "FAIL own checks: RELEASE is none of $(RELEASES)"; exit 1; }
	@mkdir -p $(OWN_CHECK_LOGS)
	@$(foreach check,$(OWN_CHECKS) $(OWN_CHECKS_$(RELEASE)),$(call own_check_run,$(RELEASE),$(check)))
	@failed=0; \
	for check in $(OWN_CHECKS) $(OWN_CHECKS_$(RELEASE)); do \
	  status=$$(cat $(OWN_CHECK_LOGS)/$${check}_$(RELEASE).status); \
	  if [ "$$status" = 0 ]; then kind=PASS; else kind=FAIL; failed=1; fi; \
	  line=$$(grep -E "^$$kind" $(OWN_CHECK_LOGS)/$${check}_$(RELEASE).log | tail -1); \
	  printf '%-4s %-17s %s\n' $(RELEASE) $$check "$${line:-$$kind with no verdict line, exit status $$status}"; \
	done; \
	test "$$failed" = 0

# A signal segment moved from Metal5 to TopMetal1 in the final layout must fail the floorplan check.
.PHONY: check-floorplan-routing-fault
check-floorplan-routing-fault: $(BUILD)/final/$(TOP).def
	@mkdir -p $(BUILD)/fault/routing
	awk '/^NETS /{nets = 1} nets && !done && /ROUTED Metal5 /{sub(/ROUTED Metal5 /, "ROUTED TopMetal1 "); done = 1} {print}' \
	  $< > $(BUILD)/fault/routing/$(TOP).def
	@! CHECK_DEF=$(BUILD)/fault/routing/$(TOP).def openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(BUILD)/fault/routing/check_floorplan.log flow/check_floorplan.tcl > /dev/null 2>&1
	@grep -A1 '^FAIL signals' $(BUILD)/fault/routing/check_floorplan.log
