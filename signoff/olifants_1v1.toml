include = ["signoff/olifants.limits.toml", "signoff/olifants_chip.toml", "signoff/olifants_1v1_frozen.toml"]
design = "$build/r11/src/design.json"
patience = 4

[vars]
build = "build"

# RELEASE 1.1
# The element mask, made as an ECO on release 1.0's final database. The patched RTL and bench stand in a
# copy under the build folder, and the final netlist is compared with the synthesised patched RTL.
[files]
synth = "$build/r11/synth/olifants.v"
odb = "$build/r11/final/olifants_openroad.odb"
gds = "$build/r11/final/olifants.gds"

# PROBE BENCH
[[extra_bench]]
top = "olifants_tb"
files = ["$build/r11/src/tb/cell_probes.sv", "$build/r11/src/tb/spi_master.sv", "$build/r11/src/tb/adc_link_driver.sv",
  "$build/r11/src/tb/link_monitor.sv", "$build/r11/src/tb/olifants_tb.sv"]
plusargs = ["+test=gates +seed=10", "+test=mbist_faults +seed=11"]


# ECO TARGETS
# From the ECO plan (Olifants-RBF implementation plan, section Release 1.1 element mask): about 700 cone
# cells, 16 flops, one leaf buffer, 624 spare cells and at most 150 repair cells are added; the new nets,
# the nets whose pins change and the neighbours that the router moves are rerouted; no cell of release 1.0
# moves or changes its size.
[[goal]]
figure = "cells_added"
max = 1500
[[goal]]
figure = "nets_rerouted"
max = 2500
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
