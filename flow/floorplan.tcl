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
if {[llength $channel_macros] != 8 || [llength $law_macros] != [llength $law_order]} {
  error "expected 8 channel and [llength $law_order] law SRAMs, found [llength $channel_macros] and [llength $law_macros]"
}

# Channel SRAMs west to east by channel number, then the law SRAMs in the settings' order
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
set ordered {}
foreach pattern $law_order {
  set matches {}
  foreach inst $law_macros {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "[llength $matches] law SRAMs match $pattern"
  }
  lappend ordered [lindex $matches 0]
}
set law_macros $ordered
set west_laws [expr {[llength $law_macros] / 2}]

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
set law_strip_width [expr {[llength $law_macros] * $law_width + ([llength $law_macros] - 2) * $law_pair_gap}]
set pad_frame [expr {$io_offset + $io_length}]
set south_pad_count [llength [array names pads s,*]]
set edge [expr {$pad_frame + $core_margin}]

proc is_supply {inst} {
  return [expr {[lsearch $::supply_pad_masters [[$inst getMaster] getName]] >= 0}]
}

# North pads over the gap between the law SRAMs stand at the gap pitch, with a filler beside every supply pad.
set gap_offsets {}
set gap_span 0.0
set previous ""
foreach order $north_gap_orders {
  set inst $pads(n,$order)
  if {$previous ne ""} {
    set gap_span [expr {$gap_span + $north_gap_pitch + ([is_supply $inst] || [is_supply $previous] ? $supply_pad_gap : 0.0)}]
  }
  dict set gap_offsets $order $gap_span
  set previous $inst
}
if {$previous ne ""} {
  set gap_span [expr {$gap_span + [[$previous getMaster] getWidth] / double($dbu)}]
}

if {$outline_method eq "aspect"} {
  # The die is solved for its aspect at the starting utilization, and the bands share its height, the
  # slice band taking what the others leave. The SRAM strips bound the width from below.
  set core_area_target [expr {($cell_area + $macro_area) / $target_utilization}]
  set linear [expr {2 * $edge * ($aspect_target - 1)}]
  set core_height [expr {(sqrt($linear * $linear + 4 * $aspect_target * $core_area_target) - $linear) / (2 * $aspect_target)}]
  set aspect_width [expr {$aspect_target * ($core_height + 2 * $edge) - 2 * $edge}]
  set core_width [expr {max($aspect_width, $strip_width, $law_strip_width + $gap_span)}]
  if {$core_width > $aspect_width} {
    set core_height [expr {$core_area_target / $core_width}]
  }
  set band [expr {$core_height - $adc_band - $channel_height - $law_height}]
} else {
  # Each slice sits above its own SRAM, so the slice band is sized over the eight SRAM columns.
  set band [expr {2 * $macro_halo + $slice_area / ($slice_density_max * $slice_columns)}]
  set core_height [expr {$adc_band + $channel_height + $band + $law_height}]
  set core_width [expr {max($strip_width, ($cell_area + $macro_area) / ($target_utilization * $core_height))}]
}
set slice_density [expr {$slice_area / (($band - 2 * $macro_halo - $law_logic_band) * $slice_columns)}]
if {$slice_density > $slice_density_max + 1e-6} {
  error [format "the slice band of %.1f um holds the slices at %.1f %%" $band [expr {100 * $slice_density}]]
}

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

# Law SRAMs: the west half packed from the north-west corner, the east half from the north-east corner
set law_x {}
set x $core_llx
for {set index 0} {$index < $west_laws} {incr index} {
  lappend law_x $x
  set x [snap_up [expr {$x + $law_width + $law_pair_gap}] $macro_grid]
}
set east_x {}
set x [snap_down [expr {$core_urx - $law_width}] $macro_grid]
for {set index [llength $law_macros]} {$index > $west_laws} {incr index -1} {
  set east_x [linsert $east_x 0 $x]
  set x [snap_down [expr {$x - $law_pair_gap - $law_width}] $macro_grid]
}
set law_x [concat $law_x $east_x]
set gap_x1 [expr {[lindex $law_x [expr {$west_laws - 1}]] + $law_width}]
set gap_x2 [lindex $law_x $west_laws]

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

