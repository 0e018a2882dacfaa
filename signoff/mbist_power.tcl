source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count

# LIBRARIES AND NETLIST
# The typical corner, as sign-off's power check reads it
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${channel_sram}_typ_1p20V_25C.lib \
  $sram_dir/lib/${law_sram}_typ_1p20V_25C.lib]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $typ_libs {
  read_liberty $lib
}
read_verilog $::env(MBIST_POWER_NETLIST)
link_design $::env(TOP)
read_sdc $::env(FUNC_SDC)
read_spef $::env(MBIST_POWER_SPEF)
set_propagated_clock [all_clocks]

# PASSES
# Each dump sets every pin it names, and every dump names the same pins, so one session serves all passes.
set report_file $::env(MBIST_POWER_REPORT)
set report [open $report_file w]
puts $report "NETLIST $::env(MBIST_POWER_NETLIST)"
puts $report "SPEF $::env(MBIST_POWER_SPEF)"
close $report
set pass 0
foreach activity $::env(MBIST_POWER_ACTIVITY) {
  incr pass
  read_vcd -scope mbist_tb/dut $activity
  set report [open $report_file a]
  puts $report "PASS $pass $activity"
  close $report
  report_activity_annotation >> $report_file
  report_power -digits 6 -format json >> $report_file
  set report [open $report_file a]
  puts $report "END $pass"
  close $report
}
