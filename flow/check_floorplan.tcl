source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name"
  } else {
    puts "FAIL $name"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    incr failures
  }
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# SETTINGS AGAINST THE PLAN
set problems {}
if {abs($target_utilization - 0.52) > 1e-6} {
  lappend problems "starting utilization is $target_utilization, not 0.52"
}
if {$macro_halo < 40.0} {
  lappend problems "macro halo of $macro_halo um is under 40 um"
}
if {$scan_chains != 8 || $scan_balance > 0.05} {
  lappend problems "$scan_chains chains balanced to $scan_balance, not 8 within 0.05"
}
foreach layers [list $signal_layers $clock_layers] {
  lassign [split $layers -] low high
  if {[lsearch {Metal1 Metal2 Metal3 Metal4 Metal5} $high] < 0 || [lsearch {Metal1 Metal2 Metal3 Metal4 Metal5} $low] < 0} {
    lappend problems "routing layers $layers leave Metal1 to Metal5"
  }
}
verdict "flow settings hold the plan's figures" $problems

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isBlock] || [$master isCore]) && ![string match sg13g2_fill_* [$master getName]]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {$used / $core_area}]
set problems {}
if {$utilization < $target_utilization - 0.02 || $utilization > $utilization_max} {
  lappend problems [format "utilization %.1f %% lies outside %.0f to %.0f %%" [expr {100 * $utilization}] \
    [expr {100 * ($target_utilization - 0.02)}] [expr {100 * $utilization_max}]]
}
verdict [format "utilization %.1f %%" [expr {100 * $utilization}]] $problems

set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {abs($aspect / $aspect_target - 1) > $aspect_tolerance} {
  lappend problems [format "the die is %.2f to 1, not about %.0f to 1" $aspect $aspect_target]
}
verdict [format "die %.0f x %.0f um, %.2f to 1" [microns [$die dx]] [microns [$die dy]] $aspect] $problems

# MACROS
set channels {}
set laws {}
set problems {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $channel_sram} {
    regexp $channel_sram_pattern [plain_name $inst] -> channel
    lappend channels [list $channel $inst]
    if {[$inst getOrient] ne $channel_orientation} {
      lappend problems "[plain_name $inst] is turned [$inst getOrient]"
    }
  } elseif {$master_name eq $law_sram} {
    lappend laws $inst
    if {[$inst getOrient] ne $law_orientation} {
      lappend problems "[plain_name $inst] is turned [$inst getOrient]"
    }
  }
}
set previous -1
set strip_y ""
foreach pair [lsort -integer -index 0 $channels] {
  set box [[lindex $pair 1] getBBox]
  if {[$box xMin] <= $previous} {
    lappend problems "channel [lindex $pair 0] is not east of channel [expr {[lindex $pair 0] - 1}]"
  }
  if {$strip_y ne "" && [$box yMin] != $strip_y} {
    lappend problems "channel [lindex $pair 0] leaves the strip"
  }
  set previous [$box xMax]
  set strip_y [$box yMin]
}
# Law SRAMs west to east in the settings' order along the north edge, the first and last at the corners
set laws [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $laws]
if {[llength $channels] != 8 || [llength $laws] != [llength $law_order]} {
  lappend problems "[llength $channels] channel and [llength $laws] law SRAMs, not 8 and [llength $law_order]"
} else {
  foreach inst $laws pattern $law_order {
    if {![regexp $pattern [plain_name $inst]]} {
      lappend problems "[plain_name $inst] stands where $pattern belongs"
    }
    if {[microns [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 5.0} {
      lappend problems "[plain_name $inst] is not on the north edge of the core"
    }
  }
  if {[microns [expr {[[[lindex $laws 0] getBBox] xMin] - [$core xMin]}]] > 5.0} {
    lappend problems "[plain_name [lindex $laws 0]] is not at the north-west corner"
  }
  if {[microns [expr {[$core xMax] - [[[lindex $laws end] getBBox] xMax]}]] > 5.0} {
    lappend problems "[plain_name [lindex $laws end]] is not at the north-east corner"
  }
}
verdict "SRAM strip, corners and orientation" $problems

# MACRO PINS FACE THE LOGIC
set problems {}
foreach pair $channels {
  set inst [lindex $pair 1]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getBBox] yMin] < ([$box yMin] + [$box yMax]) / 2} {
        lappend problems "[plain_name $inst] has pins on its south side"
      }
      break
    }
  }
}
foreach inst $laws {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getBBox] yMax] > ([$box yMin] + [$box yMax]) / 2} {
        lappend problems "[plain_name $inst] has pins on its north side"
      }
      break
    }
  }
}
verdict "macro pins face the slice band" $problems

