include = "signoff/olifants.limits.toml"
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

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# PORT TIMING
[timing]
max_fanout = 8
max_delay_ns = 12.0

[[timing.port]]
name = ["adc_data*", "adc_frame", "scan_en", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "trig"]
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = ["out_data*", "out_frame", "out_clk"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 8000.0

[[timing.port]]
name = ["irq", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 8000.0

# BOARD LOADS
[[timing.macro_pin]]
name = ["u_pad_s*_out_*/pad"]
reason = "The output link drives 8 pF on the board, above the 2.6 pF limit of the 30 mA pad but inside its delay tables."

[[timing.macro_pin]]
name = ["u_pad_n10_spi_miso*/pad", "u_pad_n13_irq*/pad"]
reason = "These pins drive 8 pF on the board, above the 2.2 pF limit of the 16 mA pads but inside their delay tables, which end at 10 pF with the pad's own pin."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi", "trig"]
reason = "SPI and the trigger are asynchronous pins, each sampled by a two-flop synchronizer on the core clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.write_gray", "u_core.u_sample_fifo.read_gray"]
modes = ["func"]
reason = "The FIFO pointers cross in Gray code, one bit changing per word."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.overflow_toggle"]
modes = ["func"]
reason = "An overflow crosses as a toggle, and the core detects its edge after the synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.u_read_reset.second_stage*", "u_core.u_sample_fifo.u_write_reset.second_stage*"]
modes = ["func"]
reason = "Each FIFO side sees the release of the other side's reset through a synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.storage"]
modes = ["func"]
reason = "FIFO words are read only after the synchronized write pointer shows them."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_spi_regs.adc_reset*"]
modes = ["func"]
reason = "The pin and the ADC_RESET bit assert at once and are released by a reset synchronizer in each domain."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "Test mode takes rst_n around the reset synchronizers to every flop. The tester drives it in its window against scan_clk, and shift timing checks recovery and removal at every flop."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "Scan flops and chains are added by the layout flow after synthesis."

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "Lockup latches join scan chain segments on different clock trees."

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
