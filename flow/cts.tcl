source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
set_thread_count $place_threads

# DESIGN
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/place/olifants.odb
read_modes
define_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# FLOORPLAN FEATURES
set channel_boxes {}
set law_bottom 1e12
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $channel_sram && [regexp $channel_sram_pattern [plain_name $inst] -> channel]} {
    lappend channel_boxes [list $channel [$inst getBBox]]
  } elseif {$name eq $law_sram} {
    set law_bottom [expr {min($law_bottom, [[$inst getBBox] yMin])}]
  }
}
set channel_boxes [lsort -integer -index 0 $channel_boxes]
set channel_top [[lindex $channel_boxes 0 1] yMax]
set channel_east [[lindex $channel_boxes end 1] xMax]
set trunk_y [microns [expr {($channel_top + $law_bottom) / 2}]]
set control_y [microns [expr {($law_bottom + [$core yMax]) / 2}]]

set pad_net [[[$block findBTerm $core_clock_port] getNet] getName]
foreach iterm [[$block findNet $pad_net] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set clock_pad [$iterm getInst]
  }
}
set core_net [[$clock_pad findITerm p2c] getNet]
set root_x [microns [expr {([[$clock_pad getBBox] xMin] + [[$clock_pad getBBox] xMax]) / 2}]]
set root_y [microns [expr {[$core yMax] - round(20.0 * $dbu)}]]

# BRANCH POINTS
# Slices hang on the trunk above their SRAMs and the output link takes the east end. Other cells join the
# nearest branch, the law SRAMs at the ends of the law strip too, so that no branch spans the die. The east
# and control branch buffers then move to the middle of their sinks.
array set branch_x {}
array set branch_y {}
foreach pair $channel_boxes {
  lassign $pair channel box
  set branch_x(slice_$channel) [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set branch_y(slice_$channel) $trunk_y
}
set branch_x(east) [microns [expr {($channel_east + [$core xMax]) / 2}]]
set branch_y(east) $trunk_y
set branch_x(control) $root_x
set branch_y(control) $control_y

# SINKS BY BRANCH
array set sinks {}
set all_sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  lappend all_sinks $pin
  if {[regexp {g_slice\[([0-7])\]} [plain_name $inst] -> channel]} {
    lappend sinks(slice_$channel) $pin
    continue
  }
  if {[regexp $out_link_pattern [plain_name $inst]]} {
    lappend sinks(east) $pin
    continue
  }
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set nearest ""
  set best 1e12
  foreach branch [array names branch_x] {
    set distance [expr {abs($x - $branch_x($branch)) + abs($y - $branch_y($branch))}]
    if {$distance < $best} {
      set best $distance
      set nearest $branch
    }
  }
  lappend sinks($nearest) $pin
}

foreach branch {east control} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $sinks($branch) {
    set inst [$block findInst [regsub {/[^/]*$} $pin ""]]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set branch_x($branch) [expr {$sum_x / [llength $sinks($branch)]}]
  set branch_y($branch) [expr {$sum_y / [llength $sinks($branch)]}]
}

# CORE CLOCK TRUNK
# The kit cells that the RTL instantiates are dont_touch, which would stop the buffers from taking over
# their clock pins. They are released while the trunk is built.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}

# The root buffer keeps the pad's core output below its 0.51 pF. Each trunk driver feeds one branch
# buffer a slice, so that no driver of the trunk sees more than five loads.
set root [insert_buffer -load_pins $all_sinks -buffer_cell $clock_root_cell \
  -location [list $root_x $root_y] -buffer_name clk_root -net_name clk_root]
array set branch_inst {}
foreach branch [lsort [array names sinks]] {
  set buffer [insert_buffer -load_pins $sinks($branch) -buffer_cell $clock_branch_cell \
    -location [list $branch_x($branch) $branch_y($branch)] -buffer_name clk_branch_$branch -net_name clk_branch_$branch]
  set branch_inst($branch) $buffer
}
proc buffer_input {buffer} {
  return "[get_full_name $buffer]/A"
}
set west_inputs {}
set east_inputs {}
foreach branch [array names branch_inst] {
  if {$branch eq "control"} {
    continue
  }
  if {$branch_x($branch) < $root_x} {
    lappend west_inputs [buffer_input $branch_inst($branch)]
  } else {
    lappend east_inputs [buffer_input $branch_inst($branch)]
  }
}
set trunk_west [insert_buffer -load_pins $west_inputs -buffer_cell $clock_trunk_cell \
  -location [list [expr {$root_x - 10.0}] $root_y] -buffer_name clk_trunk_west -net_name clk_trunk_west]
set trunk_east [insert_buffer -load_pins $east_inputs -buffer_cell $clock_trunk_cell \
  -location [list [expr {$root_x + 10.0}] $root_y] -buffer_name clk_trunk_east -net_name clk_trunk_east]