# KEEP-OUTS
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}
set problems {}
foreach pair $channels {
  set box [[lindex $pair 1] getBBox]
  set covered 0
  foreach keep_out $hard {
    if {[$keep_out yMin] <= [$box yMax] && [$keep_out yMax] >= [$box yMax] + round($macro_halo * $dbu) \
        && [$keep_out xMin] <= [$box xMin] && [$keep_out xMax] >= [$box xMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "no $macro_halo um keep-out north of channel [lindex $pair 0]"
  }
}
if {[llength $soft] < 7} {
  lappend problems "[llength $soft] soft blockages, fewer than the 7 channels"
}
# Global placement leaves cells off the rows and over keep-outs, so cells are judged only once legalized.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ([lindex [$inst getOrigin] 1] - [$core yMin]) % $row_height} {
    set legal 0
    break
  }
}
set inside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!$legal || ![$master isCore] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keep_out $hard {
    if {$x > [$keep_out xMin] && $x < [$keep_out xMax] && $y > [$keep_out yMin] && $y < [$keep_out yMax]} {
      incr inside
      if {$inside <= 5} {
        lappend problems "[plain_name $inst] stands in a keep-out"
      }
    }
  }
}
if {$inside > 5} {
  lappend problems "$inside cells in all stand in keep-outs"
}
verdict "halos, channels and keep-outs[expr {$legal ? "" : " (cells not yet legalized)"}]" $problems

# WELL SPACING AT THE MACROS
# Every row, and so every tie, filler and logic cell, keeps the well spacing from the SRAMs on all sides.
set gap [expr {round($macro_well_gap * $dbu) - 1}]
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $gap && [$area xMax] > [$box xMin] - $gap \
        && [$area yMin] < [$box yMax] + $gap && [$area yMax] > [$box yMin] - $gap} {
      lappend problems "row [$row getName] comes within $macro_well_gap um of [plain_name $inst]"
    }
  }
}
verdict "rows keep $macro_well_gap um from the SRAMs" $problems

# ADC SIDE BESIDE ITS PADS
# Each channel's capture registers and FIFO storage lie in the ADC band, between the midpoints to the
# neighbouring channels' pads, give or take 10 um.
proc pad_centre {port} {
  global block
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ne $port} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set box [[$iterm getInst] getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return ""
}
set problems {}
set band_top $strip_y
set bounds [list [$core xMin]]
set previous [pad_centre $adc_frame_port]
for {set channel 0} {$channel < 8} {incr channel} {
  set first [pad_centre [format $adc_data_port [expr {3 * $channel}]]]
  set last [pad_centre [format $adc_data_port [expr {3 * $channel + 2}]]]
  if {$previous eq "" || $first eq "" || $last eq ""} {
    lappend problems "no pads found for ADC channel $channel"
    break
  }
  lappend bounds [expr {($previous + $first) / 2}]
  set previous $last
}
set link_pad [pad_centre $link_first_port]
if {$link_pad eq ""} {
  lappend problems "no pad found for $link_first_port"
} else {
  lappend bounds [expr {($previous + $link_pad) / 2}]
}
array set counts {}
set margin [expr {round(10.0 * $dbu)}]
if {![llength $problems]} {
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp $adc_rx_pattern $name -> channel]} {
    } elseif {[regexp $adc_storage_pattern $name -> bit]} {
      set channel [expr {$bit / 12}]
    } else {
      continue
    }
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    incr counts($channel)
    set box [$inst getBBox]
    set x1 [expr {[lindex $bounds [expr {$channel + 1}]] - $margin}]
    set x2 [expr {[lindex $bounds [expr {$channel + 2}]] + $margin}]
    if {[$box yMax] > $band_top || [$box xMin] < $x1 || [$box xMax] > $x2} {
      lappend problems "$name lies outside the ADC band beside the pads of channel $channel"
    }
  }
  for {set channel 0} {$channel < 8} {incr channel} {
    if {![info exists counts($channel)]} {
      lappend problems "no capture or storage register of ADC channel $channel found"
    }
  }
}
verdict "ADC capture and FIFO storage beside their pads" $problems

