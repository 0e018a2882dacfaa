source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
set_thread_count $thread_count

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(SYNTH_DIR)/olifants.v
link_design olifants
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  set core_site [$lib findSite $site]
  if {$core_site ne "NULL"} {
    break
  }
}
set site_width [expr {[$core_site getWidth] / double($dbu)}]
set row_height [expr {[$core_site getHeight] / double($dbu)}]

# Escapes that the netlist reader leaves in names are dropped before matching
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# HAND-PLACED CELLS
# Kit cells that the RTL instantiates (delay line, clock mux, clock gates, pads) are kept as they are.
foreach inst [$block getInsts] {
  if {[regexp $kept_cell_pattern [plain_name $inst]]} {
    $inst setDoNotTouch 1
  }
}

# AREA
# The slice band is sized for the scan flops that will replace the plain ones.
array set twin $scan_twins
set cell_area 0.0
set slice_area 0.0
set macro_area 0.0
set channel_macros {}
set law_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isPad] || [$master getType] eq "PAD_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $channel_sram} {
      lappend channel_macros $inst
    } elseif {[$master getName] eq $law_sram} {
      lappend law_macros $inst
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $slice_pattern [plain_name $inst]]} {
    if {[info exists twin([$master getName])]} {
      set scan_master [[ord::get_db] findMaster $twin([$master getName])]
      set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu) / $dbu}]
    }
    set slice_area [expr {$slice_area + $area}]
  }
}
if {[llength $channel_macros] != 8 || [llength $law_macros] != 2} {
  error "expected 8 channel and 2 law SRAMs, found [llength $channel_macros] and [llength $law_macros]"
}

# Channel SRAMs west to east by channel number, then the west and east law SRAMs
set channel_order {}
foreach inst $channel_macros {
  if {![regexp $channel_sram_pattern [plain_name $inst] -> channel]} {
    error "cannot tell the channel of [$inst getName]"
  }
  lappend channel_order [list $channel $inst]
}
set channel_macros {}
foreach pair [lsort -integer -index 0 $channel_order] {
  lappend channel_macros [lindex $pair 1]
}
set law_macros [lsort -command {apply {{a b} {
  expr {[regexp $::law_west_pattern [plain_name $b]] - [regexp $::law_west_pattern [plain_name $a]]}
}}} $law_macros]
if {![regexp $law_west_pattern [plain_name [lindex $law_macros 0]]] || [regexp $law_west_pattern [plain_name [lindex $law_macros 1]]]} {
  error "cannot tell the west law SRAM from the east one"
}

# PADS BY EDGE AND ORDER
array set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [regexp $pad_pattern [plain_name $inst] -> side order]} {
    set pads($side,[scan $order %d]) $inst
  }
}
foreach {side count} $pad_counts {
  if {[llength [array names pads $side,*]] != $count} {
    error "expected $count pads on edge $side, found [llength [array names pads $side,*]]"
  }
}

# CORE SIZE
set channel_master [[lindex $channel_macros 0] getMaster]
set law_master [[lindex $law_macros 0] getMaster]
set channel_width [expr {[$channel_master getWidth] / double($dbu)}]
set channel_height [expr {[$channel_master getHeight] / double($dbu)}]
set law_width [expr {[$law_master getWidth] / double($dbu)}]
set law_height [expr {[$law_master getHeight] / double($dbu)}]
set slice_columns [expr {8 * ($channel_width + $channel_gap)}]
set strip_width [expr {8 * $channel_width + 7 * $channel_gap + $macro_halo + $east_open}]

# Each slice sits above its own SRAM, so the slice band is sized over the eight SRAM columns.
set band [expr {2 * $macro_halo + $slice_area / ($slice_density_max * $slice_columns)}]
set core_height [expr {$adc_band + $channel_height + $band + $law_height}]
set core_width [expr {max($strip_width, ($cell_area + $macro_area) / ($target_utilization * $core_height))}]

