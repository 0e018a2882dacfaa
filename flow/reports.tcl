proc stage_report {path lines} {
  set report [open $path w]
  foreach line $lines {
    puts $report $line
  }

  # UTILIZATION
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master getType] in {PAD_SPACER PAD CORE_SPACER}} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  puts $report [format "cells %d, cell area %.0f um2, macros %.0f um2, utilization %.1f %%" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  # TIMING AT THE SLOW CORNER
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set setup [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
    set hold [find_timing_paths -path_group $name -path_delay min -group_path_count 1]
    set setup_slack [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "none"}]
    set hold_slack [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "none"}]
    puts $report "clock $name: setup WNS $setup_slack ns, hold WNS $hold_slack ns"
  }
  puts $report [format "setup WNS %.3f ns, TNS %.1f ns; hold WNS %.3f ns, TNS %.1f ns" \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
  close $report
}