# PADS BY EDGE AND ORDER
set frame [expr {round(($io_offset + $io_length) * $dbu)}]
array set along {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] || ![regexp $pad_pattern [plain_name $inst] -> side order]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= [$die yMin] + $frame} {
    set edge s
    set position [$box xMin]
  } elseif {[$box yMin] >= [$die yMax] - $frame} {
    set edge n
    set position [$box xMin]
  } elseif {[$box xMax] <= [$die xMin] + $frame} {
    set edge w
    set position [$box yMin]
  } else {
    set edge e
    set position [$box yMin]
  }
  if {$edge ne $side} {
    lappend problems "[plain_name $inst] stands on edge $edge"
  }
  lappend along($side) [list [scan $order %d] $position [plain_name $inst]]
}
foreach {side count} $pad_counts {
  if {![info exists along($side)] || [llength $along($side)] != $count} {
    lappend problems "edge $side has [expr {[info exists along($side)] ? [llength $along($side)] : 0}] pads, not $count"
    continue
  }
  set previous -1
  foreach item [lsort -integer -index 0 $along($side)] {
    if {[lindex $item 1] <= $previous} {
      lappend problems "[lindex $item 2] is out of order"
    }
    set previous [lindex $item 1]
  }
  if {$side eq "s"} {
    set positions [lsort -integer [lmap item $along(s) {lindex $item 1}]]
    set pitch [expr {[microns [expr {[lindex $positions end] - [lindex $positions 0]}]] / ($count - 1)}]
    if {$pitch < $south_pad_pitch_min} {
      lappend problems [format "south pad pitch %.1f um is under %.0f um" $pitch $south_pad_pitch_min]
    }
  }
}
verdict "pad ring in the plan's order" $problems

# NORTH PADS OVER THE LAW GAP
# Metal1 to Metal4 are blocked over the law SRAMs and Metal5 carries straps there, so the listed north pads
# must stand over the gap between the west and east halves of the law strip.
if {[llength $north_gap_orders] && [llength $laws] == [llength $law_order]} {
  set west_laws [expr {[llength $laws] / 2}]
  set gap_x1 [[[lindex $laws [expr {$west_laws - 1}]] getBBox] xMax]
  set gap_x2 [[[lindex $laws $west_laws] getBBox] xMin]
  set problems {}
  set found 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad] || ![regexp $pad_pattern [plain_name $inst] -> side order]} {
      continue
    }
    if {$side ne "n" || [lsearch $north_gap_orders [scan $order %d]] < 0} {
      continue
    }
    incr found
    set box [$inst getBBox]
    if {[$box xMin] < $gap_x1 || [$box xMax] > $gap_x2} {
      lappend problems [format "%s spans %.1f to %.1f um, outside the gap from %.1f to %.1f um" [plain_name $inst] \
        [microns [$box xMin]] [microns [$box xMax]] [microns $gap_x1] [microns $gap_x2]]
    }
  }
  if {$found != [llength $north_gap_orders]} {
    lappend problems "$found of the [llength $north_gap_orders] gap pads found"
  }
  verdict [format "north pads %s over the law gap of %.1f um" [join $north_gap_orders ","] [microns [expr {$gap_x2 - $gap_x1}]]] $problems
}

