# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/clear_arcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/clear_arcs_shift.sdc"]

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
to = ["u_core.u_core_reset.*", "u_core.u_adc_reset.*", "u_core.u_sample_fifo.u_write_reset.*", "u_core.u_sample_fifo.u_read_reset.*"]
modes = ["func"]
reason = "rst_n clears the reset synchronizers of every domain at once, and the ADC_RESET bit those of the ADC domain. Each synchronizer releases its domain on its own clock."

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
