source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
set_thread_count $thread_count

# DESIGN
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/scan/olifants.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 runs east to west in this kit, like the rails, so the rails reach TopMetal1 by via stacks at every
# crossing, and Metal5 serves the SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
# The pads carry their core supply on Metal3 to TopMetal1 only, so an outer ring on Metal5 and TopMetal1 takes
# the straps to the pads, and the core straps join it to the inner ring.
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $pad_ring_width -spacings $ring_spacing \
  -core_offsets $pad_ring_offset -connect_to_pads
# The rails end at the core edge. Joined to the ring, each rail would carry the ring's current to the first
# strap through its end stack, which is one cut wide.
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset \
  -extend_to_core_ring

# The slice band draws most of the current, so it gets TopMetal2 straps between the regular ones.
set core [$block getCoreArea]
set channel_top 0
set law_bottom 1e9
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $channel_sram} {
    set channel_top [expr {max($channel_top, [[$inst getBBox] yMax])}]
  } elseif {$master_name eq $law_sram} {
    set law_bottom [expr {min($law_bottom, [[$inst getBBox] yMin])}]
  }
}
set band_start [expr {($channel_top - [$core yMin]) / double($dbu) + $macro_halo}]
set band_end [expr {($law_bottom - [$core yMin]) / double($dbu) - $macro_halo}]
set first [expr {ceil(($band_start - $top2_offset - $top2_pitch / 2.0) / $top2_pitch)}]
set extra_offset [expr {$top2_offset + $top2_pitch / 2.0 + $first * $top2_pitch}]
set extra_count [expr {int(floor(($band_end - $extra_offset) / $top2_pitch)) + 1}]
if {$extra_count > 0} {
  add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $extra_offset \
    -number_of_straps $extra_count -extend_to_core_ring
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The SRAMs' supply pins run north to south on Metal4, so Metal5 straps cross all of them and meet TopMetal1 above.
define_pdn_grid -name srams -macro -cells [list $channel_sram $law_sram] -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# PAD RING CORNERS
# Where the outer ring ends about a micron from the pad row, the generator leaves out the corner arrays on
# that side and trims both open ends back to their last strap. The ring is then fed around one corner only,
# so the missing pieces and arrays are drawn here as at the other corners.
if {![info exists close_pad_ring]} {
  set close_pad_ring 0
}
set ring_corners_added 0
if {$close_pad_ring} {
  set ring_width_dbu [expr {round($pad_ring_width * $dbu)}]
  set half [expr {$ring_width_dbu / 2}]
  foreach net_name {VDD VSS} {
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    set rows {}
    set columns {}
    set corners {}
    set corner_via NULL
    foreach box [$wire getWires] {
      if {[$box getWireShapeType] ne "RING"} {
        continue
      }
      if {[$box isVia]} {
        if {[[[$box getBlockVia] getBottomLayer] getName] eq "Metal5" && [$box getDX] == $ring_width_dbu} {
          set corner_via [$box getBlockVia]
          lappend corners [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "Metal5" && [$box getDY] == $ring_width_dbu} {
        lappend rows $box
      } elseif {$layer eq "TopMetal1" && [$box getDX] == $ring_width_dbu} {
        lappend columns $box
      }
    }
    if {[llength $rows] != 2 || [llength $columns] != 2 || $corner_via eq "NULL"} {
      continue
    }
    set centers_x [lsort -integer [lmap box $columns {expr {[$box xMin] + $half}}]]
    set centers_y [lsort -integer [lmap box $rows {expr {[$box yMin] + $half}}]]
    set left [expr {[lindex $centers_x 0] - $half}]
    set right [expr {[lindex $centers_x 1] + $half}]
    set bottom [expr {[lindex $centers_y 0] - $half}]
    set top [expr {[lindex $centers_y 1] + $half}]

    foreach box $rows {
      set metal5 [$box getTechLayer]
      if {[$box xMin] > $left} {
        odb::dbSBox_create $wire $metal5 $left [$box yMin] [$box xMin] [$box yMax] RING
      }
      if {[$box xMax] < $right} {
        odb::dbSBox_create $wire $metal5 [$box xMax] [$box yMin] $right [$box yMax] RING
      }
    }
    foreach box $columns {
      set top_metal1 [$box getTechLayer]
      if {[$box yMin] > $bottom} {
        odb::dbSBox_create $wire $top_metal1 [$box xMin] $bottom [$box xMax] [$box yMin] RING
      }
      if {[$box yMax] < $top} {
        odb::dbSBox_create $wire $top_metal1 [$box xMin] [$box yMax] [$box xMax] $top RING
      }
    }
    foreach x $centers_x {
      foreach y $centers_y {
        if {[list $x $y] ni $corners} {
          odb::dbSBox_create $wire $corner_via $x $y RING
          incr ring_corners_added
        }
      }
    }
  }
}

# PAD STRAPS
# The VDD pad straps on the west and east stop at the outer ring, whose 3 um side then takes a pad's current
# to the corner arrays alone. They are carried on across the inner ring's side of their net and joined to it
# there, as the VSS straps already are.
if {![info exists pad_straps_to_core_ring]} {
  set pad_straps_to_core_ring 0
}
set pad_straps_extended 0
if {$pad_straps_to_core_ring} {
  set cut_via NULL
  foreach box [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
    if {[$box isVia] && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal2"} {
      set cut_via [$box getBlockVia]
      break
    }
  }
  set params [$cut_via getViaParams]
  set cut [$params getXCutSize]
  set cut_space [$params getXCutSpacing]
  set enclosure [expr {round(0.5 * $dbu)}]   ;# as in the generator's TopVia2 arrays
  set by_x {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}}

  foreach net_name {VDD VSS} {
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    set outer {}
    set inner {}
    set straps {}
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$box getWireShapeType] eq "RING" && $layer eq "TopMetal1"} {
        if {[$box getDX] == round($pad_ring_width * $dbu)} {
          lappend outer $box
        } elseif {[$box getDX] == round($ring_width * $dbu)} {
          lappend inner $box
        }
      } elseif {[$box getWireShapeType] eq "STRIPE" && $layer eq "TopMetal2"} {
        lappend straps $box
      }
    }
    if {[llength $outer] < 2 || [llength $inner] < 2} {
      continue
    }
    set outer [lsort -command $by_x $outer]
    set inner [lsort -command $by_x $inner]
    set west [lindex $outer 0]
    set east [lindex $outer end]

    foreach strap $straps {
      if {[$strap xMax] == [$west xMax] && [$strap xMin] < [$west xMin]} {
        set side [lindex $inner 0]
        set x0 [$west xMax]
        set x1 [$side xMax]
      } elseif {[$strap xMin] == [$east xMin] && [$strap xMax] > [$east xMax]} {
        set side [lindex $inner end]
        set x0 [$side xMin]
        set x1 [$east xMin]
      } else {
        continue
      }
      set top_metal2 [$strap getTechLayer]
      set space [$top_metal2 getSpacing]

      # A core strap across or within spacing of the extension is merged with it, and its own array makes the join.
      set y0 [$strap yMin]
      set y1 [$strap yMax]
      set joined 0
      foreach core $straps {
        if {[$core xMin] <= [$side xMin] && [$core xMax] >= [$side xMax] &&
            [$core yMin] < $y1 + $space && [$core yMax] > $y0 - $space} {
          set y0 [expr {min($y0, [$core yMin])}]
          set y1 [expr {max($y1, [$core yMax])}]
          set joined 1
        }
      }
      odb::dbSBox_create $wire $top_metal2 $x0 $y0 $x1 $y1 STRIPE
      incr pad_straps_extended
      if {$joined} {
        continue
      }

      set width [$side getDX]
      set height [$strap getDY]
      set cut_columns [expr {($width - 2 * $enclosure + $cut_space) / ($cut + $cut_space)}]
      set cut_rows [expr {($height - 2 * $enclosure + $cut_space) / ($cut + $cut_space)}]
      set via_name "pad_strap_via_${width}_${height}"
      set via [$block findVia $via_name]
      if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $via_name]
        $via setViaGenerateRule [$cut_via getViaGenerateRule]
        $params setNumCutCols $cut_columns
        $params setNumCutRows $cut_rows
        set x_enclosure [expr {($width - $cut_columns * $cut - ($cut_columns - 1) * $cut_space) / 2}]
        set y_enclosure [expr {($height - $cut_rows * $cut - ($cut_rows - 1) * $cut_space) / 2}]
        $params setXBottomEnclosure $x_enclosure
        $params setXTopEnclosure $x_enclosure
        $params setYBottomEnclosure $y_enclosure
        $params setYTopEnclosure $y_enclosure
        $via setViaParams $params
      }
      odb::dbSBox_create $wire $via [expr {([$side xMin] + [$side xMax]) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    }
  }
}