# Wide wires from the pad to the branch buffers, on the clock layers, so that they run down on Metal4 and
# along the slice band on Metal5
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list [$core_net getName]]
foreach buffer [list $root $trunk_west $trunk_east] {
  set net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
  lappend trunk_nets [$net getName]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set trunk_cells [list $root $trunk_west $trunk_east]
foreach branch [array names branch_inst] {
  lappend trunk_cells $branch_inst($branch)
}
detailed_placement
foreach buffer $trunk_cells {
  [$block findInst [get_full_name $buffer]] setPlacementStatus FIRM
}
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets

# LEAF TREES
# The trunk cells are dont_touch, so the tree builder keeps them and builds and balances the trees below
# the branch buffers, behind the clock gates too. Options that only this router's tree builder takes come
# from the make include.
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
set tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers {*}$tree_options

# FALLING ADC BRANCH
# The input pad delays a falling edge about 0.6 ns more than a rising one at slow, so the inverter that
# clocks the falling-edge capture registers is hung on the root of the ADC tree, ahead of the levels that
# the rising registers pass. Both kinds then meet about the same latency at their pins.
foreach inst [$block getInsts] {
  if {[regexp $adc_clock_mux_pattern [plain_name $inst]]} {
    set adc_root [[$inst findITerm X] getNet]
  }
}
set falling_inverters {}
set level [list $adc_root]
while {[llength $level]} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_inv_* $master]} {
        lappend falling_inverters $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend next [[$inst findITerm X] getNet]
      }
    }
  }
  set level $next
}
foreach inst $falling_inverters {
  set input [$inst findITerm A]
  if {[$input getNet] ne $adc_root} {
    $input disconnect
    $input connect $adc_root
  }
}

# BRANCH BALANCE
# The leaf trees differ in depth from branch to branch, and the builder does not balance across the
# trunk, so delay cells go in front of the branch buffers whose sinks see the clock early. The search stops
# at the ADC clock mux, whose core clock input serves test mode only.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output ""
    if {![$master isBlock] && [regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [$master getName]]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
    }
    if {$output eq ""} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      lappend sinks {*}[clock_sinks $output]
    }
  }
  return $sinks
}

# Mean of the rising arrivals under a branch. Pins behind an inverter read half a period later and are left out.
proc branch_latency {buffer} {
  set net [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm X]
  set sum 0.0
  set count 0
  foreach name [clock_sinks [$net getNet]] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival ne "" && $arrival < 5.0} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

set ::clock_tree_built 1
read_modes
propagate_clocks
set balance_lines {}
unset_dont_touch $trunk_cells
unset_dont_touch $trunk_nets
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set latest 0.0
  foreach branch [array names branch_inst] {
    set latency($branch) [branch_latency $branch_inst($branch)]
    set latest [expr {max($latest, $latency($branch))}]
  }
  set added 0
  foreach branch [lsort [array names branch_inst]] {
    set deficit [expr {$latest - $latency($branch)}]
    if {$round == 0} {
      lappend balance_lines [format "branch %s: mean arrival %.3f ns at slow" $branch $latency($branch)]
    }
    if {$deficit < $balance_tolerance} {
      continue
    }
    foreach {step cell} $balance_cells {
      if {$deficit >= $step} {
        break
      }
    }
    set input "[get_full_name $branch_inst($branch)]/A"
    set delay [insert_buffer -load_pins [list $input] -buffer_cell $cell -buffer_name clk_delay_$branch -net_name clk_delay_$branch]
    set_dont_touch $delay
    incr added
  }
  if {!$added} {
    break
  }
  detailed_placement
}
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets
foreach branch [lsort [array names branch_inst]] {
  lappend balance_lines [format "branch %s: mean arrival %.3f ns at slow after balance" $branch [branch_latency $branch_inst($branch)]]
}

# OUTPUT LINK
# The forwarded clock reaches its pin later than the data by the divider and the delay line, and hold at the
# slow corner would miss by about 0.2 ns. One delay cell before each data and frame pad centers the window.
# The cell scales with the corner, so it costs setup at the fast corner only half of what it gives hold at slow.
foreach bterm [$block getBTerms] {
  if {![regexp $link_output_pattern [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
      set pad_pin "[$pad getName]/c2p"
      set pad_was_held [$pad isDoNotTouch]
      $pad setDoNotTouch 0
      set port_name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
      set delay [insert_buffer -load_pins [list $pad_pin] -buffer_cell $link_delay_cell \
        -buffer_name link_delay_$port_name -net_name link_delay_$port_name]
      $pad setDoNotTouch $pad_was_held
      set_dont_touch $delay
    }
  }
}
detailed_placement

# TIMING REPAIR
hold_link_nets $link_output_pattern
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# LEGALIZATION
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_clock_skew > $::env(STAGE_DIR)/clock_skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(STAGE_DIR)/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(STAGE_DIR)/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/design_rules.rpt
stage_report $::env(STAGE_DIR)/cts.rpt [concat [list "trunk: [llength $trunk_cells] buffers"] $balance_lines]

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
write_verilog -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants.v
