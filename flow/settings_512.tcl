# FLOORPLAN
set outline_method aspect           ;# die solved for its aspect at the starting utilization
set channel_placement pads
set law_order {{u_law_west_low\.} {u_law_west_high\.} {u_law_east_high\.} {u_law_east_low\.}}
set north_gap_orders {2 3 4 5 6 7 8 9 10 11 12 13}   ;# spi_sclk to irq, with four core supply pads
set control_pattern {^u_core\.(u_spi_regs|u_firing_ctrl|u_mbist)\.}
# After the fences come off, repair and the clock tree's legalization moved a storage flop 21 um and sized it
# up, past the floorplan check's 10 um beside its channel's pads, so the ADC fences start 15 um inside them.
set adc_region_inset 15.0
set law_logic_band 30.24           ;# eight rows, the law_mem cells at about 15 %
set link_region_width 200.0         ;# the rest of the wide east end is left to the adder tree root

# PLACEMENT
set place_start spares

# CLOCK TREE
set law_branch_pattern {^u_core\.u_(law_west|law_east)_(?:low|high)\.}
# The FIFO read side and the control units lie among the middle slices here, and on the nearest slice
# branch they stretched its tree by a third and its latest sink by 0.2 ns.
set free_sink_branches {control east law_west law_east}
# The enables drew the gates of slices 4 and 5 toward the control units, up to 280 um from their sinks, and
# slice 5's gate drove 190 um to its tree, which made its sinks the latest at 3.51 ns.
set clock_gates_to_sinks 1
# The ADC clock mux stood by its pad at the west end, so the ADC tree ran 2 mm east before turning back, and
# in shift mode its flops came 2.26 ns after the mean of the scan clock's port registers against 1.5 ns.
set adc_mux_to_sinks 1
# The output link's branch read 0.14 ns early with equal levels, and its port registers 0.36 ns before the
# clock's mean, so a smaller deficit than release 1.0's already gets a trim cell.
set trim_tolerance 0.1