# CHECKS
set lines {}
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(STAGE_DIR)/$net.grid_errors} message]} {
    lappend lines "$net: grid check failed: $message"
    set failed 1
  } else {
    lappend lines "$net: grid connected"
  }
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} {
        incr open_pins
      }
    }
  }
}
lappend lines "supply pins on no net: $open_pins"
set die_top [[$block getDieArea] yMax]
set frame [expr {round(($io_offset + $io_length) * $dbu)}]
foreach net {VDD VSS} {
  set straps 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && ([$box yMax] > $die_top - $frame || [$box yMin] < $frame)} {
        incr straps
      }
    }
  }
  lappend lines "$net straps into the north and south pad rows: $straps"
}
if {$close_pad_ring} {
  lappend lines "outer ring corners drawn after the generator: $ring_corners_added"
}
if {$pad_straps_to_core_ring} {
  lappend lines "pad straps carried on to the inner ring: $pad_straps_extended"
}
lappend lines [format "extra TopMetal2 straps over the slice band: %d from %.1f um" $extra_count $extra_offset]
read_sdc $::env(FUNC_SDC)
lappend lines "timing below is without wires and before buffering, so the reset and enable nets read far too slow"
stage_report $::env(STAGE_DIR)/pdn.rpt $lines
if {$failed || $open_pins} {
  error "the power grid is not connected"
}

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