# The gap pads are centred over the gap, and the rest of the north row spreads evenly west and east of them.
array set pad_offset {}
set gap_left [expr {($gap_x1 + $gap_x2) / 2}]
if {[llength $north_gap_orders]} {
  set gap_left [snap_down [expr {($gap_x1 + $gap_x2 - $gap_span) / 2}] 1.0]
  if {$gap_left < $gap_x1 || $gap_left + $gap_span > $gap_x2} {
    error [format "the north pads over the gap need %.1f um, the gap is %.1f um" $gap_span [expr {$gap_x2 - $gap_x1}]]
  }
  dict for {order x} $gap_offsets {
    set pad_offset(n,$order) [expr {$gap_left + $x}]
  }
  set first [lindex $north_gap_orders 0]
  set last [lindex $north_gap_orders end]
  set north_count [llength [array names pads n,*]]
  foreach {from to start end} [list 0 $first $pad_frame $gap_left \
      [expr {$last + 1}] $north_count [expr {$gap_left + $gap_span}] [expr {$die_width - $pad_frame}]] {
    set pitch [expr {($end - $start) / max(1, $to - $from)}]
    for {set order $from} {$order < $to} {incr order} {
      set pad_width [expr {[[$pads(n,$order) getMaster] getWidth] / double($dbu)}]
      set pad_offset(n,$order) [snap_down [expr {$start + ($order - $from + 0.5) * $pitch - $pad_width / 2}] 1.0]
    }
  }
}

