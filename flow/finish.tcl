source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
set_thread_count $thread_count

# DESIGN
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/route/olifants.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# FILLER CELLS
# Plain fill only, because the decap cells break rule M1.b beside routed Metal1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Fill that stands closer than 4 um to an SRAM's side breaks the well spacing rules (NW.b1, NBL.c, NBL.d)
# against the macro's own wells, so it is taken out again. The rows reach within 1 um of the macros.
set block [ord::get_db_block]
set gap [expr {round(4.0 * [$block getDefUnits])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
      [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    lassign $macro x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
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
stage_report $::env(STAGE_DIR)/final.rpt [list "filler cells taken out beside the macros: $removed" "antenna violations: $antenna_nets nets"]
