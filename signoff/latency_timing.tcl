source $::env(FLOW_DIR)/settings.tcl

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(LATENCY_NETLIST)
link_design $::env(TOP)
read_sdc $::env(FUNC_SDC)
if {$::env(LATENCY_SPEF) ne ""} {
  read_spef $::env(LATENCY_SPEF)
}
set_propagated_clock [all_clocks]

# CLOCK PIN
# The board driver sits in front of the pin, so times count from the edge at the pad.
set clock_pin [get_pins -of_objects [get_nets -of_objects [get_ports $core_clock_port]] -filter "lib_pin_name == pad"]
set pin_time [get_property $clock_pin arrival_max_rise]
set report [open $::env(LATENCY_REPORT) w]
puts $report "PERIOD [get_property [get_clocks $core_clock_port] period]"
puts $report "CLOCK_PIN [get_full_name $clock_pin] $pin_time"

# LINK OUTPUTS
foreach port [get_ports {out_data[*] out_frame}] {
  foreach transition {rise fall} {
    set path [lindex [find_timing_paths -${transition}_to $port -path_delay max] 0]
    if {[get_name [get_property $path startpoint_clock]] ne $core_clock_port} {
      error "[get_full_name $port] is not launched by $core_clock_port"
    }
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] pin]
    set register [get_cells -of_objects $launch]
    set clock_time ""
    foreach register_pin [get_pins -of_objects $register] {
      if {[get_property $register_pin lib_pin_name] eq "CLK"} {
        set clock_time [get_property $register_pin arrival_max_rise]
      }
    }
    set q_time [get_property [lindex $points 0] arrival]
    set port_time [get_property [lindex $points end] arrival]
    puts $report [format "PATH %s %s %s insertion %.3f clock_to_q %.3f output %.3f" [get_full_name $port] $transition \
      [get_full_name $register] [expr {$clock_time - $pin_time}] [expr {$q_time - $clock_time}] [expr {$port_time - $q_time}]]
  }
}
close $report