foreach {side row length} [list s IO_SOUTH $row_length w IO_WEST $column_length n IO_NORTH $row_length e IO_EAST $column_length] {
  set count [llength [array names pads $side,*]]
  set pitch [expr {$length / $count}]
  set previous_supply 0
  set previous_end -1e9
  for {set order 0} {$order < $count} {incr order} {
    if {![info exists pads($side,$order)]} {
      error "pad $side$order is missing"
    }
    set inst $pads($side,$order)
    set supply [is_supply $inst]
    set pad_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set offset [snap_down [expr {$pad_frame + ($order + 0.5) * $pitch - $pad_width / 2}] 1.0]
    if {[info exists pad_offset($side,$order)]} {
      set offset $pad_offset($side,$order)
    }
    if {$supply && $previous_supply && $offset - $previous_end < $supply_pad_gap} {
      error "supply pads $side[expr {$order - 1}] and $side$order would abut"
    }
    set previous_supply $supply
    set previous_end [expr {$offset + $pad_width}]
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

# Channel SRAMs packed from the west, or each centred over its middle data pad as far as the channel gap
# and the core allow. The second is a least-squares fit under the spacing, solved by pooling neighbours.
set channel_x {}
if {$channel_placement eq "pads"} {
  set step [expr {$channel_width + $channel_gap}]
  set lowest $core_llx
  set highest [expr {$core_urx - $east_open - $macro_halo - 8 * $channel_width - 7 * $channel_gap}]
  set pools {}
  for {set channel 0} {$channel < 8} {incr channel} {
    set wanted [expr {[pad_centre [format $adc_data_port [expr {3 * $channel + 1}]]] - $channel_width / 2 - $channel * $step}]
    lappend pools [list $wanted 1]
    while {[llength $pools] > 1 && [lindex $pools end-1 0] > [lindex $pools end 0]} {
      lassign [lindex $pools end-1] value_a count_a
      lassign [lindex $pools end] value_b count_b
      set pools [lreplace $pools end-1 end [list [expr {($value_a * $count_a + $value_b * $count_b) / ($count_a + $count_b)}] [expr {$count_a + $count_b}]]]
    }
  }
  set channel 0
  set previous_end -1e9
  foreach pool $pools {
    lassign $pool value count
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {min(max($value, $lowest), $highest) + $channel * $step}]
      set x [snap_up [expr {max($x, $previous_end + $channel_gap)}] $macro_grid]
      lappend channel_x $x
      set previous_end [expr {$x + $channel_width}]
      incr channel
    }
  }
} else {
  set x $core_llx
  foreach inst $channel_macros {
    lappend channel_x $x
    set x [snap_up [expr {$x + $channel_width + $channel_gap}] $macro_grid]
  }
}
set strip_y [snap_up [expr {$core_lly + $adc_band}] $row_height]
foreach inst $channel_macros x $channel_x {
  place_macro -macro_name [$inst getName] -location [list $x $strip_y] -orientation $channel_orientation -exact
}
set law_y [expr {$core_ury - $law_height}]
foreach inst $law_macros x $law_x {
  place_macro -macro_name [$inst getName] -location [list $x $law_y] -orientation $law_orientation -exact
}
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
set slice_top $law_y1
if {$law_logic_band > 0} {
  set slice_top [expr {$law_y1 - $macro_halo - $law_logic_band}]
}
for {set channel 0} {$channel < 8} {incr channel} {
  lassign [macro_box [lindex $channel_macros $channel]] x1 y1 x2 y2
  set region [odb::dbRegion_create $block slice_$channel]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round(max($x1 - $channel_gap / 2, $core_llx) * $dbu)}] [expr {round($y2 * $dbu)}] \
    [expr {round(min($x2 + $channel_gap / 2, $core_urx) * $dbu)}] [expr {round($slice_top * $dbu)}]
  set group [odb::dbGroup_create $region slice_$channel]
  foreach inst [$block getInsts] {
    if {[regexp [format $slice_member_pattern $channel] [plain_name $inst]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
}

# LAW REGIONS
# With a band left between the slices and the law halo, each law_mem is fenced into it under its own SRAM,
# so that its output registers stay beside the pins.
if {$law_logic_band > 0} {
  foreach inst $law_macros pattern $law_order {
    lassign [macro_box $inst] x1 y1 x2 y2
    set name law_[lsearch $law_macros $inst]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($slice_top * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round(($y1 - $macro_halo) * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach member [$block getInsts] {
      if {[regexp $pattern [plain_name $member]] && ![[$member getMaster] isBlock]} {
        $group addInst $member
      }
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
set link_west [expr {$x2 + $macro_halo}]
if {$link_region_width ne ""} {
  set link_west [expr {max($link_west, $core_urx - $link_region_width)}]
}
set region [odb::dbRegion_create $block out_link]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $link_x [expr {round($core_lly * $dbu)}] [expr {round($core_urx * $dbu)}] [expr {round(($y1 - $adc_halo) * $dbu)}]
odb::dbBox_create $region [expr {round($link_west * $dbu)}] [expr {round(($y1 - $adc_halo) * $dbu)}] \
  [expr {round($core_urx * $dbu)}] [expr {round(($law_east_y1 - $macro_halo) * $dbu)}]
set group [odb::dbGroup_create $region out_link]
foreach inst [$block getInsts] {
  if {[regexp $out_link_pattern [plain_name $inst]]} {
    $group addInst $inst
  }
}

# CONTROL REGION
# The register file, the firing control and the BIST sequencer are fenced into the gap between the law
# SRAMs, under the clock pad and the SPI pads.
set control_count 0
if {$control_pattern ne ""} {
  set region [odb::dbRegion_create $block control]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round(($gap_x1 + $macro_halo) * $dbu)}] [expr {round($law_y * $dbu)}] \
    [expr {round(($gap_x2 - $macro_halo) * $dbu)}] [expr {round($core_ury * $dbu)}]
  set group [odb::dbGroup_create $region control]
  foreach inst [$block getInsts] {
    if {[regexp $control_pattern [plain_name $inst]]} {
      $group addInst $inst
      incr control_count
    }
  }
}

# ADC REGIONS
# Each channel's capture registers and its FIFO storage are fenced into the ADC band beside the channel's
# three data pads, and the frame receiver and the FIFO's write side beside the clock and frame pads, so that
# the ADC tree runs along the band. The fences come off after global placement, as the slices' do.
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
  set x1 [expr {[lindex $bounds $index] + $adc_region_inset}]
  set x2 [expr {[lindex $bounds [expr {$index + 1}]] - $adc_region_inset}]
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
if {$outline_method eq "aspect"} {
  lappend lines [format "outline: core area %.0f um2 at %.0f %%, solved with the %.0f um ring for a die of %.1f to 1: core height %.1f um, width %.1f um" \
    $core_area_target [expr {100 * $target_utilization}] $edge $aspect_target $core_height $aspect_width]
  lappend lines [format "width bounds: channel strip %.1f um, law strip %.1f um with %.1f um of north pads over its gap" \
    $strip_width [expr {$law_strip_width + $gap_span}] $gap_span]
  lappend lines [format "slice band %.1f um between its halos, %.1f um of it for the slices at %.1f %% over the SRAM columns and %.1f um for the law_mem logic" \
    [expr {$band - 2 * $macro_halo}] [expr {$band - 2 * $macro_halo - $law_logic_band}] [expr {100 * $slice_density}] $law_logic_band]
  lappend lines [format "law gap %.1f to %.1f um (%.1f um), north pads over it from %.1f to %.1f um, control cells fenced there %d" \
    $gap_x1 $gap_x2 [expr {$gap_x2 - $gap_x1}] $gap_left [expr {$gap_left + $gap_span}] $control_count]
  set offsets {}
  foreach inst $channel_macros x $channel_x channel {0 1 2 3 4 5 6 7} {
    lappend offsets [format "%+.0f" [expr {$x + $channel_width / 2 - [pad_centre [format $adc_data_port [expr {3 * $channel + 1}]]]}]]
  }
  lappend lines "channel SRAM centres from their middle data pads (um): [join $offsets { }]"
}
lappend lines {*}$adc_lines
lappend lines "timing below is without wires and before buffering, so the reset and enable nets read far too slow"
stage_report $::env(STAGE_DIR)/floorplan.rpt $lines

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
