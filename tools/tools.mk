# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) $(1)

# LAYOUT
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(1) -log $(3) $(2)

# EQUIVALENCE
EQUIV_RUN = python3 tools/eqcheck.py $(1)

# SIMULATION
# Netlists run from an unknown start with the kit's cell models, whose specify blocks hold only zero delays.
SIM_TOOL := poppy
SIM_NETLIST = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify --threads 4
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
