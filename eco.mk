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
