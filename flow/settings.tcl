# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set channel_sram RM_IHPSG13_2P_512x16_c2_bm_bist
set law_sram RM_IHPSG13_1P_1024x64_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$channel_sram.lef \
  $sram_dir/lef/$law_sram.lef]

set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${channel_sram}_slow_1p08V_125C.lib \
  $sram_dir/lib/${law_sram}_slow_1p08V_125C.lib]

set thread_count 4

# SYNTHESIS
# Pads would otherwise serve as buffers, and fill, decap and antenna cells carry no logic
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# FLOORPLAN
set site CoreSite
set target_utilization 0.52
set aspect_target 3.0
set aspect_tolerance 0.15
set io_offset 140.0                 ;# seal ring 70 plus bond pad 70
set io_length 180.0
set core_margin 30.0                ;# room for the core ring inside the pad ring
set south_pad_pitch_min 80.0
set utilization_max 0.65            ;# placed cells and macros, after repair
set kept_cell_pattern {\.u_cell$}    ;# kit cells that the RTL wrappers instantiate
set macro_grid 3.36                 ;# common multiple of the Metal2 pitch and the site width
set channel_orientation MX          ;# pins face north into the slice band
set law_orientation R0              ;# pins face south into the slice band
set macro_halo 40.0
set adc_halo 7.56                   ;# two rows, so that the ADC band under the SRAMs stays usable
set channel_gap 40.0
set east_open 200.0                 ;# clock tree root and the way down to the output pads
set outline_method band_stack       ;# height from the bands, width from the area
set channel_placement packed        ;# from the west core edge at the channel gap
set law_order {{u_law_west\.} {u_law_east\.}}   ;# west to east, the first half from the west corner
set law_pair_gap 6.72
set north_gap_orders {}             ;# north pads placed over the gap between the law SRAMs
set north_gap_pitch 80.0
set control_pattern {}              ;# units fenced into that gap
set law_logic_band 0.0              ;# band under the law halo fenced for the law_mem logic
set link_region_width {}            ;# east end held for the output link, empty for all of it

set adc_band 70.0
set macro_well_gap 2.6              ;# NBL.d 2.2 um plus the cells' 0.39 um of NWell beyond their outline
set adc_region_inset 0.0            ;# ADC fences drawn this far inside the midpoints between channels' pads
set adc_frame_port adc_frame
set adc_data_port {adc_data[%d]}
set adc_rx_pattern {^u_core\.g_adc\[([0-7])\]\.u_adc_rx\.}
set adc_storage_pattern {^u_core\.u_sample_fifo\.storage\[[0-3]\]\[([0-9]+)\]}
set adc_write_pattern {^u_core\.(u_adc_frame_rx\.|u_adc_reset\.|u_sample_fifo\.(write_binary|write_gray|overflow_toggle|g_read_pointer_sync|u_read_ready_sync|u_write_reset))}
set slice_density_max 0.60          ;# rows between the halos, with scan flops

set pad_pattern {^u_pad_([nsew])([0-9]+)_}
set pad_counts {s 36 w 8 n 14 e 8}
set slice_pattern {^u_core\.g_slice\[[0-7]\]\.}
set slice_member_pattern {^u_core\.g_slice\[%d\]\.}
set channel_sram_pattern {g_slice\[([0-7])\]}
set out_link_pattern {^u_core\.u_out_link\.}
set link_first_port out_frame
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set physical_only_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers]   ;# left out of netlists
set supply_pad_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set supply_pad_gap 5.0              ;# one sg13g2_Filler1000 between abutting supply pads

# SCAN
set scan_en_port scan_en
set scan_in_port {adc_data[%d]}
set scan_out_port {out_data[%d]}
set core_clock_port clk_core
set adc_clock_mux_pattern {u_adc_clock_mux\.u_cell$}
set scan_column 40.0                ;# serpentine column width
set clock_gate_cell sg13g2_slgcp_1
set scan_chains 8
set scan_balance 0.05
set lockup_latch sg13g2_dllrq_1
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# POWER GRID
set ring_width 8.0
set ring_spacing 2.0
set ring_offset 4.0
set pad_ring_width 3.0
# The pad ring's VSS ring starts 1 um inside the main ring's outer VDD ring, so the generator leaves out its
# TopMetal1 sides, which would overlap VDD's, and draws only its Metal5 sides.
set pad_ring_offset 21.0
set rail_width 0.44
set top1_width 6.0
set top1_pitch 100.0
set top1_offset 25.0
set top2_width 8.0
set top2_pitch 100.0
set top2_offset 25.0                ;# a second set halfway between covers the slice band
set metal5_width 2.0
set metal5_pitch 20.0
set metal5_offset 5.0

# PLACEMENT
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set place_density 0.60
set place_seed 7
set place_threads 8
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set setup_margin 0.0
set route_estimate 1
set place_start global              ;# stage whose database timing-driven placement starts from

# CLOCK TREE
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${channel_sram}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${law_sram}_fast_1p32V_m55C.lib]
set clock_root_cell sg13g2_buf_16
set clock_trunk_cell sg13g2_buf_8
set trunk_segment 300.0              ;# longest trunk net, one cut at 60% of the limit (plan, Electromigration)
set clock_branch_cell sg13g2_buf_8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8            ;# the kit's fanout limit binds clock nets too
set law_branch_pattern {^u_core\.u_(law_west|law_east)\.}
set free_sink_branches {}           ;# branches open to cells of no slice, law memory or link, empty for all
set clock_gates_to_sinks 0          ;# move each clock gate to the middle of its sinks before the leaf trees
set adc_mux_to_sinks 0              ;# move the ADC clock mux to the middle of the ADC flops before the trunk
set write_sync_pattern {}           ;# core-side write pointer synchronizers on a branch of their own, empty for none
set hold_margin 0.1                 ;# the SRAMs' address hold tables leave no slack at 0
set link_output_pattern {^(out_data\[[0-7]\]|out_frame)$}
set link_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
set link_clock_port out_clk
set link_clock_side_buffer {}       ;# buffer for the other loads of the forwarded clock's divider, empty for none
set port_groups {adc {adc_data[*] adc_frame} link {out_data[*] out_frame}}
set clock_level_cell sg13g2_buf_4
set trim_tolerance 0.15             ;# branch mean below the median that gets a delay cell
set trim_cells {0.35 sg13g2_dlygate4sd2_1 0.2 sg13g2_dlygate4sd1_1 0.0 sg13g2_buf_2}

# ROUTING
set route_threads 8
set route_signal_layers Metal1-Metal5
set route_layer_adjustments $layer_adjustments
set route_bottom_layer Metal1
set route_top_layer Metal5
set route_iterations 64
set antenna_cell sg13g2_antennanp
set eco_rule_margin 20               ;# percent below the slew and capacitance limits in the routed ECO
set eco_hold_target 0.02             ;# hold slack that the routed ECO pads to, for sign-off's own extraction
set antenna_margin 10               ;# percent below the LEF ratios

# VARIANT
# A derivative keeps only its differences in a file of its own.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source [file join [file dirname [info script]] settings_$::env(FLOW_VARIANT).tcl]
}
