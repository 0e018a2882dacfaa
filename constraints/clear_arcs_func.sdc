# CLEAR ARCS
# Setting CTRL.ADC_RESET reaches core registers that it does not reset through the clears of the FIFO read
# side, a single-cycle clk_core path, so timing follows the clear arcs of the registers that the read side's
# reset synchronizer clears. Read after func.sdc.
set adc_reset_register [get_cells u_core.u_spi_regs.adc_reset*]
set read_synchronizer [get_cells u_core.u_sample_fifo.u_read_reset.*_stage*]
set read_side $read_synchronizer
foreach pin [get_fanout -from [get_pins u_core.u_sample_fifo.u_read_reset.u_bypass/X] -endpoints_only] {
  if {[get_name $pin] eq "RESET_B"} {
    lappend read_side [get_cells -of_objects $pin]
  }
}
set read_clears [get_pins -of_objects $read_side -filter "name == RESET_B"]
set read_data_pins [get_pins -of_objects $read_side -filter "direction == input && name != CLK && name != RESET_B"]
set ::sta_preset_clear_arcs_enabled 1

# Every other clear is asserted by rst_n, which has no clock relation, or by ADC_RESET in the ADC domain, where
# it reaches only registers that the same reset holds and lockup latches, which functional mode does not use.
set other_registers {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == RESET_B"] {
  if {[lsearch -exact $read_clears $pin] < 0} {
    lappend other_registers [get_cells -of_objects $pin]
  }
}
set_disable_timing -from RESET_B -to Q $other_registers

# rst_n asserts with no clock relation, so what it reaches through the read side's clears is not timed.
set_false_path -from [get_ports rst_n] -through [all_registers -output_pins]

# The read side's synchronizer output falls only through its own clear, never at its clock edge.
set_false_path -from $read_synchronizer -through $read_clears -through [all_registers -output_pins] -to [get_clocks clk_core]

# The read side is held while ADC_RESET is 1, so nothing that reaches its data pins through its clears is
# sampled. Its release is timed from the synchronizer's clock.
set_false_path -from $adc_reset_register -to $read_data_pins
