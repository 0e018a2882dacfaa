# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) $(1)

# LAYOUT
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(1) -log $(3) $(2)

# EQUIVALENCE
EQUIV_RUN = python3 tools/eqcheck.py $(1)
