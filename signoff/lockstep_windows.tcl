source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count

# LIBRARIES AND NETLIST
# One corner a session, as sign-off times them
set corner $::env(LOCKSTEP_CORNER)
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
read_verilog $::env(LOCKSTEP_NETLIST)
link_design $::env(TOP)
read_sdc $::env(FUNC_SDC)
read_spef $::env(LOCKSTEP_SPEF)
set_propagated_clock [all_clocks]

# CHECKS AT THE SYNCHRONIZERS
# The constraints waive hold on these inputs and bound them by a maximum delay alone. The exceptions are
# taken off here so that each first stage is timed with its own setup and hold (recovery and removal for
# the reset), and the clock uncertainty stays out, since the zone is the chip's own and the board windows
# hold the margin.
unset_path_exceptions -from [get_ports {trig rst_n}]
unset_path_exceptions -from [get_clocks adc_clk] -to [get_clocks $core_clock_port]
set_clock_uncertainty 0 [all_clocks]
# Pin properties need an up-to-date timer
report_worst_slack -max

set period [get_property [get_clocks $core_clock_port] period]
set report [open $::env(LOCKSTEP_REPORT) w]
puts $report "CORNER $corner"
puts $report "PERIOD $period"

# PAD PINS
# The board driver sits in front of the pin, so times count from the edge at the pad.
proc pad_pin {port} {
  global physical_only_cells
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $port] -filter "lib_pin_name == pad"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $physical_only_cells} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 1} {
    error "no single pad pin on $port"
  }
  return $pins
}

# Patterns are regular expressions, since the tools differ in how a glob meets a bracket in a flat name.
proc single_cell {pattern} {
  set cells [get_cells -quiet -regexp $pattern]
  if {[llength $cells] != 1} {
    error "[llength $cells] cells match $pattern"
  }
  return $cells
}

set clock_pad [pad_pin $core_clock_port]

# PARASITICS OF THE PATHS
# A SPEF of another layout reads with warnings alone and leaves the nets that it misses without wires, so
# every driver on a measured path and on the clock nets of its registers must be annotated. The port nets
# to the pads carry none in any layout and are timed from the pad pin.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} {
    dict set unannotated [string map {\\ {}} $driver] 1
  }
}

proc check_annotated {input path_pins clock_pin} {
  global unannotated
  set drivers [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  foreach pin $path_pins {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  foreach pin $drivers {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      error "$input: the net that [get_full_name $pin] drives has no parasitics"
    }
  }
}

# SAMPLING PATH
# The latest path against the earliest clock gives the setup side of the zone, the earliest path against
# the latest clock its hold side. Both ends must sit on a core clock edge, which a leftover exception or
# an inverted clock branch would move. Every figure of a path is read before any pin arrival, because
# OpenROAD drops the paths that it found when a pin is timed again and then crashes on them.
proc sampling_path {input launch_pad endpoint path_args} {
  global report period clock_pad
  set values {}
  set transitions {}
  set arrivals {}
  foreach delay {max min} {
    set ends [find_timing_paths {*}$path_args -path_delay $delay]
    if {[llength $ends] != 1} {
      error "$input: [llength $ends] $delay paths to [get_full_name $endpoint]"
    }
    set end [lindex $ends 0]
    set end_pin [get_property $end endpoint]
    set clock_pin [get_property $end endpoint_clock_pin]
    set check [expr {1e9 * [$end margin]}]
    set arrival [expr {1e9 * [$end data_arrival_time]}]
    set path_required [expr {1e9 * [$end data_required_time]}]
    set role [$end check_role]
    lappend transitions [string map {^ rise v fall} [$end end_transition]]
    set path_pins {}
    foreach point [get_property $end points] {
      lappend path_pins [get_property $point pin]
    }

    if {[get_full_name $end_pin] ne [get_full_name $endpoint]} {
      error "$input: the $delay path ends at [get_full_name $end_pin]"
    }
    check_annotated $input $path_pins $clock_pin
    if {$delay eq "max"} {
      set clock_time [get_property $clock_pin arrival_min_rise]
      set required [expr {$clock_time - $check}]
      set data [expr {$arrival - [get_property $launch_pad arrival_max_rise]}]
      set clock [expr {$clock_time - [get_property $clock_pad arrival_min_rise]}]
    } else {
      set clock_time [get_property $clock_pin arrival_max_rise]
      set required [expr {$clock_time + $check}]
      set data [expr {$arrival - [get_property $launch_pad arrival_min_rise]}]
      set clock [expr {$clock_time - [get_property $clock_pad arrival_max_rise]}]
    }
    set edge [expr {$path_required - $required}]
    if {abs($edge - $period * round($edge / $period)) > 0.001} {
      error "$input: the $delay check at [get_full_name $endpoint] lies [format %.3f $edge] ns off a clock edge"
    }
    lappend values $role $data $clock $check
    lappend arrivals $arrival
  }
  lassign $values setup_role latest_data earliest_clock setup_time hold_role earliest_data latest_clock hold_time
  if {$setup_role ni {setup recovery} || $hold_role ni {hold removal}} {
    error "$input: [get_full_name $endpoint] is checked for $setup_role and $hold_role"
  }
  if {[lindex $transitions 0] ne [lindex $transitions 1]} {
    error "$input: the paths to [get_full_name $endpoint] end in different transitions"
  }
  puts $report [format "PATH %s %s %s data %.4f %.4f clock %.4f %.4f %s %.4f %s %.4f" $input [get_full_name $endpoint] \
    [lindex $transitions 0] $earliest_data $latest_data $earliest_clock $latest_clock $setup_role $setup_time \
    $hold_role $hold_time]
  return [lreverse $arrivals]
}

# CORE RESET
# The release reaches both stages at their reset pins. Only the first one decides, since the second still
# takes the first one's 0 at that edge.
set reset_stage [single_cell {u_core\.u_core_reset\.first_stage.*}]
set reset_pin [get_pins -of_objects $reset_stage -filter "lib_pin_name == RESET_B"]
sampling_path rst_n [pad_pin rst_n] $reset_pin [list -rise_from [get_ports rst_n] -to $reset_pin]

# TRIGGER
set trig_stage [single_cell {u_core\.u_trig_sync\.first_stage.*}]
set trig_pin [get_pins -of_objects $trig_stage -filter "lib_pin_name == D"]
sampling_path trig [pad_pin trig] $trig_pin [list -rise_from [get_ports trig] -to $trig_pin]

# ADC WRITE POINTER
# A rising adc_clk edge moves one Gray bit, either way, so each bit counts in both directions. The crossing
# runs from the pointer register's clock pin to the core synchronizer's first stage.
set adc_pad [pad_pin adc_clk]
for {set bit 0} {$bit < 3} {incr bit} {
  set register [single_cell [format {u_core\.u_sample_fifo\.write_gray\[%d\].*} $bit]]
  set register_clock [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  set stage [single_cell [format {u_core\.u_sample_fifo\.g_write_pointer_sync\[%d\]\.u_sync\.first_stage.*} $bit]]
  set stage_pin [get_pins -of_objects $stage -filter "lib_pin_name == D"]
  foreach transition {rise fall} {
    lassign [sampling_path adc_clk $adc_pad $stage_pin [list -from $register -${transition}_to $stage_pin]] earliest latest
    puts $report [format "CROSSING %s %s %s %.4f %.4f" [get_full_name $register] [get_full_name $stage_pin] $transition \
      [expr {$earliest - [get_property $register_clock arrival_min_rise]}] \
      [expr {$latest - [get_property $register_clock arrival_max_rise]}]]
  }
}
close $report
