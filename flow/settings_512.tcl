# FLOORPLAN
set outline_method aspect           ;# die solved for its aspect at the starting utilization
set channel_placement pads
set law_order {{u_law_west_low\.} {u_law_west_high\.} {u_law_east_high\.} {u_law_east_low\.}}
set north_gap_orders {2 3 4 5 6 7 8 9 10 11 12 13}   ;# spi_sclk to irq, with four core supply pads
set control_pattern {^u_core\.(u_spi_regs|u_firing_ctrl|u_mbist)\.}
# After the fences come off, repair and the clock tree's legalization moved a storage flop 21 um and sized it
# up, past the floorplan check's 10 um beside its channel's pads, so the ADC fences start 15 um inside them.
set adc_region_inset 15.0
# The core-side write pointer synchronizers were placed 1.9 to 3.3 mm east of the Gray pointer registers,
# whose crossing then took 1.90 to 4.25 ns at slow, and the adc_clk zone reached 0.52 ns into its window.
# Their fence with the FIFO's write side keeps every bit's crossing short.
set adc_write_pattern {^u_core\.(u_adc_frame_rx\.|u_adc_reset\.|u_sample_fifo\.(write_binary|write_gray|overflow_toggle|g_read_pointer_sync|g_write_pointer_sync|u_read_ready_sync|u_write_reset))}
set law_logic_band 30.24           ;# eight rows, the law_mem cells at about 15 %
set link_region_width 200.0         ;# the rest of the wide east end is left to the adder tree root

# POWER GRID
# The core ends 30.08 um from the east pads, so the outer ring comes within 1.08 um of them and the generator
# leaves its two east corners open.
set close_pad_ring 1
# The west VDD pads fed only the outer ring's 3 um side, and their current reached the core through its
# south-west corner array. Their straps now run on to the inner ring.
set pad_straps_to_core_ring 1
# The law SRAMs draw their east supply pin's current about 4 um above their lowest Metal5 strap, whose Via4
# array took nearly all of it. At a 10 um pitch a second strap lies within a micron of that point.
set metal5_pitch 10.0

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
# With the synchronizers in the ADC band, the nearest core branch lies over 1 mm away, and its tree would
# be stretched to them. They get a branch of their own, through the channel nearest to them.
set write_sync_pattern {^u_core\.u_sample_fifo\.g_write_pointer_sync\[}
# The output link's branch read 0.14 ns early with equal levels, and its port registers 0.36 ns before the
# clock's mean, so a smaller deficit than release 1.0's already gets a trim cell.
set trim_tolerance 0.1
# In one layout the divider's scan wire to slice 7 ran 1.1 mm around its SRAM, against 0.6 mm, which slowed
# the forwarded clock at slow and took the output link's hold with grounded fill from +0.32 to -0.06 ns.
set link_clock_side_buffer sg13g2_buf_2
# With that buffer the forwarded clock leaves the divider earlier, and with two delay cells before each data
# pad the link's setup at fast fell to 0.06 ns with grounded fill while its hold at slow stood at 0.69 ns.
set link_delay_cells {sg13g2_dlygate4sd3_1}

# ROUTED ECO
# Sign-off's antenna check read 204 against 200 on the Metal3 wire into this law SRAM address pin, which
# the router's own check passed (run s10).
set eco_antenna_pins {u_core.u_law_west_low.u_sram.u_macro/A_ADDR[2]}

