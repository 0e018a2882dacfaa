kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000 placed cells, as for the 256-line chip

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["out_clk"]                 # forwarded, half the core clock
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["scan_clk"]                # scan shift from the core clock pad
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# ADC LINK
[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

# OUTPUT LINK
[[timing.port]]
name = ["out_data*", "out_frame"]
modes = ["func"]
output_ns = [-1.5, 4.0]
both_edges = true
against = "pin"
load_ff = 8000.0

[[timing.port]]
name = ["out_clk"]
modes = ["func"]
load_ff = 8000.0

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the peak workload

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_cycles_per_sum"
max = 4.0

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 5,080 x 1,700 um, fixed at RTL freeze
max = 8636000.0
