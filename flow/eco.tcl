source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
set_thread_count $route_threads

# DESIGN
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/route/olifants.odb
set ::clock_tree_built 1
read_modes
define_scenes
propagate_clocks
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
hold_link_nets $link_output_pattern
set_routing_layers -signal $route_signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED PARASITICS
# The routed database is judged on the SPEF that extraction wrote from its DEF, in all four scenes.
read_spef $::env(BUILD_DIR)/route/olifants.spef
proc worst {kind} {
  return [expr {1e9 * [sta::worst_slack_cmd $kind]}]
}

# The forwarded clock mixes the corners in a session that holds several, so the link ports are left to the
# timing report, which takes one corner at a time, and the link nets stay as they are.
proc worst_hold {} {
  set worst 1e9
  foreach clock [all_clocks] {
    if {[get_name $clock] eq "out_clk"} {
      continue
    }
    set paths [find_timing_paths -path_group [get_name $clock] -path_delay min -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}
proc design_rule_pins {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set count 0
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line] && ![string match u_pad_* [string trim $line]]} {
      incr count
    }
  }
  return $count
}
set setup_before [worst max]
set hold_before [worst_hold]
set rules_before [design_rule_pins]
set lines [list [format "routed: setup WNS %.3f ns, hold WNS %.3f ns over both modes and corners, %d slew and capacitance violations off the board-loaded pads" \
  $setup_before $hold_before $rules_before]]

# ECO
# Long nets that come within the ECO's margin of their slew or capacitance limit on the extracted wires get
# buffers, since sign-off extracts the slow corner with more capacitance, and only ends that miss the ECO's
# hold target are padded. The new cells are placed among the routed ones, their nets and the nets whose pins
# moved lose their wires, and the router fills in the gaps.
set target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : $eco_hold_target}]
set block [ord::get_db_block]
proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental
repair_design -cap_margin $eco_rule_margin -slew_margin $eco_rule_margin

# ANTENNA DIODES
# Sign-off's antenna check reads some nets above the ratio that the router's own check passes. Each pin
# listed in the settings gets a diode in the row beside it, on the macro's pin side.
set diodes 0
if {[info exists eco_antenna_pins]} {
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  foreach pin $eco_antenna_pins {
    set iterm [$block findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set offset [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $offset : [$box yMax] + $offset}]
    set diode [odb::dbInst_create $block $diode_master eco_antenna_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr diodes
  }
}
if {[llength [changed_cells $before]] || $hold_before < $target} {
  if {$hold_before < $target} {
    repair_timing -hold -hold_margin $target -skip_pin_swap
  }
  detailed_placement
  check_placement
  set touched {}
  foreach inst [changed_cells $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
  set added [expr {[llength [$block getInsts]] - [dict size $before]}]
  lappend lines "ECO with a hold target of $target ns and a $eco_rule_margin % margin on slew and capacitance: $added cells added, [dict size $touched] nets rerouted"
  estimate_parasitics -global_routing
  lappend lines [format "after the ECO, on estimated wires: setup WNS %.3f ns, hold WNS %.3f ns, %d slew and capacitance violations" \
    [worst max] [worst_hold] [design_rule_pins]]
} else {
  global_route -end_incremental
  lappend lines "ECO: none needed, every end meets the $target ns hold target and every net its limits with a $eco_rule_margin % margin"
}
with_output_to_variable antenna_log {
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
}
set antenna_nets "unknown"
regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets
lappend lines "antenna violations: $antenna_nets nets"

# REPORT
stage_report $::env(STAGE_DIR)/eco.rpt $lines

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
write_verilog -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants.v
