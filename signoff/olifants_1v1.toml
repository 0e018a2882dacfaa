include = ["signoff/olifants.limits.toml", "signoff/olifants_chip.toml"]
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
