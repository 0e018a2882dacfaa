source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count

# DESIGN
# One corner and one mode a session, as sign-off times them, since a generated clock mixes corners
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${channel_sram}_typ_1p20V_25C.lib \
  $sram_dir/lib/${law_sram}_typ_1p20V_25C.lib]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $::env(STAGE_DIR)/olifants.def
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_sdc $::env(REPORT_CLEAR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# PARASITICS
# Routed stages are timed on the SPEF that extraction wrote from the DEF, as sign-off times them
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$::env(STAGE_DIR)/olifants.spef"}]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
# Pin properties crash OpenROAD before the timer is up to date, so it is updated here
report_worst_slack -max

set report [open $::env(STAGE_DIR)/timing_${mode}_${corner}.rpt w]
puts $report "$mode mode, $corner corner, parasitics $parasitics"

# SLACK BY CLOCK
foreach clock [all_clocks] {
  set name [get_name $clock]
  set line "clock $name:"
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
    if {[llength $paths]} {
      append line [format " %s %.3f ns" $kind [get_property [lindex $paths 0] slack]]
    } else {
      append line " $kind none"
    }
  }
  puts $report $line
}
puts $report [format "setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns, TNS %.2f ns" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]

# PORT PATHS
puts $report ""
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -format full_clock_expanded -digits 3 > $::env(STAGE_DIR)/outputs_${mode}_${corner}.rpt
report_checks -path_delay min -to [all_outputs] -group_path_count 3 -format full_clock_expanded -digits 3 >> $::env(STAGE_DIR)/outputs_${mode}_${corner}.rpt
report_checks -path_delay min -from [all_inputs] -group_path_count 3 -format full_clock_expanded -digits 3 > $::env(STAGE_DIR)/inputs_${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $::env(STAGE_DIR)/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $::env(STAGE_DIR)/hold_${mode}_${corner}.rpt

# ADC RESET
# Paths from the ADC_RESET bit through the clear of the FIFO read side's reset synchronizer, one for each endpoint
if {$mode eq "func"} {
  set adc_reset_register [get_cells u_core.u_spi_regs.adc_reset*]
  set read_reset [get_pins u_core.u_sample_fifo.u_read_reset.second_stage*/Q]
  set adc_reset_report $::env(STAGE_DIR)/adc_reset_${mode}_${corner}.rpt
  report_checks -path_delay max -from $adc_reset_register -through $read_reset -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 3 > $adc_reset_report
  report_checks -path_delay min -from $adc_reset_register -through $read_reset -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 3 >> $adc_reset_report
  report_checks -path_delay max -from $adc_reset_register -through $read_reset -digits 3 >> $adc_reset_report
  set line "ADC_RESET through the read side's reset:"
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from $adc_reset_register -through $read_reset -path_delay $delay -group_path_count 1000 \
      -endpoint_path_count 1]
    if {![llength $paths]} {
      error "no $kind path from ADC_RESET through the read side's reset"
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    append line [format " %s %.3f ns over %d endpoints" $kind $worst [llength $paths]]
  }
  puts $report $line
}

# DESIGN RULES
with_output_to_variable rules {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set violations [regexp -all {VIOLATED} $rules]
puts $report "design rule violations: $violations (the board-loaded pads among them)"

# CLOCK LATENCY WITHOUT DERATES
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# PORT REGISTERS
# Latency of the registers behind each link, from the clock edge that they sample, against the mean over
# all registers of their clock. A register on an inverted branch reads half a period later.
proc register_latency {cell} {
  set clock_pin [lindex [get_pins -quiet -of_objects $cell -filter "is_register_clock"] 0]
  if {$clock_pin eq ""} {
    return ""
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival eq ""} {
    return ""
  }
  set half [expr {[get_property [lindex [get_property $clock_pin clocks] 0] period] / 2}]
  return [expr {$arrival >= $half ? $arrival - $half : $arrival}]
}

foreach {group patterns} $port_groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports] || $mode ne "func"} {
    continue
  }
  set input [llength [get_ports -quiet $patterns -filter "direction == input"]]
  set registers {}
  foreach port $ports {
    if {$input} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 8 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 8 -endpoint_path_count 1]
    }
    foreach path $paths {
      set start_clock [get_name [get_property $path startpoint_clock]]
      set end_clock [get_name [get_property $path endpoint_clock]]
      if {$input && $start_clock ne $end_clock} {
        continue
      }
      set pin [get_property $path [expr {$input ? "endpoint" : "startpoint"}]]
      set register_clock [expr {$input ? $end_clock : $start_clock}]
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set latencies {}
  foreach name [lsort -unique $registers] {
    set latency [register_latency [get_cells $name]]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  set all_latencies {}
  foreach clock_pin [all_registers -clock $register_clock -clock_pins] {
    set latency [register_latency [get_cells -of_objects $clock_pin]]
    if {$latency ne ""} {
      lappend all_latencies $latency
    }
  }
  if {![llength $latencies] || ![llength $all_latencies]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$all_latencies] / [llength $all_latencies]}]
  set worst 0.0
  foreach latency $latencies {
    set worst [expr {max($worst, abs($latency - $mean))}]
  }
  puts $report [format "%s port registers: %d on %s, latency %.3f to %.3f ns, %.3f ns at most from the mean %.3f of the clock" \
    $group [llength $latencies] $register_clock [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $worst $mean]
}

# CLOCK ARRIVALS
# Rising edge at the register and SRAM clock pins, without derates, so that the spread is the tree's own.
# The SRAMs hang on the core clock alone.
proc clock_arrivals {report clock_name macro_pins path} {
  report_clock_latency -clock $clock_name -digits 3 > $path
  set latency_file [open $path]
  set latency [read $latency_file]
  close $latency_file
  if {![regexp {rise -> rise\s+min\s+max\s+\S+\s+\S+\s+source latency\s+(\S+)\s+network latency (\S+)\s+(\S+)\s+network latency (\S+)} \
      $latency -> earliest first latest last]} {
    puts $report "clock $clock_name: no arrivals"
    return
  }
  foreach pin $macro_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $earliest} {
      set earliest $arrival
      set first [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set last [get_full_name $pin]
    }
  }
  puts $report [format "clock %s arrivals: %.3f to %.3f ns, spread %.3f ns" $clock_name $earliest $latest [expr {$latest - $earliest}]]
  puts $report "  earliest $first, latest $last"
}

set macro_pins [get_pins -of_objects [get_cells -hierarchical * -filter "is_memory"] -filter "is_clock"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  clock_arrivals $report $name [expr {$name in {clk_core scan_clk} ? $macro_pins : {}}] \
    $::env(STAGE_DIR)/latency_${mode}_${corner}_$name.rpt
}
close $report
