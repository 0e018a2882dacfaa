source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
set_thread_count $route_threads

# DESIGN
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/cts/olifants.odb
set ::clock_tree_built 1
read_modes
define_scenes
propagate_clocks
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
hold_link_nets $link_output_pattern

# ROUTING RESOURCES
set_routing_layers -signal $route_signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
with_output_to_variable route_log {
  global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion
}
puts $route_log
set overflow "none"
regexp -line {GRT-\d+\] (\d+ gcell edges exceed .*)$} $route_log -> overflow

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(STAGE_DIR)/global_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(STAGE_DIR)/global_hold_paths.rpt
set global_timing [format "at global route: setup WNS %.3f ns, hold WNS %.3f ns over both modes and corners" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

# ANTENNAS ON GLOBAL ROUTES
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# DETAILED ROUTE
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
set drc_count 0
if {[file exists $::env(STAGE_DIR)/route_drc.rpt]} {
  set drc_file [open $::env(STAGE_DIR)/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}

# ANTENNAS ON DETAILED ROUTES
with_output_to_variable antenna_log {
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
}
set antenna_nets "unknown"
regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets

# REPORT
estimate_parasitics -global_routing
stage_report $::env(STAGE_DIR)/route.rpt [list "global route: $overflow" $global_timing \
  "detailed route: $drc_count violations" "antenna violations: $antenna_nets nets"]

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
write_verilog -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants.v