set pad_frame [expr {$io_offset + $io_length}]
set south_pad_count [llength [array names pads s,*]]
set edge [expr {$pad_frame + $core_margin}]
set die_width [expr {max($core_width + 2 * $edge, 2 * $pad_frame + $south_pad_count * $south_pad_pitch_min)}]
set die_width [snap_up $die_width 10.0]
set die_height [snap_up [expr {$core_height + 2 * $edge}] 10.0]
set core_llx [snap_up $edge $macro_grid]
set core_lly [snap_up $edge $row_height]
set core_urx [snap_down [expr {$die_width - $edge}] $site_width]
set core_ury [snap_down [expr {$die_height - $edge}] $row_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/make_tracks.tcl

# PAD RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

make_fake_io_site -name pad_site -width 1 -height $io_length
make_fake_io_site -name corner_site -width $io_length -height $io_length
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $io_offset

set row_length [expr {$die_width - 2 * $pad_frame}]
set column_length [expr {$die_height - 2 * $pad_frame}]
foreach {side row length} [list s IO_SOUTH $row_length w IO_WEST $column_length n IO_NORTH $row_length e IO_EAST $column_length] {
  set count [llength [array names pads $side,*]]
  set pitch [expr {$length / $count}]
  set previous_supply 0
  for {set order 0} {$order < $count} {incr order} {
    if {![info exists pads($side,$order)]} {
      error "pad $side$order is missing"
    }
    set inst $pads($side,$order)
    set supply [expr {[lsearch $supply_pad_masters [[$inst getMaster] getName]] >= 0}]
    set pad_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$supply && $previous_supply && $pitch - $pad_width < $supply_pad_gap} {
      error "supply pads $side[expr {$order - 1}] and $side$order would abut"
    }
    set previous_supply $supply
    set offset [snap_down [expr {$pad_frame + ($order + 0.5) * $pitch - $pad_width / 2}] 1.0]
    place_pad -row $row -location $offset [$inst getName]
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_names {}
foreach name [array names pads] {
  lappend pad_names [$pads($name) getName]
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_names
remove_io_rows

# MACROS
set x $core_llx
set strip_y [snap_up [expr {$core_lly + $adc_band}] $row_height]
foreach inst $channel_macros {
  place_macro -macro_name [$inst getName] -location [list $x $strip_y] -orientation $channel_orientation -exact
  set x [snap_up [expr {$x + $channel_width + $channel_gap}] $macro_grid]
}
set law_y [expr {$core_ury - $law_height}]
place_macro -macro_name [[lindex $law_macros 0] getName] -location [list $core_llx $law_y] -orientation $law_orientation -exact
place_macro -macro_name [[lindex $law_macros 1] getName] -location [list [snap_down [expr {$core_urx - $law_width}] $macro_grid] $law_y] -orientation $law_orientation -exact
foreach inst [concat $channel_macros $law_macros] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
proc keep_out {x1 y1 x2 y2 soft} {
  global block dbu core_llx core_lly core_urx core_ury
  set x1 [expr {max($x1, $core_llx)}]
  set y1 [expr {max($y1, $core_lly)}]
  set x2 [expr {min($x2, $core_urx)}]
  set y2 [expr {min($y2, $core_ury)}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

proc macro_box {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Halos toward the logic, and a narrow one toward the ADC band so that it stays usable
foreach inst $channel_macros {
  lassign [macro_box $inst] x1 y1 x2 y2
  keep_out $x1 $y2 $x2 [expr {$y2 + $macro_halo}] 0
  keep_out $x1 [expr {$y1 - $adc_halo}] $x2 $y1 0
}
lassign [macro_box [lindex $channel_macros end]] x1 y1 x2 y2
keep_out $x2 [expr {$y1 - $adc_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}] 0
foreach inst $law_macros {
  lassign [macro_box $inst] x1 y1 x2 y2
  keep_out [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] $y2 0
}

# Channels between the SRAMs carry only buffers and clock branches
for {set channel 0} {$channel < 7} {incr channel} {
  lassign [macro_box [lindex $channel_macros $channel]] x1 y1 x2 y2
  lassign [macro_box [lindex $channel_macros [expr {$channel + 1}]]] next_x1
  keep_out $x2 [expr {$y1 - $adc_halo}] $next_x1 [expr {$y2 + $macro_halo}] 1
}

# SLICE REGIONS
# Each chan_slice is fenced into the slice band above its own SRAM, so that it stays beside its pins.
lassign [macro_box [lindex $law_macros 0]] law_x1 law_y1
for {set channel 0} {$channel < 8} {incr channel} {
  lassign [macro_box [lindex $channel_macros $channel]] x1 y1 x2 y2
  set region [odb::dbRegion_create $block slice_$channel]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round(max($x1 - $channel_gap / 2, $core_llx) * $dbu)}] [expr {round($y2 * $dbu)}] \
    [expr {round(min($x2 + $channel_gap / 2, $core_urx) * $dbu)}] [expr {round($law_y1 * $dbu)}]
  set group [odb::dbGroup_create $region slice_$channel]
  foreach inst [$block getInsts] {
    if {[regexp [format $slice_member_pattern $channel] [plain_name $inst]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
}

# OUTPUT LINK REGION
# The forwarded clock and the output registers are timed against each other, so out_link is held in the
# south-east corner between its pads and the east end, where the placer cannot stretch the divider path.
foreach iterm [[[$block findBTerm $link_first_port] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set link_x [[[$iterm getInst] getBBox] xMin]
  }
}
lassign [macro_box [lindex $channel_macros end]] x1 y1 x2 y2
lassign [macro_box [lindex $law_macros end]] law_east_x1 law_east_y1
set region [odb::dbRegion_create $block out_link]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $link_x [expr {round($core_lly * $dbu)}] [expr {round($core_urx * $dbu)}] [expr {round(($y1 - $adc_halo) * $dbu)}]
odb::dbBox_create $region [expr {round(($x2 + $macro_halo) * $dbu)}] [expr {round(($y1 - $adc_halo) * $dbu)}] \
  [expr {round($core_urx * $dbu)}] [expr {round(($law_east_y1 - $macro_halo) * $dbu)}]
set group [odb::dbGroup_create $region out_link]
foreach inst [$block getInsts] {
  if {[regexp $out_link_pattern [plain_name $inst]]} {
    $group addInst $inst
  }
}

# ADC REGIONS
# Each channel's capture registers and its FIFO storage are fenced into the ADC band beside the channel's
# three data pads, and the frame receiver and the FIFO's write side beside the clock and frame pads, so that
# the ADC tree runs along the band. The fences come off after global placement, as the slices' do.
proc pad_centre {port} {
  global block dbu
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set box [[$iterm getInst] getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  error "no pad for port $port"
}

set adc_top [expr {$strip_y - $adc_halo}]
set bounds [list $core_llx]
set previous [pad_centre $adc_frame_port]
for {set channel 0} {$channel < 8} {incr channel} {
  set first [pad_centre [format $adc_data_port [expr {3 * $channel}]]]
  lappend bounds [snap_down [expr {($previous + $first) / 2}] $site_width]
  set previous [pad_centre [format $adc_data_port [expr {3 * $channel + 2}]]]
}
lappend bounds [snap_down [expr {($previous + [pad_centre $link_first_port]) / 2}] $site_width]

array set adc_members {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp $adc_rx_pattern $name -> channel]} {
    lappend adc_members($channel) $inst
  } elseif {[regexp $adc_storage_pattern $name -> bit]} {
    lappend adc_members([expr {$bit / 12}]) $inst
  } elseif {[regexp $adc_write_pattern $name]} {
    lappend adc_members(write) $inst
  }
}
set adc_lines {}
foreach {key index} {write 0 0 1 1 2 2 3 3 4 4 5 5 6 6 7 7 8} {
  set x1 [lindex $bounds $index]
  set x2 [lindex $bounds [expr {$index + 1}]]
  set region [odb::dbRegion_create $block adc_$key]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($core_lly * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($adc_top * $dbu)}]
  set group [odb::dbGroup_create $region adc_$key]
  foreach inst $adc_members($key) {
    $group addInst $inst
  }
  lappend adc_lines [format "ADC region %s: %.1f to %.1f um, %d cells" $key $x1 $x2 [llength $adc_members($key)]]
}

# ROWS
# Rows stop short of the macros by the well spacing, so that no tie, filler or logic cell stands where its
# well would come closer to an SRAM's well than the kit's rules allow.
cut_rows -halo_width_x $macro_well_gap -halo_width_y $macro_well_gap

# REPORT
set lines {}
lappend lines [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
lappend lines [format "cells %.0f um2, slices with scan flops %.0f um2, macros %.0f um2" $cell_area $slice_area $macro_area]
lappend lines [format "core height %.1f um: ADC band %.1f, channel SRAMs %.2f, slice band %.1f with halos, law SRAMs %.2f" \
  $core_height $adc_band $channel_height $band $law_height]
lappend lines [format "core width %.1f um: %.1f for the area at %.0f %%, %.1f for the SRAM strip" \
  [expr {$core_urx - $core_llx}] [expr {($cell_area + $macro_area) / ($target_utilization * $core_height)}] \
  [expr {100 * $target_utilization}] $strip_width]
lappend lines [format "utilization %.1f %%, die aspect %.2f" \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_urx - $core_llx) * ($core_ury - $core_lly))}] [expr {$die_width / $die_height}]]
lappend lines [format "south pad pitch %.1f um" [expr {$row_length / $south_pad_count}]]
lappend lines {*}$adc_lines
lappend lines "timing below is without wires and before buffering, so the reset and enable nets read far too slow"
stage_report $::env(STAGE_DIR)/floorplan.rpt $lines

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
