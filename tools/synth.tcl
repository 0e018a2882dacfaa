source $::env(FLOW_DIR)/settings.tcl

set top $::env(TOP)
set output_dir $::env(SYNTH_DIR)
file mkdir $output_dir

# LIBRARIES
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set_thread_count $thread_count

# SOURCES
set sources {}
set list_file [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file
read_slang -top $top {*}$sources

# RULES
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as modules so that every cell is counted against its unit, while logic is still optimized across their borders.
set_keep_hierarchy -all -across

read_sdc $::env(SYNTH_SDC)

synthesize -stages $output_dir/stages

# RESULTS
report_results > $output_dir/results.rpt
report_cell_usage > $output_dir/cells_by_module.rpt
report_checks -path_count 20 > $output_dir/timing.rpt
write_netlist -flat -paths $output_dir/$top.v
write_hints $output_dir/hints
