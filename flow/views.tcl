source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count

set corner $::env(VIEW_CORNER)
set view_name $::env(VIEW_NAME)   ;# the corner, or mode and corner
set view_dir $::env(VIEW_DIR)

# LIBRARIES
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${channel_sram}_typ_1p20V_25C.lib \
  $sram_dir/lib/${law_sram}_typ_1p20V_25C.lib]
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

# DESIGN
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $view_dir/olifants_$corner.spef

# TIMING VIEW
write_timing_model -library_name olifants_$view_name $view_dir/olifants_$view_name.lib

# ABSTRACT AND NETLISTS
# These hold no delays, so only one typical session writes them.
if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef $view_dir/olifants.lef

  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $view_dir/olifants.v
  write_verilog -include_pwr_gnd $view_dir/olifants_physical.v
}
