include = ["signoff/olifants.limits.toml", "signoff/olifants_chip.toml"]
design = "design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/synth/olifants.v"
odb = "$build/final/olifants_openroad.odb"
gds = "$build/final/olifants.gds"

# PROBE BENCH
# The clock gate checks and the planted memory faults reach inside the design, so they run as a bench of
# their own, which counts for mutants and coverage.
[[extra_bench]]
top = "olifants_tb"
files = ["tb/cell_probes.sv", "tb/spi_master.sv", "tb/adc_link_driver.sv", "tb/link_monitor.sv", "tb/olifants_tb.sv"]
plusargs = ["+test=gates +seed=10", "+test=mbist_faults +seed=11"]

# FAULTS
# Each own check runs on a copy of the build with one fault planted in a view that it reads. Where a check
# takes parasitics, the copy gives it the flow's own extraction of the final layout, which differs from
# sign-off's slow corner only in its capacitance unit. Electromigration also needs sign-off's current
# files, which the copy lacks, so it reads them from the run that SIGNOFF_VIEWS names (the signoff target
# sets it to its own run).
[[fault]]
name = "scan_chain_bypass"
build = "make scan-shift-plant BUILD=$build CHECK_NETLIST=$build/final/olifants.v SCAN_FAULT_NETLIST=$build/final/olifants.v"
command = "make scan-shift BUILD=$build CHECK_NETLIST=$build/final/olifants.v"
says = "FAIL scan shift: 1 chains wrong"
needs = ["$build/final/olifants.v"]

[[fault]]
name = "output_register_without_reset"
build = "python3 tests/faults/tie_pin.py $build/final/olifants.v 'u_core.u_out_link.out_data[0]$_DFF_PN0_' RESET_B 1"
command = "make reset-check BUILD=$build CHECK_NETLIST=$build/final/olifants.v"
says = "FAIL reset check: 2 unknown outputs"
needs = ["$build/final/olifants.v"]

[[fault]]
name = "stuck_read_data_bit"
build = "python3 tests/faults/tie_pin.py $build/final/olifants.v 'u_core.g_slice[5].u_slice.u_buffer.read_data[3]$_DFF_PN0_' D 0"
command = "make mbist BUILD=$build CHECK_NETLIST=$build/final/olifants.v"
says = "MBIST_RESULT 0020, MBIST_FAIL 1"
needs = ["$build/final/olifants.v"]

[[fault]]
name = "long_link_wire"
build = "python3 tests/faults/lengthen_net.py $build/final/olifants.spef 'u_pad_s35_out_data7.g_driver.u_cell/c2p' 100"
command = "make latency BUILD=$build CHECK_NETLIST=$build/final/olifants.v CHECK_SPEF=$build/final/olifants.spef"
says = "FAIL latency"
needs = ["$build/final/olifants.v", "$build/final/olifants.spef"]

[[fault]]
name = "long_sram_clock_leaf"
build = "python3 tests/faults/lengthen_net.py $build/final/olifants.spef 'u_core.u_law_east.u_sram.u_macro/A_CLK' 50"
command = "make clock-tree BUILD=$build CLOCK_SPEF=$build/final/olifants.spef"
says = "FAIL clock tree: insertion"
needs = ["$build/final/olifants_openroad.odb", "$build/final/olifants.spef"]

[[fault]]
name = "long_clock_trunk"
build = "python3 tests/faults/lengthen_net.py $build/final/olifants.spef 'u_pad_n07_clk_core.u_cell/p2c' 100"
command = "make electromigration BUILD=$build CLOCK_SPEF=$build/final/olifants.spef"
says = "FAIL electromigration"
needs = ["$build/final/olifants_openroad.odb", "$build/final/olifants.spef"]
release = true

# The odb is kept as it is (make -o), since its stage rule would otherwise rebuild the layout in the copy.
[[fault]]
name = "turned_channel_sram"
build = "sh tests/faults/turn_sram.sh $build/global/olifants.def"
command = "make check-floorplan BUILD=$build CHECK_STAGE=global -o $build/global/olifants.odb"
says = "u_core.g_slice[3].u_slice.u_buffer.u_macro is turned R0"
needs = ["$build/global/olifants.def"]

# The layout DEF is read as it is (make -o), so that its stage rule does not rebuild the layout in the copy.
[[fault]]
name = "signal_on_top_metal"
build = "sh tests/faults/top_metal_wire.sh $build/final/olifants.def"
command = "make check-floorplan BUILD=$build CHECK_STAGE=final -o $build/final/olifants.odb"
says = "FAIL signals stay on Metal1 to Metal5"
needs = ["$build/final/olifants.def"]

[[fault]]
name = "long_trig_wire"
build = "python3 tests/faults/lengthen_net.py $build/final/olifants.spef 'u_core.u_trig_sync.first_stage$_DFF_PN1_/D' 20"
command = "make lockstep-windows BUILD=$build CHECK_NETLIST=$build/final/olifants.v CHECK_SPEF=$build/final/olifants.spef"
says = "FAIL lockstep windows: trig zone"
needs = ["$build/final/olifants.v", "$build/final/olifants.spef"]
