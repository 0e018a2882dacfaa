# CORE CLOCK
create_clock -name clk_core -period 10.0 -waveform {0.0 5.0} [get_ports clk_core]
# The pad is specified for a 45 to 55% duty cycle, so the falling edge may come 0.5 ns early or late.
set_clock_latency -source -fall -early -0.5 [get_clocks clk_core]
set_clock_latency -source -fall -late 0.5 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# ADC CLOCK
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.6 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# FORWARDED CLOCK
# out_clk toggles on falling clk_core edges, so its edges follow master edges 2, 4 and 6.
create_generated_clock -name out_clk -source [get_ports clk_core] -master_clock clk_core -edges {2 4 6} [get_ports out_clk]
set_clock_uncertainty -setup 0.3 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# MODE
# Functional mode keeps the ADC flops on adc_clk and the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [get_ports {out_data[*] out_frame out_clk}]
set_load 8.0 [get_ports {spi_miso irq}]
set_max_fanout 8 [current_design]

# ADC LINK
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -add_delay -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -add_delay -min 1.0 $adc_inputs

# OUTPUT LINK
set link_outputs [get_ports {out_data[*] out_frame}]
set_output_delay -clock out_clk -max 4.0 $link_outputs
set_output_delay -clock out_clk -min -1.5 $link_outputs
set_output_delay -clock out_clk -clock_fall -add_delay -max 4.0 $link_outputs
set_output_delay -clock out_clk -clock_fall -add_delay -min -1.5 $link_outputs

# ASYNCHRONOUS OUTPUTS
# The SPI master and the host read MISO and irq on clocks of their own. The bound counts from the clk_core edge at its pin.
set_max_delay 12.0 -to [get_ports {spi_miso irq}]

# ASYNCHRONOUS INPUTS
# A zero input delay only gives these pins a launch clock, so that the timer counts their paths as constrained.
set async_inputs [get_ports {spi_sclk spi_cs_n spi_mosi trig rst_n}]
set_input_delay -clock clk_core 0.0 $async_inputs
# SPI and trig enter through two-flop synchronizers. A 5 ns bound keeps their skew far below the 40 ns SPI half period.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {spi_sclk spi_cs_n spi_mosi trig}]
set_false_path -hold -from [get_ports {spi_sclk spi_cs_n spi_mosi trig}]
# rst_n asserts asynchronously and is released by a reset synchronizer in each domain, within one core cycle.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ADC TO CORE CROSSINGS
# adc_clk is frequency-locked to clk_core but has no phase relation to it. Every crossing is synchronized,
# and one core period bounds the skew between Gray pointer bits and between a FIFO word and its pointer.
# Scan paths between the two trees fall under this bound too, though test_mode holds every scan enable low
# in this mode. Mode shift times them on one clock, hold included.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_clk]
