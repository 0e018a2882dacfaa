source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
set_thread_count $thread_count

# DESIGN
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/global/olifants.odb
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# SPARE GROUPS
# The groups go into the gaps that global placement left, by the same rule as on a routed database. They
# are held in place, so that the timing-driven pass and legalization place the logic around them.
source $::env(FLOW_DIR)/spare_cells.tcl
spare_cells::place_groups
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}

# REPORT
estimate_parasitics -placement
stage_report $::env(STAGE_DIR)/spares.rpt [concat \
  [list "spare cells: $spares in [llength $spare_cells::report] groups"] $spare_cells::report \
  [list "timing below is before buffering, so the reset and enable nets read far too slow"]]

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
write_verilog -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants.v
