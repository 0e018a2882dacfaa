source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
set_thread_count $place_threads

# DESIGN
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/pdn/olifants.odb
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ROUTING RESOURCES
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
# Synthesis chose its buffers before the cells had places, so they go, and repair puts new ones where the wires need them.
remove_buffers
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# REPORT
estimate_parasitics -placement
stage_report $::env(STAGE_DIR)/global.rpt [list $scan_summary "timing below is before buffering, so the reset and enable nets read far too slow"]

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
write_verilog -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants.v
