source $::env(FLOW_DIR)/settings.tcl
set_thread_count $route_threads

# DESIGN
read_db $::env(START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# REWIRING
# Spare cells and tie nets are dont_touch, which also bars their pins from a new net while it is set.
global_route -start_incremental
source $::env(ECO_DATA)
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
set changed {}
set used {}
foreach rewire $eco_rewires {
  lassign $rewire name pin old new
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set current [$iterm getNet]
  set expected [expr {$old eq "" ? "NULL" : [$block findNet $old]}]
  if {$current ne $expected || ($old ne "" && $expected eq "NULL")} {
    error "metal eco: $name/$pin is not on net {$old}"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set used $name 1
  }
  foreach net_name [list $old $new] {
    set net [$block findNet $net_name]
    if {$net_name ne "" && $net eq "NULL"} {
      error "metal eco: no net $net_name"
    }
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      dict set changed [$net getName] 1
    }
  }
  if {$current ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $new]
}
foreach name [dict keys $used] {
  [find_inst $name] setDoNotTouch 1
}

# ROUTING
# The changed nets are routed again. The router may move neighbours on the signal layers, and the top
# metals, which hold the power grid alone, stay as they are.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/metal_eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
set drc_count 0
if {[file exists $::env(STAGE_DIR)/metal_eco_drc.rpt]} {
  set drc_file [open $::env(STAGE_DIR)/metal_eco_drc.rpt]
  foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $drc_file
}

# CHECKS AND VIEWS
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]
      || [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend moved $name
  }
}
with_output_to_variable antenna_log {
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
}
set antenna_nets "unknown"
regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
write_verilog -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants.v
write_verilog -include_pwr_gnd -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants_power.v

# REPORT
set report [open $::env(STAGE_DIR)/final.rpt w]
puts $report "metal-only ECO on release 1.1's final database"
puts $report "spare cells used: [dict size $used]"
puts $report "nets whose pins changed, routed again: [dict size $changed]"
puts $report "cells added, removed, moved or resized: [llength $moved]"
puts $report "router DRC violations: $drc_count"
puts $report "antenna violations: $antenna_nets nets"
close $report

if {[llength $moved] || $drc_count != 0 || $antenna_nets ne "0"} {
  error "metal eco: [llength $moved] cells changed, $drc_count router DRC violations, $antenna_nets antenna nets"
}
