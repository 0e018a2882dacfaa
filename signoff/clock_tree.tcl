source $::env(FLOW_DIR)/settings.tcl

# DESIGN
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# The spread is the tree's own, so the variation derates stay out.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# REFERENCE AT THE PIN
# The board driver sits in front of the pin, so times count from the edge at the pad.
set clock_pin {}
foreach pin [get_pins -of_objects [get_nets $core_clock_port] -filter "lib_pin_name == pad"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $physical_only_cells} {
    lappend clock_pin $pin
  }
}
if {[llength $clock_pin] != 1} {
  error "no single pad pin on $core_clock_port"
}

# SINKS
set registers [all_registers -clock_pins]
set memories [get_pins -of_objects [get_cells -hierarchical * -filter "is_memory"] -filter "is_clock"]
set gates [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == $clock_gate_cell"] -filter "lib_pin_name == CLK"]

set report [open $::env(CLOCK_SINKS) w]
puts $report "reference\t[get_full_name $clock_pin]\t[get_property $clock_pin arrival_max_rise]"
set seen {}
foreach {kind pins} [list memory $memories gate $gates register $registers] {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne $core_clock_port} {
      if {$core_clock_port in $clocks} {
        error "$name is reached by $clocks"
      }
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set sink_kind $kind
    if {$kind eq "register"} {
      set sink_kind [expr {$cell eq $lockup_latch ? "latch" : "flop"}]
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    puts $report "sink\t$sink_kind\t$name\t$cell\t$net\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_max_fall]"
  }
}
close $report
