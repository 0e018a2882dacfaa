include = ["signoff/olifants_512.limits.toml", "signoff/olifants_chip.toml", "signoff/olifants_2v1_frozen.toml"]
design = "$build/r21/src/design.json"
patience = 5

[vars]
build = "build"
stage = "final"

# RELEASE 2.1
# Olifants-RBF-512 with law_east_low in the second MBIST pass and multi-cut vias on its clock nets: a
# metal-only change on release 2.0's final database. The patched RTL and bench stand in a copy under the build
# folder, and the final netlist is compared with the synthesised patched RTL.
[files]
synth = "$build/r21/synth/olifants.v"
odb = "$build/r21/$stage/olifants_openroad.odb"
gds = "$build/r21/final/olifants.gds"

# PROBE BENCH
[[extra_bench]]
top = "olifants_tb"
files = ["$build/r21/src/tb/cell_probes.sv", "$build/r21/src/tb/spi_master.sv", "$build/r21/src/tb/adc_link_driver.sv",
  "$build/r21/src/tb/link_monitor.sv", "$build/r21/src/tb/olifants_tb.sv"]
plusargs = ["+test=gates +seed=10", "+test=mbist_faults +seed=11", "+test=collide +seed=15"]

# ECO TARGETS
# No cell is added, removed, moved or resized. The first run of the change (e6) rerouted 72 nets against
# release 2.0: 2 whose pins changed and 70 clock nets whose vias became arrays. The ceiling leaves room for
# the clock nets whose vias are still left as they were.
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
max = 100

# FAULTS
# Each own check runs on a copy of the build with one fault planted in a view of release 2.1 that it reads,
# with the derivative's flow settings. The copy lacks release 2.0's large files, so a check that takes the
# final netlist keeps the database as it is (make -o), since its stage rule would otherwise reach for them. Where a check takes parasitics, the copy gives it the flow's
# own extraction of the final layout. Electromigration reads sign-off's current files from the run that
# SIGNOFF_VIEWS names, as for release 1.0.
[[fault]]
name = "scan_chain_bypass"
build = "make scan-shift-plant BUILD=$build CHECK_NETLIST=$build/r21/final/olifants.v SCAN_CHAIN_LIST=$build/d512/global/scan_chains.txt SCAN_FAULT_NETLIST=$build/r21/final/olifants.v -o $build/r21/final/olifants.odb"
command = "make scan-shift BUILD=$build CHECK_NETLIST=$build/r21/final/olifants.v SCAN_CHAIN_LIST=$build/d512/global/scan_chains.txt -o $build/r21/final/olifants.odb"
says = "FAIL scan shift: 1 chains wrong"
needs = ["$build/r21/final/olifants.v", "$build/d512/global/scan_chains.txt"]

[[fault]]
name = "output_register_without_reset"
build = "python3 tests/faults/tie_pin.py $build/r21/final/olifants.v 'u_core.u_out_link.out_data[0]$_DFF_PN0_' RESET_B 1"
command = "make reset-check BUILD=$build CHECK_NETLIST=$build/r21/final/olifants.v -o $build/r21/final/olifants.odb"
says = "FAIL reset check: 2 unknown outputs"
needs = ["$build/r21/final/olifants.v"]

# A read data bit of law_east_low, which release 2.1 tests in the second pass, sets that memory's own bit.
[[fault]]
name = "stuck_law_read_data_bit"
build = "python3 tests/faults/tie_pin.py $build/r21/final/olifants.v 'u_core.u_law_east_low.u_sram.read_data[3]$_DFF_PN0_' D 0"
command = "make mbist BUILD=$build CHECK_NETLIST=$build/r21/final/olifants.v MBIST_DEFINES='+define+OLIFANTS_512 +define+OLIFANTS_2V1' -o $build/r21/final/olifants.odb"
says = "MBIST_RESULT 0200, MBIST_FAIL 1"
needs = ["$build/r21/final/olifants.v"]

[[fault]]
name = "long_link_wire"
build = "python3 tests/faults/lengthen_net.py $build/r21/final/olifants.spef 'u_pad_s35_out_data7.g_driver.u_cell/c2p' 100"
command = "make latency BUILD=$build FLOW_VARIANT=512 CHECK_NETLIST=$build/r21/final/olifants.v CHECK_SPEF=$build/r21/final/olifants.spef -o $build/r21/final/olifants.odb"
says = "FAIL latency"
needs = ["$build/r21/final/olifants.v", "$build/r21/final/olifants.spef"]

[[fault]]
name = "long_law_clock_leaf"
build = "python3 tests/faults/lengthen_net.py $build/r21/final/olifants.spef 'u_core.u_law_east_low.u_sram.u_macro/A_CLK' 50"
command = "make clock-tree BUILD=$build FLOW_VARIANT=512 CLOCK_DB=$build/r21/final/olifants_openroad.odb CLOCK_SPEF=$build/r21/final/olifants.spef"
says = "FAIL clock tree: insertion"
needs = ["$build/r21/final/olifants_openroad.odb", "$build/r21/final/olifants.spef"]

[[fault]]
name = "long_clock_trunk"
build = "python3 tests/faults/lengthen_net.py $build/r21/final/olifants.spef 'u_pad_n07_clk_core.u_cell/p2c' 100"
command = "make electromigration BUILD=$build FLOW_VARIANT=512 CLOCK_DB=$build/r21/final/olifants_openroad.odb CLOCK_SPEF=$build/r21/final/olifants.spef"
says = "FAIL electromigration"
needs = ["$build/r21/final/olifants_openroad.odb", "$build/r21/final/olifants.spef"]
release = true

# The floorplan check reads release 2.1's final DEF with the derivative's settings, and the database is kept
# as it is (make -o), since its stage rule would otherwise rebuild the layout in the copy.
[[fault]]
name = "turned_channel_sram"
build = "sh tests/faults/turn_sram.sh $build/r21/final/olifants.def"
command = "make check-floorplan BUILD=$build FLOW_VARIANT=512 CHECK_STAGE=r21/final -o $build/r21/final/olifants.odb"
says = "u_core.g_slice[3].u_slice.u_buffer.u_macro is turned R0"
needs = ["$build/r21/final/olifants.def"]

[[fault]]
name = "signal_on_top_metal"
build = "sh tests/faults/top_metal_wire.sh $build/r21/final/olifants.def"
command = "make check-floorplan BUILD=$build FLOW_VARIANT=512 CHECK_STAGE=r21/final -o $build/r21/final/olifants.odb"
says = "FAIL signals stay on Metal1 to Metal5"
needs = ["$build/r21/final/olifants.def"]

[[fault]]
name = "long_trig_wire"
build = "python3 tests/faults/lengthen_net.py $build/r21/final/olifants.spef 'u_core.u_trig_sync.first_stage$_DFF_PN1_/D' 20"
command = "make lockstep-windows BUILD=$build FLOW_VARIANT=512 CHECK_NETLIST=$build/r21/final/olifants.v CHECK_SPEF=$build/r21/final/olifants.spef"
says = "FAIL lockstep windows: trig zone"
needs = ["$build/r21/final/olifants.v", "$build/r21/final/olifants.spef"]
