include = ["signoff/olifants.limits.toml", "signoff/olifants_chip.toml"]
design = "$build/r12/src/design.json"
patience = 4

[vars]
build = "build"

# RELEASE 1.2
# A range event of an element dropped in its firing sets no FLAGS.RANGE, and ID reads revision 3: a
# metal-only change on release 1.1's final database, made with its spare cells. The patched RTL and bench
# stand in a copy under the build folder, and the final netlist is compared with the synthesised patched RTL.
[files]
synth = "$build/r12/synth/olifants.v"
odb = "$build/r12/final/olifants_openroad.odb"
gds = "$build/r12/final/olifants.gds"

# PROBE BENCH
[[extra_bench]]
top = "olifants_tb"
files = ["$build/r12/src/tb/cell_probes.sv", "$build/r12/src/tb/spi_master.sv", "$build/r12/src/tb/adc_link_driver.sv",
  "$build/r12/src/tb/link_monitor.sv", "$build/r12/src/tb/olifants_tb.sv"]
plusargs = ["+test=gates +seed=10", "+test=mbist_faults +seed=11"]

# FROZEN
# The change starts from release 1.1's final database and rewires 25 of its spare cells. Every cell keeps its
# place and size, and the router may move neighbours of the rerouted nets on Metal1 to Metal5. It never
# touches supply wiring, and the top metals and their vias hold nothing else, so they are held whole.
[frozen]
start = "$build/r11/final/olifants_openroad.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 1.2 is a metal-only change: 16 spare MUX2 cells gate the range registers with the latched mask, 8 spare buffers carry the mask bits to them, and one spare MUX2 loads ID bit 4. No cell is added, removed, moved or resized, and the top metals stay as they are."

# ECO TARGETS
# From the ECO plan (Olifants-RBF implementation plan, section Release 1.2 range flag): no cell added,
# removed, moved or resized; 77 nets change their pins and are routed again, and the router moves about
# half as many neighbours, plus a margin.
[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 150
