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
