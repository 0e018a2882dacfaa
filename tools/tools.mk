# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) $(1)

# LAYOUT
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(1) -log $(3) $(2)
# The tree builder balances by delay alone (a timing-driven tree pulled the output registers 1 ns early),
# copies no clock gates, and is bound in skew, which it otherwise spends on timing. It balances each leaf
# tree by levels alone, since with the delays behind the clock gates counted it stretched one slice's free
# sinks behind ten cells of fanout one.
export CLOCK_TREE_OPTIONS := -no_timing -no_gate_clones -max_skew 0.15 -no_insertion_delay

# EQUIVALENCE
EQUIV_RUN = python3 tools/eqcheck.py $(1)

# SIMULATION
# Netlists run from an unknown start with the kit's cell models, whose specify blocks hold only zero delays.
SIM_TOOL := poppy
SIM_NETLIST = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify --threads 4
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
