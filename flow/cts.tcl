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

# ADC CLOCK MUX
# Where the settings ask for it, the ADC clock mux moves to the middle of the cells that it clocks, so that the
# ADC tree starts in the middle of the band and the edge from the core clock root to its test input stays short.
if {$adc_mux_to_sinks} {
  foreach inst [$block getInsts] {
    if {![regexp $adc_clock_mux_pattern [plain_name $inst]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
  detailed_placement
}

# BRANCHES
# Each slice's sinks hang on a branch buffer above its SRAM, and the law memories, the output link and the
# control area have one each. The ADC clock mux's test input has a branch of its own, so that the tree
# builder does not balance a slice against the ADC tree behind it. Other cells join the nearest branch, or
# the nearest of free_sink_branches where the settings list them. The buffers outside the slice band then
# move to the middle of their sinks.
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
set branch_x(law_west) [microns [$core xMin]]
set branch_y(law_west) $control_y
set branch_x(law_east) [microns [$core xMax]]
set branch_y(law_east) $control_y

array set sinks {}
set all_sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  lappend all_sinks $pin
  set name [plain_name $inst]
  if {[regexp {g_slice\[([0-7])\]} $name -> channel]} {
    lappend sinks(slice_$channel) $pin
    continue
  }
  if {[regexp $out_link_pattern $name]} {
    lappend sinks(east) $pin
    continue
  }
  if {[regexp $adc_clock_mux_pattern $name]} {
    lappend sinks(adc_test) $pin
    lassign [$inst getLocation] x y
    set branch_x(adc_test) [microns $x]
    set branch_y(adc_test) [microns $y]
    continue
  }
  if {$write_sync_pattern ne "" && [regexp $write_sync_pattern $name]} {
    lappend sinks(write_sync) $pin
    continue
  }
  if {[regexp $law_branch_pattern $name -> law]} {
    lappend sinks($law) $pin
    continue
  }
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set nearest ""
  set best 1e12
  foreach branch [array names branch_x] {
    if {$branch eq "adc_test" || ([llength $free_sink_branches] && $branch ni $free_sink_branches)} {
      continue
    }
    set distance [expr {abs($x - $branch_x($branch)) + abs($y - $branch_y($branch))}]
    if {$distance < $best} {
      set best $distance
      set nearest $branch
    }
  }
  lappend sinks($nearest) $pin
}

set placed_branches {east control law_west law_east}
if {[info exists sinks(write_sync)]} {
  lappend placed_branches write_sync
}
foreach branch $placed_branches {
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

# TRUNK TOPOLOGY
# An H-tree along the slice band: the middle of the band, then the middle of each half, then of each pair of
# slices. The law memories, the output link and the control area hang on the halves, whose paths to them are
# about as long as those to the slices.
proc middle {a b} {
  return [expr {($a + $b) / 2.0}]
}
array set node_x {}
array set node_y {}
set node_x(middle) [middle $branch_x(slice_0) $branch_x(slice_7)]
set node_x(west) [middle $branch_x(slice_0) $branch_x(slice_3)]
set node_x(east_half) [middle $branch_x(slice_4) $branch_x(slice_7)]
set node_x(pair_0) [middle $branch_x(slice_0) $branch_x(slice_1)]
set node_x(pair_1) [middle $branch_x(slice_2) $branch_x(slice_3)]
set node_x(pair_2) [middle $branch_x(slice_4) $branch_x(slice_5)]
set node_x(pair_3) [middle $branch_x(slice_6) $branch_x(slice_7)]
foreach node [array names node_x] {
  set node_y($node) $trunk_y
}
set node_x(root) $root_x
set node_y(root) $root_y
foreach branch [array names sinks] {
  set node_x($branch) $branch_x($branch)
  set node_y($branch) $branch_y($branch)
}
set children(middle) {west east_half}
set children(west) {pair_0 pair_1 law_west}
set children(root) {middle adc_test}
set children(east_half) {pair_2 pair_3 law_east east control}
if {[info exists sinks(write_sync)]} {
  lappend children(west) write_sync
}
set children(pair_0) {slice_0 slice_1}
set children(pair_1) {slice_2 slice_3}
set children(pair_2) {slice_4 slice_5}
set children(pair_3) {slice_6 slice_7}
array set parent {}
foreach node [array names children] {
  foreach child $children($node) {
    set parent($child) $node
  }
}

# REPEATERS
# Each trunk net is held to one segment of at most trunk_segment um, so that its charge passes a single cut
# at 60% of the limit. Every path from the middle to a branch buffer then gets as many repeaters as the
# longest one, the extra ones on its last edge, so that all branches see the same number of levels. The
# ADC clock mux's test input serves shift mode only and keeps its own count.
# Edges run along the band on Metal5 and north or south on Metal4. Those to the ADC clock mux and to the
# write pointer synchronizers go down to the band, along it and through the channel between the SRAMs
# nearest to their branch into the ADC band.
proc edge_points {child} {
  global node_x node_y parent channel_boxes
  set node $parent($child)
  set start [list $node_x($node) $node_y($node)]
  set end [list $node_x($child) $node_y($child)]
  if {$child in {adc_test write_sync}} {
    set channel_x ""
    for {set index 1} {$index < [llength $channel_boxes]} {incr index} {
      set x [expr {([[lindex $channel_boxes [expr {$index - 1}] 1] xMax] + [[lindex $channel_boxes $index 1] xMin]) / 2.0 / $::dbu}]
      if {$channel_x eq "" || abs($x - $node_x($child)) < abs($channel_x - $node_x($child))} {
        set channel_x $x
      }
    }
    return [list $start [list $node_x($node) $::trunk_y] [list $channel_x $::trunk_y] [list $channel_x $node_y($child)] $end]
  }
  if {$node eq "root"} {
    return [list $start [list $node_x($node) $node_y($child)] $end]
  }
  return [list $start [list $node_x($child) $node_y($node)] $end]
}

proc edge_length {child} {
  set length 0.0
  set points [edge_points $child]
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

array set segments {}
array set levels {}
foreach child [array names parent] {
  set segments($child) [expr {max(1, int(ceil([edge_length $child] / $trunk_segment)))}]
}
proc path_levels {node} {
  global parent segments
  set count 0
  while {[info exists parent($node)]} {
    incr count [expr {$segments($node) + 1}]
    set node $parent($node)
  }
  return $count
}
set deepest 0
set natural_levels {}
foreach branch [lsort [array names sinks]] {
  lappend natural_levels "$branch [path_levels $branch]"
  if {$branch ne "adc_test"} {
    set deepest [expr {max($deepest, [path_levels $branch])}]
  }
}
foreach branch [array names sinks] {
  if {$branch ne "adc_test"} {
    incr segments($branch) [expr {$deepest - [path_levels $branch]}]
  }
}

# The kit cells that the RTL instantiates are dont_touch, which would stop the buffers from taking over
# their clock pins. They are released while the trunk is built.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}

# The trunk is built from the branches up: each buffer takes over the input pins of the one below it.
set trunk_cells {}
array set trunk_buffer {}
proc add_buffer {loads cell x y name} {
  global trunk_cells trunk_buffer
  set buffer [insert_buffer -load_pins $loads -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name $name]
  lappend trunk_cells $buffer
  set trunk_buffer($name) $buffer
  return "[get_full_name $buffer]/A"
}

proc along {child fraction} {
  set run [expr {$fraction * [edge_length $child]}]
  set points [edge_points $child]
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$run <= $step || $index == [llength $points] - 1} {
      set share [expr {$step > 0 ? min(1.0, $run / $step) : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set run [expr {$run - $step}]
  }
}

# The chain of an edge ends in a buffer beside its parent node, whose input is returned.
proc build_edge {child input} {
  global segments clock_trunk_cell
  for {set step [expr {$segments($child) - 1}]} {$step >= 0} {incr step -1} {
    lassign [along $child [expr {double($step) / $segments($child)}]] x y
    set input [add_buffer [list $input] $clock_trunk_cell $x $y clk_trunk_${child}_$step]
  }
  return $input
}

proc build_node {node} {
  global children sinks node_x node_y clock_branch_cell clock_trunk_cell
  if {[info exists sinks($node)]} {
    return [add_buffer $sinks($node) $clock_branch_cell $node_x($node) $node_y($node) clk_branch_$node]
  }
  set inputs {}
  foreach child $children($node) {
    lappend inputs [build_edge $child [build_node $child]]
  }
  return [add_buffer $inputs $clock_trunk_cell $node_x($node) $node_y($node) clk_node_$node]
}

# The root buffer beside the pad keeps the pad's core output far below its 0.51 pF.
proc build_root {} {
  global children clock_root_cell node_x node_y
  set inputs {}
  foreach child $children(root) {
    lappend inputs [build_edge $child [build_node $child]]
  }
  return [add_buffer $inputs $clock_root_cell $node_x(root) $node_y(root) clk_root]
}
build_root
array set branch_inst {}
foreach branch [array names sinks] {
  set branch_inst($branch) $trunk_buffer(clk_branch_$branch)
}

# Wide wires on the clock layers from the pad to the branch buffers, so that they run north to south on
# Metal4 and along the slice band on Metal5
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list [$core_net getName]]
set branch_names {}
foreach branch [array names branch_inst] {
  lappend branch_names [get_full_name $branch_inst($branch)]
}
foreach buffer $trunk_cells {
  if {[get_full_name $buffer] ni $branch_names} {
    set output [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    lappend trunk_nets [$output getName]
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
detailed_placement
foreach buffer $trunk_cells {
  [$block findInst [get_full_name $buffer]] setPlacementStatus FIRM
}
# GATED AND FREE SINKS
# The clock gates hang on the branch buffer itself, and the free sinks of the branch behind one more buffer,
# which stands for the gate's delay. A tree built over both would chain the gates behind levels of fanout one.
set branch_nets {}
set free_buffers {}
foreach branch [lsort [array names branch_inst]] {
  set net [[[$block findInst [get_full_name $branch_inst($branch)]] findITerm X] getNet]
  set free {}
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
      incr gates
    } else {
      lappend free "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $free]} {
    lassign [[$block findInst [get_full_name $branch_inst($branch)]] getLocation] x y
    set buffer [insert_buffer -load_pins $free -buffer_cell $clock_branch_cell -location [list [microns $x] [microns $y]] \
      -buffer_name clk_free_$branch -net_name clk_free_$branch]
    lappend free_buffers $buffer
  }
  lappend branch_nets [$net getName]
}
detailed_placement
set trunk_cells [concat $trunk_cells $free_buffers]
set trunk_nets [concat $trunk_nets $branch_nets]
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets
set trunk_line [format "trunk: %d buffers, %d levels from the root to every branch buffer (%s before padding)" \
  [llength $trunk_cells] $deepest [join $natural_levels ", "]]

# CLOCK GATES AT THEIR SINKS
# Where the settings ask for it, each clock gate moves to the middle of the cells that it clocks, so that its
# output, of drive 1, reaches the root of its own tree over a short wire.
set moved_gates 0
if {$clock_gates_to_sinks} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      incr moved_gates
    }
  }
  detailed_placement
}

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

# LEVEL BALANCE
# The builder makes one tree behind each gate and behind each branch's free buffer, with as many levels as
# its sinks need. Every such tree is brought to the level count of the deepest one by buffers in front of its
# gate or free buffer, so that all register pins sit the same number of cells below their branch buffer.
proc tree_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set depth [expr {max($depth, 1 + [tree_depth [$output getNet]])}]
      }
    }
  }
  return $depth
}

