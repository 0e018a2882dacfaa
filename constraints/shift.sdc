# SCAN CLOCK
create_clock -name scan_clk -period 50.0 -waveform {0.0 25.0} [get_ports clk_core]
# The clock pad's 45 to 55% duty cycle holds for the tester too, so the falling edge may move by 2.5 ns.
set_clock_latency -source -fall -early -2.5 [get_clocks scan_clk]
set_clock_latency -source -fall -late 2.5 [get_clocks scan_clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Test mode puts the ADC flops on the core clock pad through the clock mux and passes rst_n around the reset
# synchronizers. scan_en stays free, so that shift and capture paths, across the ADC and core trees too, are timed.
set_case_analysis 1 [get_ports test_mode]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [get_ports {out_data[*] out_frame out_clk}]
set_load 8.0 [get_ports {spi_miso irq}]
set_max_fanout 8 [current_design]

# TESTER INPUTS
# A 20 MHz tester drives its inputs 5 to 15 ns after the scan clock edge at the pin.
set tester_inputs [get_ports {adc_data[*] adc_frame scan_en}]
set_input_delay -clock scan_clk -max 15.0 $tester_inputs
set_input_delay -clock scan_clk -min 5.0 $tester_inputs

# TESTER RESET
# In test mode rst_n passes the reset synchronizers to every flop, so the tester's window holds for it too and
# its release is checked for recovery and removal. The falling-edge flops leave it the least time, 7.5 ns plus
# their clock latency.
set_input_delay -clock scan_clk -max 15.0 [get_ports rst_n]
set_input_delay -clock scan_clk -min 5.0 [get_ports rst_n]

# SPI AND TRIGGER
# A 20 MHz scan clock can't sample a 12.5 MHz SPI, so test mode has no SPI transfer and the tester drives these
# pins into their synchronizers like any other input.
set control_inputs [get_ports {spi_sclk spi_cs_n spi_mosi trig}]
set_input_delay -clock scan_clk -max 15.0 $control_inputs
set_input_delay -clock scan_clk -min 5.0 $control_inputs

# TESTER OUTPUTS
# The tester strobes its outputs 10 ns before the next scan clock edge and needs no hold at the pin.
set tester_outputs [get_ports {out_data[*] out_frame out_clk irq spi_miso}]
set_output_delay -clock scan_clk -max 10.0 $tester_outputs
set_output_delay -clock scan_clk -min 0.0 $tester_outputs
