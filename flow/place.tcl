source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
set_thread_count $place_threads

# DESIGN
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/$place_start/olifants.odb
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING-DRIVEN PLACEMENT
# The stitched chains and the lockup latches join the placement from where the first pass left the flops.
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# The slice, law and control fences have placed the slices and the law_mem units beside their SRAMs and
# the control units under the clock pad. They are taken off so that repair and clock buffers can stand among their cells.
proc remove_regions {pattern} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[string match $pattern [$region getName]]} {
      foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
    }
  }
}
remove_regions slice_*
remove_regions control
remove_regions law_*

# DESIGN RULES
estimate_parasitics -placement
repair_design

# SETUP
# Pins and logic cones are kept as synthesis built them, so that the equivalence proof of this netlist stays short.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# LEGALIZATION
# The output link keeps its fence through repair, which reads its ideal-clock misses as real and would pull
# the divider away from the pads. The ADC side keeps its fences too, so that repair cannot draw the capture
# and storage registers toward the slices, and the ADC tree is built in the band once they are off.
detailed_placement
improve_placement -random_seed $place_seed
check_placement
remove_regions out_link
remove_regions adc_*

# TIMING ESTIMATE
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(STAGE_DIR)/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(STAGE_DIR)/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/design_rules.rpt

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
write_verilog -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants.v

# ROUTABILITY
# The database is written first, so that the estimate leaves no routes in it for the clock tree stage.
set overflow "not estimated"
if {$route_estimate} {
  with_output_to_variable route_log {
    global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion
  }
  puts $route_log
  set overflow "none"
  regexp -line {GRT-\d+\] (\d+ gcell edges exceed .*)$} $route_log -> overflow
}

# REPORT
stage_report $::env(STAGE_DIR)/place.rpt [list "global route: $overflow"]