set roots {}
foreach branch [lsort [array names branch_inst]] {
  if {$branch eq "adc_test"} {
    continue
  }
  set net [[[$block findInst [get_full_name $branch_inst($branch)]] findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
      set depth [expr {$output eq "" ? 0 : 1 + [tree_depth $output]}]
      lappend roots [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
    }
  }
}
set deepest_tree 0
foreach root $roots {
  set deepest_tree [expr {max($deepest_tree, [lindex $root 1])}]
}
set padded 0
set level_buffers {}
unset_dont_touch $trunk_cells
unset_dont_touch $trunk_nets
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach root $roots {
  lassign $root pin depth
  if {$depth == 0} {
    continue
  }
  for {set level $depth} {$level < $deepest_tree} {incr level} {
    set name clk_level_[incr padded]
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $clock_level_cell -buffer_name $name -net_name $name]
    lappend level_buffers $buffer
    set pin "[get_full_name $buffer]/A"
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets
if {[llength $level_buffers]} {
  set_dont_touch $level_buffers
}
detailed_placement
set balance_lines [list "leaf trees: $deepest_tree levels below every branch buffer, $padded buffers added to the shallower ones, $moved_gates clock gates moved to their sinks"]

set ::clock_tree_built 1
read_modes
propagate_clocks
estimate_parasitics -placement

# Mean of the rising arrivals under a branch. Pins behind an inverter read half a period later and are left out.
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
set means {}
foreach branch [lsort [array names branch_inst]] {
  set latency($branch) [branch_latency $branch_inst($branch)]
  lappend balance_lines [format "branch %s: mean arrival %.3f ns at slow" $branch $latency($branch)]
  if {$branch ne "adc_test"} {
    lappend means $latency($branch)
  }
}

# BRANCH TRIM
# A branch whose leaf wires are much shorter than the slices' (the output link beside its pads) still reads
# early with equal levels. It gets one delay cell in front of its branch buffer, sized by its distance from
# the median branch.
set means [lsort -real $means]
set median [lindex $means [expr {[llength $means] / 2}]]
set trimmed {}
unset_dont_touch $trunk_cells
unset_dont_touch $trunk_nets
foreach branch [lsort [array names branch_inst]] {
  set deficit [expr {$median - $latency($branch)}]
  if {$branch eq "adc_test" || $deficit < $trim_tolerance} {
    continue
  }
  foreach {step cell} $trim_cells {
    if {$deficit >= $step} {
      break
    }
  }
  set input "[get_full_name $branch_inst($branch)]/A"
  set delay [insert_buffer -load_pins [list $input] -buffer_cell $cell -buffer_name clk_trim_$branch -net_name clk_trim_$branch]
  lappend trunk_cells $delay
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $delay]/X]]]
  lappend trimmed "$branch by $cell"
}
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets
detailed_placement
estimate_parasitics -placement
lappend balance_lines [format "median branch %.3f ns; trimmed: %s" $median [expr {[llength $trimmed] ? [join $trimmed ", "] : "none"}]]
foreach branch [lsort [array names branch_inst]] {
  lappend balance_lines [format "branch %s: mean arrival %.3f ns at slow after trim" $branch [branch_latency $branch_inst($branch)]]
}

