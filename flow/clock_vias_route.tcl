source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# NETS TO ROUTE AGAIN
# Every other net comes with FIXED wires, because the router rewrites ROUTED clock nets that it finds
# faulty, dont_touch or not, and replaces their arrays by single cuts.
source $::env(REROUTE_NETS)
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock vias route: no net $name"
  }
  if {[$net getSigType] ne "SIGNAL"} {
    error "clock vias route: $name is a [$net getSigType] net"
  }
}

# ROUTING
global_route -start_incremental
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/clock_vias_route_drc.rpt -droute_end_iter $route_iterations

# ANTENNAS
# The router's own cure leaves the crossed nets' antenna violations among FIXED wires. Bridges alone
# clear them, because no cell may be added in a metal-only change.
if {[check_antennas] > 0} {
  repair_antennas $antenna_cell -jumper_only -ratio_margin $antenna_margin
  detailed_route -output_drc $::env(STAGE_DIR)/clock_vias_route_drc.rpt -droute_end_iter $route_iterations
}

# VIOLATIONS
# Connectivity markers on clock nets alone (open, dead end, via beside its pin, loose patch) come with the
# array stage's moved arrays, and the router reads the same on its input. They are counted apart, and every
# other violation fails the stage.
set connectivity {Open DeadEnd Beside LoosePatch}
set drc_count 0
set marker_count 0
set kind ""
if {[file exists $::env(STAGE_DIR)/clock_vias_route_drc.rpt]} {
  set drc_file [open $::env(STAGE_DIR)/clock_vias_route_drc.rpt]
  foreach line [split [read $drc_file] "\n"] {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      continue
    }
    if {![regexp {^srcs: (.*)$} $line -> sources]} {
      continue
    }
    set on_signal 0
    foreach source $sources {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        set on_signal 1
      }
    }
    if {[lsearch -exact $connectivity $kind] >= 0 && !$on_signal} {
      incr marker_count
    } else {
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
set unrouted {}
foreach name $reroute_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
with_output_to_variable antenna_log {
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
}
set antenna_nets "unknown"
regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets

write_def $::env(STAGE_DIR)/routed.def

# REPORT
set report [open $::env(STAGE_DIR)/route.rpt w]
puts $report "clock via arrays with the crossed signal nets routed again"
puts $report "signal nets routed again: [llength $reroute_nets], left without wire: [llength $unrouted]"
puts $report "cells added, removed, moved or resized: [llength $moved]"
puts $report "router DRC violations: $drc_count"
puts $report "connectivity markers on clock nets: $marker_count"
puts $report "antenna violations: $antenna_nets nets"
close $report

if {[llength $moved] || [llength $unrouted] || $drc_count != 0 || $antenna_nets ne "0"} {
  error "clock vias route: [llength $moved] cells changed, [llength $unrouted] nets unrouted,\
    $drc_count router DRC violations, $antenna_nets antenna nets"
}
