include = ["signoff/olifants_512.limits.toml", "signoff/olifants_chip.toml"]
design = "$build/d512/src/design.json"
patience = 5

[vars]
build = "build"

# OLIFANTS-RBF-512
# Four law memories of 512 lines, laid out from the derivative's own RTL. The RTL and bench are release
# 1.2's with the derivative's patches, in a copy under the build folder.
[files]
synth = "$build/d512/synth/olifants.v"
odb = "$build/d512/final/olifants_openroad.odb"
gds = "$build/d512/final/olifants.gds"

# PROBE BENCH
[[extra_bench]]
top = "olifants_tb"
files = ["$build/d512/src/tb/cell_probes.sv", "$build/d512/src/tb/spi_master.sv", "$build/d512/src/tb/adc_link_driver.sv",
  "$build/d512/src/tb/link_monitor.sv", "$build/d512/src/tb/olifants_tb.sv"]
plusargs = ["+test=gates +seed=10", "+test=mbist_faults +seed=11"]