# OUTPUT LINK
# The forwarded clock reaches its pin later than the data by the divider and the delay line, and hold at the
# slow corner would miss by about 0.2 ns. Delay cells before each data and frame pad center the window.
# They scale with the corner, so they cost setup at the fast corner only half of what they give hold at slow.
set link_delays {}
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
      set load $pad_pin
      foreach cell $link_delay_cells {
        set delay [insert_buffer -load_pins [list $load] -buffer_cell $cell \
          -buffer_name link_delay_$port_name -net_name link_delay_$port_name]
        set load "[get_full_name $delay]/A"
        lappend link_delays $delay
      }
      $pad setDoNotTouch $pad_was_held
    }
  }
}

# LINK CLOCK SIDE LOADS
# The divider of the forwarded clock also drives a scan input, stitched by location, whose wire can run to
# twice its length around an SRAM. Where the settings name a cell, that load hangs on a buffer beside the
# divider, so that the forwarded clock's delay does not depend on the scan wire's route.
if {$link_clock_side_buffer ne ""} {
  foreach iterm [[[$block findBTerm $link_clock_port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set net [[[$iterm getInst] findITerm c2p] getNet]
    }
  }
  set driver ""
  while {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[1-3])_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set path_pin [[$driver getInst] findITerm A]
    set net [$path_pin getNet]
  }
  set side_loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal] && $pin ne $path_pin} {
      lappend side_loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
  }
  if {[llength $side_loads]} {
    lassign [[$driver getInst] getLocation] x y
    lappend link_delays [insert_buffer -load_pins $side_loads -buffer_cell $link_clock_side_buffer \
      -location [list [microns $x] [microns $y]] -buffer_name link_clock_side -net_name link_clock_side]
  }
}
set_dont_touch $link_delays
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
stage_report $::env(STAGE_DIR)/cts.rpt [concat [list $trunk_line] $balance_lines]

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
write_verilog -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants.v