# SCAN CHAINS
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pad_of {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The next element is the one whose scan input (or lockup data input) the net reaches, through the buffers and
# inverter pairs that repair puts in.
proc next_element {net {inverted 0}} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master_name [[$inst getMaster] getName]
    if {!$inverted && ($pin eq "SCD" || ($pin eq "D" && $master_name eq $::lockup_latch))} {
      return $inst
    }
    if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
      set found [next_element [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master_name]} {
      set found [next_element [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } else {
      continue
    }
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

# Whether the net reaches the given net through buffers and inverter pairs
proc reaches {net target {inverted 0}} {
  if {$net eq $target} {
    return [expr {!$inverted}]
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {([string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]) && [reaches [[$inst findITerm X] getNet] $target $inverted]} {
      return 1
    }
    if {[string match sg13g2_inv_* $master_name] && [reaches [[$inst findITerm Y] getNet] $target [expr {!$inverted}]]} {
      return 1
    }
  }
  return 0
}

# Whether a flop takes the falling clock edge, by the inversions between it and the clock root
proc falling_edge {flop} {
  set pin [$flop findITerm CLK]
  if {$pin eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master_name]} {
      incr inversions
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$master_name eq $::clock_gate_cell} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [expr {$inversions % 2}]
}

set problems {}
set lengths {}
set seen 0
set falling 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_pad [pad_of [format $scan_in_port $chain]]
  set out_pad [pad_of [format $scan_out_port $chain]]
  if {$in_pad eq "NULL" || $out_pad eq "NULL"} {
    lappend problems "chain $chain has no scan pads"
    continue
  }
  set element [next_element [[$in_pad findITerm p2c] getNet]]
  set length 0
  set last NULL
  set rising_seen 0
  while {$element ne "NULL" && $length < 100000} {
    incr length
    set last $element
    if {[falling_edge $element]} {
      incr falling
      if {$rising_seen} {
        lappend problems "chain $chain meets the falling-edge flop [plain_name $element] after a rising-edge one"
      }
    } elseif {[[$element getMaster] getName] ne $lockup_latch} {
      set rising_seen 1
    }
    set output [$element findITerm Q]
    if {[$output getNet] eq "NULL"} {
      break
    }
    set element [next_element [$output getNet]]
  }
  lappend lengths $length
  incr seen $length
  set tail_net [[$out_pad findITerm c2p] getNet]
  set reaches 0
  if {$last ne "NULL"} {
    set reaches [reaches [[$last findITerm Q] getNet] $tail_net]
  }
  if {!$reaches} {
    lappend problems "chain $chain does not end on the out_data\[$chain\] register"
  }
}
# Spare flops stand outside every chain.
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master getName] ne $clock_gate_cell && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
if {[llength $lengths] == $scan_chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set mean [expr {double([expr [join $lengths +]]) / $scan_chains}]
  if {$longest - $shortest > $scan_balance * $mean} {
    lappend problems [format "chains of %s differ by %.1f %% of the mean" [join $lengths " "] [expr {100.0 * ($longest - $shortest) / $mean}]]
  }
}
set lockups [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $lockup_latch]]
if {$seen != $flops + $lockups} {
  lappend problems "the chains hold $seen elements of $flops scan flops and $lockups lockup latches"
}
verdict "scan chains [join $lengths " "], $falling falling-edge flops at their heads" $problems

# ROUTING LAYERS
set problems {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[$decoder getLayer] getName]
    if {[string match TopMetal* $layer]} {
      lappend problems "[$net getName] is routed on $layer"
      break
    }
  }
}
verdict "signals stay on Metal1 to Metal5" $problems

if {$failures} {
  puts "FAIL $failures checks of the floorplan"
  exit 1
}
puts "PASS every check of the floorplan"
