source $::env(FLOW_DIR)/settings.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set final_dir $::env(STAGE_DIR)

# LIBRARIES
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${channel_sram}_typ_1p20V_25C.lib \
  $sram_dir/lib/${law_sram}_typ_1p20V_25C.lib]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $final_dir/olifants.def

# CONSTRAINTS
# One corner a session, so that each timing view carries its own corner's delays.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/olifants_$corner.spef

# VIEWS
write_timing_model $view_dir/olifants_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef $view_dir/olifants.lef
  write_verilog $view_dir/olifants.v
}
