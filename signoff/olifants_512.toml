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
plusargs = ["+test=gates +seed=10", "+test=mbist_faults +seed=11", "+test=collide +seed=15"]

# FAULTS
# Each own check runs on a copy of the build with one fault planted in a view of the derivative that it
# reads, with the derivative's flow settings. Where a check takes parasitics, the copy gives it the flow's
# own extraction of the final layout. Electromigration reads sign-off's current files from the run that
# SIGNOFF_VIEWS names, as for release 1.0.
[[fault]]
name = "scan_chain_bypass"
build = "make scan-shift-plant BUILD=$build CHECK_NETLIST=$build/d512/final/olifants.v SCAN_CHAIN_LIST=$build/d512/global/scan_chains.txt SCAN_FAULT_NETLIST=$build/d512/final/olifants.v"
command = "make scan-shift BUILD=$build CHECK_NETLIST=$build/d512/final/olifants.v SCAN_CHAIN_LIST=$build/d512/global/scan_chains.txt"
says = "FAIL scan shift: 1 chains wrong"
needs = ["$build/d512/final/olifants.v", "$build/d512/global/scan_chains.txt"]

[[fault]]
name = "output_register_without_reset"
build = "python3 tests/faults/tie_pin.py $build/d512/final/olifants.v 'u_core.u_out_link.out_data[0]$_DFF_PN0_' RESET_B 1"
command = "make reset-check BUILD=$build CHECK_NETLIST=$build/d512/final/olifants.v"
says = "FAIL reset check: 2 unknown outputs"
needs = ["$build/d512/final/olifants.v"]

# A read data bit of a high law memory is tested in the second pass alone and has its own result bit.
[[fault]]
name = "stuck_law_read_data_bit"
build = "python3 tests/faults/tie_pin.py $build/d512/final/olifants.v 'u_core.u_law_east_high.u_sram.read_data[3]$_DFF_PN0_' D 0"
command = "make mbist BUILD=$build CHECK_NETLIST=$build/d512/final/olifants.v MBIST_DEFINES=+define+OLIFANTS_512"
says = "MBIST_RESULT 0800, MBIST_FAIL 1"
needs = ["$build/d512/final/olifants.v"]

[[fault]]
name = "long_link_wire"
build = "python3 tests/faults/lengthen_net.py $build/d512/final/olifants.spef 'u_pad_s35_out_data7.g_driver.u_cell/c2p' 100"
command = "make latency BUILD=$build FLOW_VARIANT=512 CHECK_NETLIST=$build/d512/final/olifants.v CHECK_SPEF=$build/d512/final/olifants.spef"
says = "FAIL latency"
needs = ["$build/d512/final/olifants.v", "$build/d512/final/olifants.spef"]

[[fault]]
name = "long_law_clock_leaf"
build = "python3 tests/faults/lengthen_net.py $build/d512/final/olifants.spef 'u_core.u_law_east_low.u_sram.u_macro/A_CLK' 50"
command = "make clock-tree BUILD=$build FLOW_VARIANT=512 CLOCK_DB=$build/d512/final/olifants_openroad.odb CLOCK_SPEF=$build/d512/final/olifants.spef"
says = "FAIL clock tree: insertion"
needs = ["$build/d512/final/olifants_openroad.odb", "$build/d512/final/olifants.spef"]

[[fault]]
name = "long_clock_trunk"
build = "python3 tests/faults/lengthen_net.py $build/d512/final/olifants.spef 'u_pad_n07_clk_core.u_cell/p2c' 100"
command = "make electromigration BUILD=$build FLOW_VARIANT=512 CLOCK_DB=$build/d512/final/olifants_openroad.odb CLOCK_SPEF=$build/d512/final/olifants.spef"
says = "FAIL electromigration"
needs = ["$build/d512/final/olifants_openroad.odb", "$build/d512/final/olifants.spef"]
release = true

# The floorplan check runs in the derivative's build folder with its settings, and the database is kept as
# it is (make -o), since its stage rule would otherwise rebuild the layout in the copy.
[[fault]]
name = "turned_channel_sram"
build = "sh tests/faults/turn_sram.sh $build/d512/global/olifants.def"
command = "make check-floorplan BUILD=$build/d512 FLOW_VARIANT=512 CHECK_STAGE=global -o $build/d512/global/olifants.odb"
says = "u_core.g_slice[3].u_slice.u_buffer.u_macro is turned R0"
needs = ["$build/d512/global/olifants.def"]

[[fault]]
name = "signal_on_top_metal"
build = "sh tests/faults/top_metal_wire.sh $build/d512/final/olifants.def"
command = "make check-floorplan BUILD=$build/d512 FLOW_VARIANT=512 CHECK_STAGE=final -o $build/d512/final/olifants.odb"
says = "FAIL signals stay on Metal1 to Metal5"
needs = ["$build/d512/final/olifants.def"]

[[fault]]
name = "long_trig_wire"
build = "python3 tests/faults/lengthen_net.py $build/d512/final/olifants.spef 'u_core.u_trig_sync.first_stage$_DFF_PN1_/D' 20"
command = "make lockstep-windows BUILD=$build FLOW_VARIANT=512 CHECK_NETLIST=$build/d512/final/olifants.v CHECK_SPEF=$build/d512/final/olifants.spef"
says = "FAIL lockstep windows: trig zone"
needs = ["$build/d512/final/olifants.v", "$build/d512/final/olifants.spef"]
