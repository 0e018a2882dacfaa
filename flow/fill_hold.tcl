source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
set_thread_count $route_threads

# FILL-AWARE HOLD REPAIR OF RELEASE 1.1
# The ECO database is timed at the slow corner on parasitics extracted with the metal fill of its GDS in as
# a ground net (HOLD_SPEF, capacitance scaled as sign-off scales it). Grounded fill bounds the fill's
# effect from above. Every end that misses hold there by less than the target gets delay on its own data
# nets alone, and every other net and every cell placed before stays as it is. One corner a session, since
# the forwarded clock mixes the corners when several are loaded.
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode $::env([string toupper $mode]_SDC)
}
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
# The output link's window is narrow: what delay adds to hold at slow it takes from setup at fast, which
# no session of this corner sees. The long delay cells (about 0.6 and 0.75 ns at slow) overshoot the
# target by far, so repair uses the short one (0.2 ns) and buffers.
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_routing_layers -signal $route_signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $::env(HOLD_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set target $::env(FILL_HOLD_TARGET)

# ENDS BELOW THE TARGET
# Each end's worst hold slack over both modes.
proc hold_ends {limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
      dict set ends $end $slack
    }
  }
  return $ends
}
proc end_slack {end} {
  set object [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  set paths [find_timing_paths -path_delay min -to $object -group_path_count 1 -endpoint_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
proc worst_by_scene {} {
  return [format "setup %.3f ns, hold %.3f ns" [expr {1e9 * [sta::worst_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}]]
}
set worst_before [worst_by_scene]
report_checks -path_delay max -group_path_count 3 -digits 3 > $::env(STAGE_DIR)/setup_filled.rpt
report_checks -path_delay min -to [get_ports out_data[0]] -format full_clock_expanded -digits 3 \
  > $::env(STAGE_DIR)/link_filled.rpt
set before [hold_ends $target]

# RELEASE STATE
set original {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set original [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# DELAY CELLS
# Cells go in one at a time just ahead of the end: the pad's input for a link port, the register's D pin
# otherwise. The short delay cell (about 0.2 ns at slow) while more than 0.15 ns is missing, else a buffer
# of drive 1 (about 0.1 ns), so that the least delay that meets the target is added: what the output link
# gains in hold at slow it loses in setup at fast. New nets have no extracted parasitics until the final
# extraction, which the fill effect check reads.
proc end_pin {end} {
  if {[string first / $end] >= 0} {
    set slash [string last / $end]
    return [[$::block findInst [string range $end 0 [expr {$slash - 1}]]] findITerm [string range $end [expr {$slash + 1}] end]]
  }
  foreach iterm [[[$::block findBTerm $end] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] findITerm c2p]
    }
  }
  error "fill hold: no pad on port $end"
}
set new_cells {}
set end_lines {}
set released_nets {}
set released_insts {}
dict for {end slack} $before {
  set added {}
  for {set step 0} {$slack < $target && $step < 6} {incr step} {
    set iterm [end_pin $end]
    set net [$iterm getNet]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend released_nets [$net getName]
    }
    set load [$iterm getInst]
    if {[$load isDoNotTouch]} {
      $load setDoNotTouch 0
      lappend released_insts [$load getName]
    }
    set cell [expr {$target - $slack > 0.15 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
    # Beside the end, so that the cell drives a short wire and the long one stays with its driver. A pad
    # stands outside the rows, so a cell ahead of one goes beside the net's driver in the core.
    if {[[[$iterm getInst] getMaster] isPad]} {
      set driver [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
      set box [[$block findInst [get_full_name [get_property $driver instance]]] getBBox]
    } else {
      set box [[$iterm getInst] getBBox]
    }
    set point [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set sta_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $sta_pin -location $point -buffer_name fill_hold \
      -net_name fill_hold_net]
    lappend added [get_property [get_cells $buffer] ref_name]
    set slack [end_slack $end]
  }
  if {$slack < $target} {
    lappend end_lines [format "  %-70s %+.3f ns, still below the target after 6 cells" $end [dict get $before $end]]
  } else {
    lappend end_lines [format "  %-70s %+.3f ns -> %+.3f ns with %s" $end [dict get $before $end] $slack \
      [expr {[llength $added] ? [join $added ", "] : "no cell"}]]
  }
}
foreach name [lsort -unique $released_insts] {
  [$block findInst $name] setDoNotTouch 1
}
foreach name [lsort -unique $released_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
# SETUP OF THE NEW CONES
# The mask ECO's cone cells (eco_mask_*) may take another size where a path through them misses the setup
# target with the fill. Every other cell and every net stays as it is.
set setup_target $::env(FILL_SETUP_TARGET)
set setup_before [expr {1e9 * [sta::worst_slack_cmd max]}]
set cone_cells {}
set held {}
foreach inst [$block getInsts] {
  if {[string match eco_mask_* [$inst getName]] && ![string match eco_mask_clock_* [$inst getName]]
      && ![[$inst getMaster] isSequential] && [dict exists $original [$inst getName]]} {
    dict set cone_cells [$inst getName] [[$inst getMaster] getName]
  } elseif {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
if {$setup_before < $setup_target} {
  repair_timing -setup -setup_margin $setup_target -sequence size -skip_pin_swap
}
foreach object $held {
  $object setDoNotTouch 0
}
set resized {}
dict for {name master} $cone_cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set setup_after [expr {1e9 * [sta::worst_slack_cmd max]}]

set after [hold_ends $target]
set worst_after [worst_by_scene]
report_checks -path_delay min -to [get_ports out_data[0]] -format full_clock_expanded -digits 3 \
  > $::env(STAGE_DIR)/link_repaired.rpt
report_checks -path_delay max -to [get_ports out_data[0]] -format full_clock_expanded -digits 3 \
  >> $::env(STAGE_DIR)/link_repaired.rpt

# LEGALIZATION
# Every cell placed before is locked, so only the delay cells and the resized cone cells find sites.
proc moved_cells {} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::original $name] && $name ni $::resized} {
      lassign [dict get $::original $name] location orient status master
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        lappend moved $name
      }
    }
  }
  return $moved
}
if {[llength $new_cells] || [llength $resized]} {
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getName] ni $resized} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
}
check_placement
set moved [moved_cells]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ROUTING
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
file delete $::env(STAGE_DIR)/hold_drc.rpt
if {[dict size $touched]} {
  detailed_route -output_drc $::env(STAGE_DIR)/hold_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
}
set drc_count 0
if {[file exists $::env(STAGE_DIR)/hold_drc.rpt]} {
  set drc_file [open $::env(STAGE_DIR)/hold_drc.rpt]
  set text [read $drc_file]
  close $drc_file
  foreach line [split $text "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  if {$drc_count == 0 && [string trim $text] ne ""} {
    set drc_count "unparsed"
  }
}

# FILLERS, CHECKS AND VIEWS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
with_output_to_variable antenna_log {
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
}
set antenna_nets "unknown"
regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
write_verilog -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants.v
write_verilog -include_pwr_gnd -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants_power.v
write_sdc $::env(STAGE_DIR)/olifants.sdc

# REPORT
set lines [list "fill-aware hold repair at the slow corner, grounded fill, target $target ns" \
  "before, worst of both modes: $worst_before" \
  "ends below the target before: [dict size $before]" {*}$end_lines \
  "delay cells added: [llength $new_cells]" \
  [format "setup at slow with the fill: %.3f ns before, %.3f ns after sizing %d cone cells to a target of %s ns" \
    $setup_before $setup_after [llength $resized] $setup_target] \
  "nets rerouted: [dict size $touched]" \
  "cells placed before moved or resized, the resized cone cells aside: [llength $moved]" \
  "router DRC violations: $drc_count" \
  "antenna violations: $antenna_nets nets" \
  "after the delay cells, before rerouting: $worst_after" \
  "ends below the target after the delay cells, before rerouting: [dict size $after]"]
dict for {end slack} $after {
  lappend lines [format "  %-70s %+.3f ns" $end $slack]
}
lappend lines "" "RESIZED CONE CELLS"
foreach name $resized {
  lappend lines "  $name [dict get $cone_cells $name] -> [[[$block findInst $name] getMaster] getName]"
}
lappend lines "" "DELAY CELLS"
foreach inst $new_cells {
  lappend lines "  [$inst getName] [[$inst getMaster] getName]"
}
lappend lines ""
stage_report $::env(STAGE_DIR)/final.rpt $lines

if {[llength $moved] || $drc_count ne "0" || $antenna_nets ne "0"} {
  error "fill hold: [llength $moved] cells moved, $drc_count router DRC violations, $antenna_nets antenna nets"
}
