source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
set_thread_count $thread_count

# DESIGN
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/eco/olifants.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# FILLER CELLS
# Plain fill only, because the decap cells break rule M1.b beside routed Metal1. The rows end at the well
# spacing from the macros, so every filler stays.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# FINAL CHECKS
with_output_to_variable antenna_log {
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
}
puts $antenna_log
set antenna_nets "unknown"
regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets

# VIEWS
write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
write_verilog -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants.v
write_verilog -include_pwr_gnd -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants_power.v
write_sdc $::env(STAGE_DIR)/olifants.sdc

# REPORT
estimate_parasitics -placement
stage_report $::env(STAGE_DIR)/final.rpt [list "antenna violations: $antenna_nets nets"]
