# FLOORPLAN
set outline_method aspect           ;# die solved for its aspect at the starting utilization
set channel_placement pads
set law_order {{u_law_west_low\.} {u_law_west_high\.} {u_law_east_high\.} {u_law_east_low\.}}
set north_gap_orders {2 3 4 5 6 7 8 9 10 11 12 13}   ;# spi_sclk to irq, with four core supply pads
set control_pattern {^u_core\.(u_spi_regs|u_firing_ctrl|u_mbist)\.}
set law_logic_band 30.24           ;# eight rows, the law_mem cells at about 15 %
set link_region_width 200.0         ;# the rest of the wide east end is left to the adder tree root

# PLACEMENT
set place_start spares

# CLOCK TREE
set law_branch_pattern {^u_core\.u_(law_west|law_east)_(?:low|high)\.}
# The FIFO read side and the control units lie among the middle slices here, and on the nearest slice
# branch they stretched its tree by a third and its latest sink by 0.2 ns.
set free_sink_branches {control east law_west law_east}
