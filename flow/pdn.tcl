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
lappend lines [format "extra TopMetal2 straps over the slice band: %d from %.1f um" $extra_count $extra_offset]
read_sdc $::env(FUNC_SDC)
lappend lines "timing below is without wires and before buffering, so the reset and enable nets read far too slow"
stage_report $::env(STAGE_DIR)/pdn.rpt $lines
if {$failed || $open_pins} {
  error "the power grid is not connected"
}

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
